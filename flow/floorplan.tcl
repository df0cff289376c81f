# tld floorplan: outline, macro rows, taps, pins, grid and scan flops

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design tld
read_sdc $func_sdc

# Settings of this build: outline, macro arrangement, pins and grid
# offsets (flow/settings/release.tcl unless FLOW_SETTINGS names another)
source $settings_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Macros by master
set buffer_macros {}
set shadow_macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getName] {
    fakeram_256x64  { lappend buffer_macros $inst }
    fakeram7_256x34 { lappend shadow_macros $inst }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $buffer_macros] != 16 || [llength $shadow_macros] != 8} {
  error "expected 16 fakeram_256x64 and 8 fakeram7_256x34, found [llength $buffer_macros] and [llength $shadow_macros]"
}

# Outline
# The core and margin come from the settings. A later netlist only changes
# the starting utilization. Corners sit on a 2.16 um step, the least common
# step of rows (0.27) and M4 tracks (0.048), so that macros placed on that
# step land on rows and have their pins on track.
set step 2.16
set site_width 0.054
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source [file join $kit_dir openRoad make_tracks.tcl]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# Macro pairs
# Macros are paired by their chunk buffer, the parent of their wrapper,
# in the order of the context number.
proc macro_pairs {macros} {
  set parents {}
  foreach inst $macros {
    set name [$inst getName]
    if {![regexp {^(.*)[./][^./]+[./]u_macro$} $name -> parent]} {
      set parent $name
    }
    dict lappend parents $parent $inst
  }
  set pairs {}
  foreach parent [lsort -dictionary [dict keys $parents]] {
    set members [dict get $parents $parent]
    if {[llength $members] == 2} {
      lappend pairs [lsort -command compare_names $members]
    } else {
      foreach inst [lsort -command compare_names $members] { lappend loose $inst }
    }
  }
  if {[info exists loose]} {
    foreach {first second} $loose { lappend pairs [list $first $second] }
  }
  return $pairs
}
proc compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# Each pair faces its pins (west edge of the LEF, M4) into a channel
# between the two: the west macro is mirrored (MY), the east one is R0.
# Pairs stand back to back 0.54 um apart, and each row ends flush with the
# east edge. The macro width rounds up to whole sites, and abutted pairs
# then left 0.02 um between their M4 shapes, which breaks M4 spacing.
proc place_row {pairs channel bottom} {
  global core_right site_width
  set master [[lindex $pairs 0 0] getMaster]
  set width [expr {$site_width * ceil([um [$master getWidth]] / $site_width - 1e-6)}]
  set channel [expr {$site_width * round($channel / $site_width)}]
  set pair_gap [expr {10 * $site_width}]
  set pitch [expr {2 * $width + $channel + $pair_gap}]
  set x [expr {$core_right - [llength $pairs] * $pitch + $pair_gap}]
  foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list $x $bottom] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list [expr {$x + $width + $channel}] $bottom] \
      -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Macro rows
# The shadow banks lie flush with the south edge. The two buffer rows sit
# above them with a channel of about 16 um between, leaving about 20 um
# along the north edge for the prefetcher and the R register and at least
# 6.5 um between the lower buffer row and the shadow banks.
set buffer_height [um [[[lindex $buffer_macros 0] getMaster] getHeight]]
set shadow_height [um [[[lindex $shadow_macros 0] getMaster] getHeight]]
set spare [expr {$core_height - $shadow_height - 2 * $buffer_height - $row_channel}]
set shadow_gap [expr {max($least_gap, $spare - $north_strip_target)}]
proc snap_up {y} {
  global core_bottom step
  expr {$core_bottom + $step * ceil(($y - $core_bottom) / $step - 1e-6)}
}
set lower_bottom [snap_up [expr {$core_bottom + $shadow_height + $shadow_gap}]]
set upper_bottom [snap_up [expr {$lower_bottom + $buffer_height + $row_channel}]]
if {$upper_bottom + $buffer_height > $core_top} {
  error "core of [format %.1f $core_height] um is too short for three macro rows"
}

set buffer_pairs [macro_pairs $buffer_macros]
place_row [lrange $buffer_pairs 0 3] $pin_channel $upper_bottom
place_row [lrange $buffer_pairs 4 7] $pin_channel $lower_bottom
place_row [macro_pairs $shadow_macros] $shadow_channel $core_bottom
puts [format "floorplan: buffer rows at %.2f and %.2f um, north strip %.2f um" \
  $upper_bottom $lower_bottom [expr {$core_top - $upper_bottom - $buffer_height}]]

# Keep-outs and taps
# Rows are cut 1.08 um clear of every macro, so that its pins keep room
# for access and no cell abuts its edge.
set halo $macro_halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# Each group is spread evenly over its stretch of the edge, and pins
# alternate between two layers. A stretch may depend on the shadow row's
# west edge.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set shadow_west [tcl::mathfunc::min {*}[lmap inst $shadow_macros { um [[$inst getBBox] xMin] }]]
set placed_ports {}
suppress_message PPL 70
proc place_edge {edge patterns from to layers} {
  global block die_width die_height placed_ports
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  if {$count == 0} {
    error "no port matches $patterns"
  }
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set pitch [expr {($to - $from) * $length / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from * $length + ($index + 0.5) * $pitch}]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west  { set location [list 0 $along] }
    }
    place_pin -pin_name $name -layer [lindex $layers [expr {$index % 2}]] -location $location \
      -force_to_die_boundary
    lappend placed_ports $name
    incr index
  }
}

foreach group $pin_groups {
  lassign $group edge patterns from to layers
  place_edge $edge $patterns [expr $from] [expr $to] $layers
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] has no edge"
  }
}

# Scan flops
source [file join [file dirname [info script]] scan.tcl]
replace_scan_flops

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Save
set stage_dir [file join $build_dir floorplan]
file mkdir $stage_dir
set settings [open [file join $stage_dir tld_floorplan.settings] w]
puts $settings "cell_area_um2 [format %.3f $cell_area]"
puts $settings "macro_area_um2 [format %.3f $macro_area]"
puts $settings "core_width_um $core_width"
puts $settings "core_height_um $core_height"
puts $settings "starting_utilization [format %.4f $utilization]"
puts $settings "margin_um $margin"
puts $settings "frozen_utilization $frozen_utilization"
puts $settings "macro_halo_um $halo"
puts $settings "pin_halo_um $pin_halo"
puts $settings [list pins_under_macros $pins_under_macros]
puts $settings "settings_file [file tail $settings_file]"
puts $settings "pin_channel_um $pin_channel"
puts $settings "shadow_channel_um $shadow_channel"
close $settings
write_db [file join $stage_dir tld_floorplan.odb]
write_def [file join $stage_dir tld_floorplan.def]
