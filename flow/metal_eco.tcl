# tld metal-only change on release 4.1's final layout: revision 1.3's
# IRQ_ENABLE reset value and ID from spare cells, routed in M2 to M4

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir [file join $build_dir eco]
file mkdir $stage_dir [file join $build_dir route]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(METAL_START)
source $::env(METAL_TAPS)
set block [ord::get_db_block]

# Queries
proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_register {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [plain_name $inst]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "metal_eco: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal_eco: no net $name"
  }
  return $net
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Distance from a point to the nearest pin of a net
proc net_reach {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [manhattan $point [pin_point $iterm]]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      lappend layers [[$via getTopLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    } else {
      lappend layers [[$decoder getLayer] getName]
    }
  }
  lsort -unique $layers
}

# A tap must keep its released wires: nets on M1 to M4 only, and never a
# port's own net, so that every port keeps its buffer.
proc tap_candidates {entries} {
  set candidates {}
  foreach entry $entries {
    lassign $entry name polarity
    set net [find_net $name]
    if {[llength [$net getBTerms]] > 0} continue
    set upper [lmap layer [wire_layers $net] {
      if {$layer in {M1 M2 M3 M4}} continue
      set layer
    }]
    if {[llength $upper] > 0} {
      puts "metal_eco: $name not tapped, its wires use [join $upper {, }]"
      continue
    }
    lappend candidates [list $net $polarity]
  }
  return $candidates
}

proc nearest_tap {candidates points} {
  set best ""
  foreach candidate $candidates {
    set cost 0
    foreach point $points {
      incr cost [net_reach [lindex $candidate 0] $point]
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $candidate $cost]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no net to tap"
  }
  return [lindex $best 0]
}

# Free spares
# A spare is free while every signal input is on its group's tie-low net
# and its output is open.
proc spare_free {inst} {
  regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [$net getName] ne "spare_${group}_low"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne "spare_${group}_low")} {
      return 0
    }
  }
  return 1
}

proc nearest_spare {kind points} {
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_g\[0-9\]+_${kind}\$" [$inst getName]] || ![spare_free $inst]} continue
    set cost 0
    foreach point $points {
      incr cost [manhattan [inst_point $inst] $point]
    }
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $inst $cost]
    }
  }
  if {$best eq ""} {
    error "metal_eco: no free $kind spare"
  }
  return [lindex $best 0]
}

# Reconnection and the change record
set change_lines {}
set changed_nets {}
set pins_before {}
proc note_net {net} {
  global changed_nets pins_before
  set name [$net getName]
  if {![dict exists $pins_before $name]} {
    dict set pins_before $name [llength [$net getITerms]]
    lappend changed_nets $name
  }
}

proc new_net {name} {
  global change_lines
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  note_net $net
  lappend change_lines "new $name"
  return $net
}

proc take_spare {inst connections} {
  global change_lines
  regexp {^spare_(g[0-9]+)_(\w+)$} [$inst getName] -> group kind
  set tie [find_net spare_${group}_low]
  $tie setDoNotTouch 0
  note_net $tie
  lappend change_lines "taken [$inst getName] $group $kind [[$inst getMaster] getName]"
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    note_net $net
    $iterm connect $net
    lappend change_lines "pin [$inst getName] $pin [$net getName]"
  }
}

proc move_register_input {register pin net} {
  global change_lines
  set iterm [$register findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  note_net $net
  $iterm disconnect
  $iterm connect $net
  lappend change_lines "register [plain_name $register] $pin [$old getName] [$net getName]"
}

# The routers keep to the released layers everywhere, so that no other net
# is routed again. The changed nets are held to M2 to M4 below.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# IRQ_ENABLE bits 6 and 7
# Their D logic is 0 while cfg_rst_n is low, so D OR NOT cfg_rst_n is one
# XNOR2 with cfg_rst_n, or one XOR2 with an inverted copy of it.
set irq_registers [lmap bit {6 7} { find_register "u_csr.irq_enable\\\[$bit\\\]*" }]
set irq_points [lmap register $irq_registers { inst_point $register }]
lassign [nearest_tap [tap_candidates $metal_taps(reset)] $irq_points] reset_net reset_polarity
set reset_kind [expr {$reset_polarity eq "true" ? "xnor2" : "xor2"}]
puts "metal_eco: reset tap [$reset_net getName] ($reset_polarity), $reset_kind"

foreach register $irq_registers bit {6 7} {
  set d_net [[$register findITerm D] getNet]
  set points [list [pin_point [$register findITerm D]] [pin_point [lindex [lmap iterm [$d_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]]]
  lappend points [lindex [lsort -integer -index 1 [lmap iterm [$reset_net getITerms] {
    list [pin_point $iterm] [manhattan [pin_point $iterm] [lindex $points 0]]
  }]] 0 0]
  set spare [nearest_spare $reset_kind $points]
  set d_new [new_net metal_irq_enable_${bit}_d]
  take_spare $spare [dict create A $d_net B $reset_net Y $d_new]
  move_register_input $register D $d_new
}

# ID bit 0
# The read data register holds through its D logic, so the term is
# D OR (read load AND word 0): a held response must not change while a read
# of 0x000 waits behind it. With the inverted word decode that the netlist
# has, this is an OAI21 of the inverted read load, the inverted decode and
# the inverted D.
set read_register [find_register "u_csr.s_axil_rdata\\\[0\\\]*"]
set read_point [inst_point $read_register]
set d_net [[$read_register findITerm D] getNet]
set word_taps [tap_candidates $metal_taps(word_zero)]
set load_taps [tap_candidates $metal_taps(read_load)]
set word_inverted [lmap tap $word_taps { if {[lindex $tap 1] ne "inverted"} continue; set tap }]
set load_inverted [lmap tap $load_taps { if {[lindex $tap 1] ne "inverted"} continue; set tap }]
set word_true [lmap tap $word_taps { if {[lindex $tap 1] ne "true"} continue; set tap }]
set load_true [lmap tap $load_taps { if {[lindex $tap 1] ne "true"} continue; set tap }]
set d_driver [lindex [lmap iterm [$d_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
set d_point [pin_point $d_driver]

if {[llength $word_true] > 0 && [llength $load_true] > 0} {
  set word_net [lindex [nearest_tap $word_true [list $read_point]] 0]
  set load_net [lindex [nearest_tap $load_true [list $read_point]] 0]
  set gate [nearest_spare aoi21 [list $d_point [pin_point [lindex [$word_net getITerms] 0]] $read_point]]
  set inverter [nearest_spare inv [list [inst_point $gate] $read_point]]
  set term_net [new_net metal_rdata_0_d_n]
  set d_new [new_net metal_rdata_0_d]
  take_spare $gate [dict create A1 $load_net A2 $word_net B $d_net Y $term_net]
  take_spare $inverter [dict create A $term_net Y $d_new]
} elseif {[llength $word_inverted] > 0 && [llength $load_inverted] > 0} {
  set word_net [lindex [nearest_tap $word_inverted [list $read_point]] 0]
  set load_net [lindex [nearest_tap $load_inverted [list $read_point]] 0]
  set gate_points [list $read_point]
  foreach net [list $word_net $load_net] {
    lappend gate_points [lindex [lsort -integer -index 1 [lmap iterm [$net getITerms] {
      list [pin_point $iterm] [manhattan [pin_point $iterm] $read_point]
    }]] 0 0]
  }
  set gate [nearest_spare oai21 $gate_points]
  set inverter [nearest_spare inv [list $d_point [inst_point $gate]]]
  set hold_net [new_net metal_rdata_0_hold_n]
  set d_new [new_net metal_rdata_0_d]
  take_spare $inverter [dict create A $d_net Y $hold_net]
  take_spare $gate [dict create A1 $load_net A2 $word_net B $hold_net Y $d_new]
} else {
  error "metal_eco: no form of the ID term for the read load and word decode found"
}
move_register_input $read_register D $d_new

# Routes
# Only the changed nets are routed. A tapped net keeps its released wires
# and gains a branch; the piece that reached a pin it no longer drives is
# taken off, since it would short the new net at that pin.
proc route_changes {} {
  global changed_nets
  foreach name $changed_nets {
    set_net_routing -layers M2-M4 [find_net $name]
  }
  global_route -end_incremental
  detailed_route -no_timing -output_drc [file join $::stage_dir tld_metal_drc.rpt]
}
route_changes

# Changed paths
# Timed at SS and FF on extracted wires. A changed path that misses hold by
# more than the routing stage's margin takes a spare buffer in front of its
# register, never a new cell.
set hold_margin 5.0
if {[info exists ::env(METAL_HOLD_MARGIN)]} {
  set hold_margin $::env(METAL_HOLD_MARGIN)
}
set changed_registers [concat $irq_registers [list $read_register]]

proc time_changes {} {
  global func_sdc rc_script changed_registers timing_corners
  set ::clock_tree_built 1
  read_sdc $func_sdc
  source $rc_script
  extract_parasitics -ext_model_file [platform_file . rcx_patterns.rules]
  set spef [file join $::stage_dir tld_metal.spef]
  write_spef $spef
  foreach corner $timing_corners {
    read_spef -corner $corner $spef
  }
  read_sdc $func_sdc
  set slacks {}
  foreach register $changed_registers {
    set pin [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"]
    foreach corner $timing_corners {
      foreach delay {max min} {
        dict set slacks [plain_name $register] $corner $delay \
          [format %.1f [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -to $pin] 0] slack]]
      }
    }
  }
  return $slacks
}

set slacks [time_changes]
set rounds 0
while {1} {
  set short {}
  foreach register $changed_registers {
    foreach corner $timing_corners {
      if {[dict get $slacks [plain_name $register] $corner min] < $hold_margin} {
        lappend short $register
        break
      }
    }
  }
  if {[llength $short] == 0} break
  incr rounds
  if {$rounds > 3} {
    error "metal_eco: hold still short after three rounds of spare buffers on [join [lmap r $short {plain_name $r}] {, }]"
  }
  global_route -start_incremental
  foreach register $short {
    set d_net [[$register findITerm D] getNet]
    set buffer [nearest_spare buf2 [list [pin_point [$register findITerm D]]]]
    set delayed [new_net [$d_net getName]_hold$rounds]
    take_spare $buffer [dict create A $d_net Y $delayed]
    move_register_input $register D $delayed
    puts "metal_eco: hold round $rounds, [$buffer getName] in front of [plain_name $register]"
  }
  route_changes
  set slacks [time_changes]
}

# Reports
set report [open [file join $stage_dir tld_metal_paths.txt] w]
puts $report "register  corner  setup_ps  hold_ps"
dict for {register corners} $slacks {
  dict for {corner figures} $corners {
    puts $report "$register  $corner  [dict get $figures max]  [dict get $figures min]"
  }
}
close $report
foreach register $changed_registers {
  set pin [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"]
  foreach corner $timing_corners {
    report_checks -path_delay max -corner $corner -to $pin -fields {slew cap fanout} -digits 1 \
      >> [file join $stage_dir tld_metal_timing.rpt]
    report_checks -path_delay min -corner $corner -to $pin -fields {slew cap fanout} -digits 1 \
      >> [file join $stage_dir tld_metal_timing.rpt]
  }
}

set record [open [file join $stage_dir tld_metal_change.txt] w]
puts $record "# change record of the metal-only change, written by flow/metal_eco.tcl"
foreach line $change_lines {
  if {[lindex $line 0] ne "taken"} continue
  puts $record $line
}
foreach line $change_lines {
  if {[lindex $line 0] in {taken new}} continue
  puts $record $line
}
foreach name $changed_nets {
  set net [find_net $name]
  set before [dict get $pins_before $name]
  set after [llength [$net getITerms]]
  if {[string match spare_g*_low $name]} {
    puts $record "tie $name $before $after"
  } elseif {[string match metal_* $name]} {
    puts $record "new $name"
  } else {
    puts $record "tapped $name $before $after"
  }
}
close $record

# Routed database, then the layer check against the start
write_db [file join $build_dir route tld_routed.odb]
write_def [file join $build_dir route tld_routed.def]
exec python3 [file join $project_dir flow metal_layers.py] --start $::env(METAL_START) \
  --changed [file join $build_dir route tld_routed.def] --record [file join $stage_dir tld_metal_change.txt] \
  --out [file join $stage_dir tld_metal_layers.txt] >@ stdout 2>@ stderr
