# Steps shared by the stages after placement

proc save_stage {name} {
  global stage_dir
  write_db [file join $stage_dir tld_$name.odb]
  write_def [file join $stage_dir tld_$name.def]
}

# Constraints with the clock trees
# Port budgets count from the mean arrival at the registers, which the SDC
# takes from the built trees. scan_en is left free, so that the shift
# paths between chained flops get their hold repaired too. Its own paths
# are kept out of setup: functional mode holds it at 0, and shift runs at
# 10 ns.
proc read_tree_constraints {} {
  global func_sdc
  set ::clock_tree_built 1
  set ::scan_enable_free 1
  read_sdc $func_sdc
  set_false_path -setup -from [get_ports scan_en]
}

# Port buffers
# Sign-off wants a buffer between every switching port and the logic, and
# setup repair during placement can take a port's buffer out (state_ready
# lost its own). A port without one gets it back, and every port buffer
# is kept from later repairs.
proc port_cells {bterm} {
  set cells {}
  set direction [$bterm getIoType]
  foreach iterm [[$bterm getNet] getITerms] {
    if {$direction eq "INPUT" && [$iterm isInputSignal] || $direction eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc keep_port_buffers {} {
  global settings_file
  set port_buffer_master BUFx4_ASAP7_75t_R
  source $settings_file
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk cfg_clk}} continue
    set bare 0
    foreach inst [port_cells $bterm] {
      set master [[$inst getMaster] getName]
      if {![string match BUF* $master] && ![string match TIE* $master]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $port_buffer_master -buffer_name port_buffer -net_name port_net
      incr added
    }
    foreach inst [port_cells $bterm] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  puts "ports: $added buffers put back"
}

# Worst slack and the sum of the misses, one path an endpoint
proc slack_figures {delay corner} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
      -format end
  }
  set worst ""
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  return [list $worst $total]
}

# Clock figures at one corner: earliest and latest arrival at the sinks
# (macros included), and the setup and hold skew that report_clock_skew
# finds between joined sinks, uncertainty included
proc clock_figures {corner} {
  set figures {}
  foreach clock {clk cfg_clk} {
    with_output_to_variable text {
      report_clock_latency -clock $clock -corner $corner -digits 1
    }
    if {[regexp -- {(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> early late]} {
      dict set figures ${clock}_latency_min_ps $early
      dict set figures ${clock}_latency_max_ps $late
    }
    foreach check {setup hold} {
      with_output_to_variable text {
        report_clock_skew -$check -clock $clock -corner $corner -digits 1
      }
      if {[regexp -- "(-?\[0-9.\]+) $check skew" $text -> skew]} {
        dict set figures ${clock}_${check}_skew_ps $skew
      }
    }
    if {![catch {mean_clock_arrival $clock $corner} mean]} {
      dict set figures ${clock}_mean_latency_ps [format %.1f $mean]
    }
  }
  return $figures
}

# Figures file of a stage
# Setup is judged at the slow corner and hold at every corner loaded.
proc write_summary {path setup_corner hold_corners} {
  set summary [open $path w]
  lassign [slack_figures max $setup_corner] worst total
  puts $summary "setup_wns_ps_$setup_corner $worst"
  puts $summary [format "setup_tns_ps_%s %.1f" $setup_corner $total]
  foreach corner $hold_corners {
    lassign [slack_figures min $corner] worst total
    puts $summary "hold_wns_ps_$corner $worst"
    puts $summary [format "hold_tns_ps_%s %.1f" $corner $total]
  }
  dict for {name value} [clock_figures $setup_corner] {
    puts $summary "${name}_$setup_corner $value"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Logic cells are every row cell but taps and fill; ties count.
  set counts [dict create cells 0 tap_cells 0 fill_cells 0 macros 0]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$master getName] eq $::tap_master} {
      dict incr counts tap_cells
    } elseif {[$master getName] in $::fill_masters} {
      dict incr counts fill_cells
    } else {
      dict incr counts cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  dict for {name count} $counts {
    puts $summary "$name $count"
  }
  puts $summary [format "cell_area_um2 %.1f" $area]
  close $summary
}

# Repair margins
# A build's settings may give the registers of one path group a setup
# margin of their own while setup is repaired (repair_margins: register
# patterns and the clock uncertainty in ps at their clock pins, the SDC's
# 35 ps and the margin), so that the group's cells are sized before its
# paths meet. The uncertainty is taken off again after the repair.
proc repair_margin_pins {patterns} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
        break
      }
    }
  }
  return $pins
}

# The margins come in a second repair, after the real misses are mended:
# with a margin on paths that cannot be mended (the read ID match's), the
# repair gave up early and left other groups unrepaired.
proc repair_setup_with_margins {} {
  global settings_file
  set repair_margins {}
  source $settings_file
  repair_timing -setup
  if {[llength $repair_margins] == 0} return

  set margin_pins {}
  foreach {patterns uncertainty} $repair_margins {
    set pins [repair_margin_pins $patterns]
    if {[llength $pins] == 0} {
      error "no register matches $patterns"
    }
    set_clock_uncertainty -setup $uncertainty $pins
    puts "repair: setup uncertainty $uncertainty ps at [llength $pins] registers of $patterns"
    lappend margin_pins {*}$pins
  }
  repair_timing -setup
  unset_clock_uncertainty -setup $margin_pins
}
