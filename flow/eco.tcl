# tld functional ECO on a routed database: the gates of a patch from the
# patched RTL's synthesis are joined to the released layout, placed in
# freed sites with every start cell locked, repaired and routed

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir [file join $build_dir eco]
file mkdir $stage_dir

read_db $::env(ECO_START)
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# Nets whose pins change get their wires taken off and are routed again.
# A net is known by its pins, with each cell's master, since a resized
# cell has other pin shapes.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      string cat [$inst getName] / [[$iterm getMTerm] getName] / [[$inst getMaster] getName] \
        / [$inst getLocation]
    }]
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc reroute_changed {before} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} continue
    set terms [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      string cat [$inst getName] / [[$iterm getMTerm] getName] / [[$inst getMaster] getName] \
        / [$inst getLocation]
    }]
    if {![dict exists $before $name] || [dict get $before $name] ne [lsort $terms]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}

set pins_before [net_pins]
global_route -start_incremental

# Start cells
# Every start cell is locked through the ECO's placement and repair, so
# that only new cells take sites. Cells whose outputs were already unread
# are noted, so that the sweep below leaves them alone.
set start_cells {}
set unread_at_start {}
proc unread {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  if {[unread $inst]} {
    dict set unread_at_start [$inst getName] 1
  }
}

# Port buffer inner nets
# The patch reads ports at their buffers' inner nets, never at the nets
# that carry the ports' names, so that every port keeps its buffer.
proc port_inner_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set buffers [lmap inst [port_cells $bterm] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {[llength $buffers] != 1} {
    error "eco: port $name has [llength $buffers] port buffers"
  }
  set buffer [lindex $buffers 0]
  if {[$bterm getIoType] eq "INPUT"} {
    return [[$buffer findITerm Y] getNet]
  }
  return [[$buffer findITerm A] getNet]
}

proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: the layout has no cell $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      return $net
    }
    port {
      return [port_inner_net $name]
    }
  }
  error "eco: unknown reference $reference"
}

# New cells
# New registers become the scan flop of the same drive and threshold, as
# in the release flow. Their clock pins are joined after placement.
set new_cells {}
set new_flops {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavor
    lappend new_flops $name
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  # Brackets in a name are escaped in the database, as the netlist reader
  # stores them, so that DEF and netlist writers agree on the name.
  set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  foreach {pin reference} $pins {
    if {[lindex $reference 0] eq "clock"} continue
    [$inst findITerm $pin] connect [patch_net $reference]
  }
}

# Changed register inputs
set rerouted_nets {}
foreach entry $eco_reconnections {
  lassign $entry name pin reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the layout has no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $reference]
  lappend rerouted_nets [$old_net getName]
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them registers,\
  [llength $eco_reconnections] register inputs moved"

# Ports keep their buffers
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] > 0} {
      error "eco: [$inst getName]/[[$iterm getMTerm] getName] is on port net [$net getName]"
    }
  }
}

# Sweep
# Gates that only fed the moved register inputs are now unread. They go,
# round by round, back to the first gate that something else still reads.
set removed_cells {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} continue
    if {[$master getName] eq $tap_master || [$master getName] in $fill_masters} continue
    if {[dict exists $unread_at_start [$inst getName]] || ![dict exists $start_cells [$inst getName]]} continue
    if {[unread $inst]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    lappend removed_cells [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}
puts "eco: [llength $removed_cells] unread cells removed"

# Where the new cells go
# Each new cell starts at the mean of the cells that it connects to; new
# neighbours count once they have a place.
proc neighbour_location {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      if {[dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] x y
      } elseif {[$neighbour isPlaced]} {
        lassign [$neighbour getLocation] x y
      } else {
        continue
      }
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# A cell that reads an output's inner net starts at that port's buffer, so
# that the inner net gains a short stub and the output's own delay barely
# moves.
set placed {}
set anchored {}
foreach entry $eco_cells {
  lassign $entry name master_name pins
  foreach {pin reference} $pins {
    lassign $reference kind port
    if {$kind ne "port"} continue
    set bterm [$block findBTerm $port]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    foreach buffer [port_cells $bterm] {
      dict set placed [string map {[ \\[ ] \\]} $name] [$buffer getLocation]
      dict set anchored [string map {[ \\[ ] \\]} $name] 1
    }
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set location [neighbour_location $inst $placed]
    if {$location ne ""} {
      dict set placed [$inst getName] $location
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $placed [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Fill out of the region of the change
# The region is every 5.4 um tile within two tiles of a new cell, so that
# the new cells and the repair's buffers find free sites next to the
# place that their connections ask for.
set tile [expr {round(5.4 * $dbu)}]
set region {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set column [expr {$x / $tile}]
  set row [expr {$y / $tile}]
  for {set dx -2} {$dx <= 2} {incr dx} {
    for {set dy -2} {$dy <= 2} {incr dy} {
      dict set region [expr {$column + $dx}],[expr {$row + $dy}] 1
    }
  }
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  lassign [$inst getLocation] x y
  if {[dict exists $region [expr {$x / $tile}],[expr {$y / $tile}]]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: fill taken out of [dict size $region] tiles ([expr {[dict size $region] * 5.4 * 5.4}] um2),\
  $fill_removed fill cells removed"

# Placement with every start cell locked
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose

# Clock and scan of the new registers
# Each new flop is clocked by the nearest leaf buffer of the clk tree
# that already clocks registers only, and the new flops are threaded,
# west to east, into the clk chain link nearest to them.
proc clock_leaves {clock} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![string match clknet_leaf_* [$net getName]]} continue
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0 && [scan_clock_of [lindex [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }] 0]] eq $clock} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc nearest {insts x y} {
  set best ""
  set distance 0
  foreach inst $insts {
    lassign [$inst getLocation] other_x other_y
    set here [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $here < $distance} {
      set best $inst
      set distance $here
    }
  }
  return $best
}

# A leaf takes new flops only up to the largest load that the tree builder
# gave any leaf, so that the arrival at its own registers barely moves.
proc leaf_sinks {leaf} {
  llength [lmap iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
}
set leaves [clock_leaves clk]
set sinks {}
foreach leaf $leaves {
  dict set sinks [$leaf getName] [leaf_sinks $leaf]
}
set leaf_limit [tcl::mathfunc::max {*}[dict values $sinks]]
set flops [lmap name $new_flops { $block findInst $name }]
foreach flop $flops {
  lassign [$flop getLocation] x y
  set open [lmap leaf $leaves {
    if {[dict get $sinks [$leaf getName]] >= $leaf_limit} continue
    set leaf
  }]
  set leaf [nearest $open $x $y]
  [$flop findITerm CLK] connect [[$leaf findITerm Y] getNet]
  dict incr sinks [$leaf getName]
  dict incr hung [$leaf getName]
}
puts "eco: new flops on [dict size $hung] clk leaves of at most $leaf_limit sinks: $hung"

# Chain link: an SDFH on clk whose QN feeds the SI of another
set links {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $flops} continue
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL"} continue
  foreach iterm [$si getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
      lappend links $inst
    }
  }
}
set center_x [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 0 }]] / [llength $flops]}]
set center_y [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex [$flop getLocation] 1 }]] / [llength $flops]}]
set candidates [lmap inst $links {
  if {[scan_clock_of $inst] ne "clk"} continue
  set inst
}]
set next [nearest $candidates $center_x $center_y]
set previous_net [[$next findITerm SI] getNet]
[$next findITerm SI] disconnect
set enable [[$next findITerm SE] getNet]
set order [lsort -integer -index 0 [lmap flop $flops { list [lindex [$flop getLocation] 0] $flop }]]
foreach entry $order {
  set flop [lindex $entry 1]
  [$flop findITerm SI] connect $previous_net
  [$flop findITerm SE] connect $enable
  set previous_net [[$flop findITerm QN] getNet]
}
[$next findITerm SI] connect $previous_net
puts "eco: [llength $flops] flops on the clk chain ahead of [$next getName]"

global_connect
set rerouted [reroute_changed $pins_before]
global_route -end_incremental
puts "eco: [llength $rerouted] nets routed again for the change"
save_stage eco_placed

# Parasitics
# Global routes read 30 to 50 ps slower than the extracted wires on this
# block, and repair would chase that. The released layout's extracted
# parasitics stand for the nets that the change leaves as they were, and
# the global routes' estimates for the nets that it adds or changes.
set changed_list [file join $stage_dir tld_eco_changed_nets.txt]
set changed_file [open $changed_list w]
puts $changed_file [join $rerouted \n]
close $changed_file
set kept_spef [file join $stage_dir tld_eco_kept.spef]
puts [exec python3 [file join $project_dir flow spef_without.py] --spef $::env(ECO_START_SPEF) \
  --nets $changed_list --out $kept_spef]
estimate_parasitics -global_routing
foreach corner $timing_corners {
  read_spef -corner $corner $kept_spef
}
set report [file join $stage_dir tld_eco_global_timing.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary [file join $stage_dir tld_eco_global_summary.txt] SS {SS FF}

# Repair on global routes
# The release flow's repair at SS and FF, with the port buffers kept. The
# start cells are kept from sizing too, since a larger cell would have to
# move; new buffers go on their nets where needed. Hold is repaired to 0
# and not to the release flow's 5 ps: the kept nets carry extracted
# parasitics here, and a margin reaches shift paths that sign-off passes
# and the change does not touch (129 buffers in a first run).
set touch_before {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set touch_before [$inst getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
set pins_before [net_pins]
global_route -start_incremental
keep_port_buffers
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 0
detailed_placement
global_connect
set repaired [reroute_changed $pins_before]
global_route -end_incremental
puts "eco: [llength $repaired] nets routed again after repair"
dict for {name touch} $touch_before {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch $touch
  }
}
check_placement -verbose

set report [file join $stage_dir tld_eco_repaired_timing.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary_file [file join $stage_dir tld_eco_repaired_summary.txt]
write_summary $summary_file SS {SS FF}
save_stage eco_repaired

set figures [read [set summary [open $summary_file]]]
close $summary
if {[dict get $figures setup_wns_ps_SS] < -25 || [dict get $figures hold_wns_ps_SS] < 0
    || [dict get $figures hold_wns_ps_FF] < 0} {
  error "eco: timing on global routes is too far from met for detailed routing, see $summary_file"
}

# Start cells back to their own status
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_cells [$inst getName]]
  }
}

# Fill back, all three flavours, before detailed routing
filler_placement $fill_masters
check_placement -verbose
global_connect
save_stage eco_filled

# Detailed routes
# The router writes its report on every run, empty when clean, so a
# missing report stops the stage rather than read as no violations.
set drc_report [file join $stage_dir tld_eco_route_drc.rpt]
proc route_and_count {report} {
  file delete $report
  detailed_route -output_drc $report -verbose 1
  if {![file exists $report]} {
    error "the router wrote no report ($report)"
  }
  set drc_file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  return $count
}
set violations [route_and_count $drc_report]
set antenna_count [check_antennas -report_file [file join $stage_dir tld_eco_antennas.rpt]]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  set violations [route_and_count $drc_report]
  set antenna_count [check_antennas -report_file [file join $stage_dir tld_eco_antennas.rpt]]
}
global_connect
save_stage eco_routed
file mkdir [file join $build_dir route]
write_db [file join $build_dir route tld_routed.odb]
write_def [file join $build_dir route tld_routed.def]


# Change record
set added 0
set flops_added 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {[[$inst getMaster] getName] in $fill_masters} continue
  incr added
}
set record [open [file join $stage_dir tld_eco_change.txt] w]
puts $record "patch_cells [llength $new_cells]"
puts $record "patch_registers [llength $new_flops]"
puts $record "register_inputs_moved [llength $eco_reconnections]"
puts $record "nets_rerouted [llength [lsort -unique [concat $rerouted $repaired]]]"
puts $record "cells_added [expr {$added}]"
puts $record "cells_removed [llength $removed_cells]"
puts $record "fill_removed $fill_removed"
puts $record "router_violations $violations"
puts $record "antenna_violations $antenna_count"
foreach name $removed_cells {
  puts $record "removed $name"
}
close $record
puts "eco: $violations router violations, $antenna_count antenna violations"
