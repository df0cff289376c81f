# tld clock trees and timing repair at the slow and fast corners

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir [file join $build_dir cts]
file mkdir $stage_dir

read_db [file join $build_dir place tld_placed.odb]
read_sdc $func_sdc
source $rc_script

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The trees are routed
# on M4 to M7, so they are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would give the 24 SRAMs a tree of their own, clocked
# well before the registers that they exchange data with. Their clock
# pins are taken off before the tree is built and hung on the register
# tree afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend macro_clock_pins [list $pin [$net getName]]
  $pin disconnect
}

# Gated macro clocks
# Where a macro's clock comes through a clock gate (revision 1.2), the
# gate's own clock pin comes off too, so that the tree builder sees neither
# the gate nor the macro. Each gate is hung on the register tree after the
# trees are built. The settings name the gates that become LVT before the
# trees are built (all of revision 1.2's, the line-state gates included).
set lvt_clock_gates {}
source $settings_file
set gated_macros {}
set gate_clock_source {}
set plain_clock_pins {}
foreach entry $macro_clock_pins {
  lassign $entry pin source
  set driver ""
  foreach iterm [[$block findNet $source] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    set gate_pin [$driver findITerm CLK]
    if {[$gate_pin getNet] ne "NULL"} {
      dict set gate_clock_source [$driver getName] [[$gate_pin getNet] getName]
      $gate_pin disconnect
    }
    dict lappend gated_macros [$driver getName] $pin
  } else {
    lappend plain_clock_pins $entry
  }
}
set macro_clock_pins $plain_clock_pins

set lvt_gate_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG*_ASAP7_75t_R $master]} continue
  foreach pattern $lvt_clock_gates {
    if {[string match $pattern [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [regsub {_R$} $master _L]]
      incr lvt_gate_count
      break
    }
  }
}
if {[llength $lvt_clock_gates] > 0} {
  puts "cts: $lvt_gate_count clock gates made LVT, [dict size $gated_macros] of them gate macros"
}

# Trees
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each macro's clock pin gets a buffer of its own on the net that feeds
# the nearest leaf buffer of its clock, so that it is clocked about when
# the registers around it are. The macro pin (25 fF) weighs like some 40
# flop clock pins, so the leaves keep the loads that the tree builder
# sized them for.
proc clock_pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [[$pin getInst] getLocation] x y
  }
  list $x $y
}

# Port that clocks a buffer through the tree, or nothing behind a gate
proc clock_source {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc leaf_buffers {source} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]
          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      } else {
        incr others
      }
    }
    if {$registers > 0 && $others == 0 && [clock_source $inst] eq $source} {
      lappend leaves $inst
    }
  }
  return $leaves
}

set leaves_of {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin source
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [leaf_buffers $source]
  }
  lassign [clock_pin_location $pin] x y
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves_of $source] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer on $source for [[$pin getInst] getName]"
  }
  $pin connect [[$nearest findITerm A] getNet]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list [[$pin getInst] getName]/clk] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkmacro_$index -net_name clkmacro_net_$index
  incr index
}
puts "cts: $index macro clock pins hung on the register tree"

# Gate stages
# Each gate goes beside the clock pins that it drives, with a buffer at
# each macro pin, since a pair's two pins load an ICGx1 beyond its limit.
# The stage takes about 70 ps at SS, more than the leaf buffer that it
# stands for, so its clock pin is hung on the leaf's own input net or a net
# one or two buffers further up, whichever brings the macro pins closest to
# the mean arrival of the leaf's registers.
proc leaf_register_arrival {leaf} {
  set sum 0.0
  set count 0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set sum [expr {$sum + [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc pins_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc macro_pin_arrival {pins} {
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

# Pair gates
# A build's settings may aim the buffer pairs' gates at a set time after the
# mean arrival of the registers that capture the line (pair_gate_target:
# gate patterns, capture register patterns, ps after their mean). Each gate
# then gets a clock buffer of its own, so that its clock pin sees a small
# load's slew, and that buffer hangs on whichever tree net near the gate
# brings the pair's macro pins closest to the aim.
set pair_gate_target {}
source $settings_file
lassign $pair_gate_target pair_gate_patterns pair_capture_patterns pair_after_ps

proc matches_pattern {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc pattern_clock_pins {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[matches_pattern [string map {\\ {}} [$inst getName]] $patterns]} {
      lappend pins "[$inst getName]/CLK"
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set pair_driver_index 0
proc attach_pair_gate {gate pins} {
  global pair_capture_patterns pair_after_ps pair_driver_index
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set capture_pins [pattern_clock_pins $pair_capture_patterns]
  if {[llength $capture_pins] == 0} {
    error "no register matches $pair_capture_patterns"
  }
  set target [expr {[pins_arrival $capture_pins] + $pair_after_ps}]

  lassign [$gate getLocation] gate_x gate_y
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkpair_$pair_driver_index]
  set driver_net [odb::dbNet_create $block clkpair_net_$pair_driver_index]
  $driver_net setSigType CLOCK
  $driver setLocation $gate_x $gate_y
  $driver setPlacementStatus PLACED
  [$driver findITerm Y] connect $driver_net
  [$gate findITerm CLK] connect $driver_net
  incr pair_driver_index

  # Tree nets whose driver stands within 80 um, tried from the one whose own
  # arrival promises the aim best
  set input [$driver findITerm A]
  set trials {}
  foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set source [net_driver $net]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} continue
    lassign [$source getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 80000} continue
    lappend trials [list [get_property [get_pins "[$source getName]/Y"] arrival_max_rise] $net]
  }
  if {[llength $trials] == 0} {
    error "no tree net near [$gate getName]"
  }
  $input connect [lindex $trials 0 1]
  estimate_parasitics -placement
  set offset [expr {[macro_pin_arrival $pins] - [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]}]
  $input disconnect
  set trials [lsort -real -index 0 [lmap trial $trials {
    lassign $trial arrival net
    list [expr {abs($arrival + $offset - $target)}] $net
  }]]

  set chosen ""
  foreach trial [lrange $trials 0 7] {
    set net [lindex $trial 1]
    $input connect $net
    estimate_parasitics -placement
    set gap [expr {[macro_pin_arrival $pins] - $target}]
    $input disconnect
    if {$chosen eq "" || abs($gap) < abs($chosen_gap)} {
      set chosen $net
      set chosen_gap $gap
    }
  }
  $input connect $chosen
  estimate_parasitics -placement
  set slew [get_property [get_pins "[$gate getName]/CLK"] slew_max_rise]
  puts [format "cts: gate %s behind %s on %s, macro pins %+.1f ps from %.1f ps (%d capture registers + %s ps), gate clock slew %.1f ps" \
    [$gate getName] [$driver getName] [$chosen getName] $chosen_gap $target [llength $capture_pins] $pair_after_ps $slew]
}

set stage_index 0
if {[dict size $gated_macros] > 0} {
  read_tree_constraints
}
dict for {gate_name pins} $gated_macros {
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    lassign [clock_pin_location $pin] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set gate_x [expr {$x_sum / [llength $pins]}]
  set gate_y [expr {$y_sum / [llength $pins]}]
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  foreach pin $pins {
    $pin connect $gated_net
    lassign [clock_pin_location $pin] x y
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [list [[$pin getInst] getName]/clk] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkgate_$stage_index -net_name clkgate_net_$stage_index
    incr stage_index
  }

  if {[matches_pattern [string map {\\ {}} $gate_name] $pair_gate_patterns]} {
    attach_pair_gate $gate $pins
    continue
  }

  set source [dict get $gate_clock_source $gate_name]
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [leaf_buffers $source]
  }
  set nearest ""
  set best 0
  foreach leaf [dict get $leaves_of $source] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer on $source for $gate_name"
  }
  set candidates {}
  set net [[$nearest findITerm A] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    lappend candidates $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }

  estimate_parasitics -placement
  set target [leaf_register_arrival $nearest]
  set chosen ""
  set chosen_gap 0
  set gate_pin [$gate findITerm CLK]
  foreach net $candidates {
    $gate_pin connect $net
    estimate_parasitics -placement
    set gap [expr {[macro_pin_arrival $pins] - $target}]
    $gate_pin disconnect
    if {$chosen eq "" || abs($gap) < abs($chosen_gap)} {
      set chosen $net
      set chosen_gap $gap
    }
  }
  $gate_pin connect $chosen
  puts [format "cts: gate %s on %s, macro pins %+.1f ps from the registers of %s" \
    $gate_name [$chosen getName] $chosen_gap [$nearest getName]]
}
if {[dict size $gated_macros] > 0} {
  puts "cts: [dict size $gated_macros] macro gates hung on the register tree, $stage_index stage buffers"
}

# Late groups
# A build's settings may name registers that capture from ports and should
# be clocked a little after the registers' mean arrival, from which the port
# budgets count (late_registers: pattern and ps after the mean). The group's
# registers on each leaf net that comes earlier get a buffer of their own,
# of the drive and threshold that brings them closest to that time.
set late_registers {}
source $settings_file

set late_index 0
foreach {pattern after_mean} $late_registers {
  read_tree_constraints
  estimate_parasitics -placement
  set clock_pins {}
  set by_net {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend clock_pins "[$inst getName]/CLK"
    if {[string match $pattern [$inst getName]]} {
      dict lappend by_net [[$pin getNet] getName] "[$inst getName]/CLK"
    }
  }
  set target [expr {[pins_arrival $clock_pins] + $after_mean}]
  dict for {net pins} $by_net {
    set gap [expr {$target - [pins_arrival $pins]}]
    if {$gap < 3.0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name clklate_$late_index \
      -net_name clklate_net_$late_index
    set register [$block findInst [lindex [split [lindex $pins 0] /] 0]]
    foreach iterm [[[$register findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set chosen ""
    foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL
        BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R} {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set left [expr {abs($target - [pins_arrival $pins])}]
      if {$chosen eq "" || $left < $chosen_left} {
        set chosen $master
        set chosen_left $left
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $chosen]
    estimate_parasitics -placement
    puts [format "cts: %d of %s on %s %.1f ps before %.1f ps, %+.1f ps from it behind %s" \
      [llength $pins] $pattern $net $gap $target [expr {[pins_arrival $pins] - $target}] $chosen]
    incr late_index
  }
}

read_tree_constraints
estimate_parasitics -placement

# Balance cfg_clk to clk
# The two clocks exchange data every cycle, and cfg_clk's 79 registers get
# a far shorter tree. Buffers at its root bring its mean arrival to clk's,
# one at a time, at SS.
set target [mean_clock_arrival clk SS]
set delay_count 0
while {1} {
  set gap [expr {$target - [mean_clock_arrival cfg_clk SS]}]
  if {$gap < 8 || $delay_count >= 24} break
  insert_buffer -net cfg_clk -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name cfg_clk_delay_$delay_count -net_name cfg_clk_delay_net_$delay_count
  incr delay_count
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on cfg_clk, mean arrival %.1f ps against %.1f ps for clk" \
  $delay_count [mean_clock_arrival cfg_clk SS] $target]
if {$gap > 20} {
  error "cfg_clk stays [format %.1f $gap] ps ahead of clk"
}
detailed_placement
save_stage tree

# The port budgets follow the balanced trees.
read_tree_constraints
estimate_parasitics -placement
set report [file join $stage_dir tld_cts_tree.rpt]
report_clock_latency -corner SS -digits 1 > $report
report_clock_latency -corner FF -digits 1 >> $report
report_clock_skew -setup -corner SS -digits 1 >> $report
report_clock_skew -hold -corner FF -digits 1 >> $report
write_summary [file join $stage_dir tld_tree_summary.txt] SS {SS FF}

# Repair
# Setup first at SS, then hold at both corners with a small margin kept
# for the routed wires.
keep_port_buffers
repair_design
repair_setup_with_margins
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
save_stage cts

# Timing at SS and FF
estimate_parasitics -placement
set report [file join $stage_dir tld_cts_timing.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $report
report_clock_latency -corner SS -digits 1 >> $report
report_clock_latency -corner FF -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary [file join $stage_dir tld_cts_summary.txt] SS {SS FF}
report_design_area
