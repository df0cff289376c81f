# tld timing study: failing endpoints by path group at SS and FF

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $::env(FLOW_THREADS)

set out_dir [file normalize $::env(STUDY_OUT)]
# Endpoints under this slack are grouped, so that a layout that meets
# timing still shows each group's worst path (0: failing endpoints only).
set margin [expr {[info exists ::env(STUDY_MARGIN_PS)] ? $::env(STUDY_MARGIN_PS) : 0.0}]
file mkdir $out_dir

read_db [file normalize $::env(STUDY_DB)]
set block [ord::get_db_block]

# Clock trees
# Before clock tree synthesis every register still hangs on the clk port's
# net, and the clocks must then stay ideal.
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    set ::clock_tree_built 0
    break
  }
}
read_sdc $func_sdc
source $rc_script

# Parasitics
set spef ""
if {[info exists ::env(STUDY_SPEF)]} {
  set spef $::env(STUDY_SPEF)
}
if {$spef ne ""} {
  foreach corner $timing_corners {
    read_spef -corner $corner [file normalize $spef]
  }
  set parasitics "extracted, [file tail $spef]"
} else {
  set parasitics "placement estimate"
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      set parasitics "global route estimate"
      break
    }
  }
  if {$parasitics eq "global route estimate"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The port budgets' reference register is picked when the constraints are
# read, so they are read again on the parasitics.
read_sdc $func_sdc

# Path groups
# Each failing endpoint goes to the first rule that its worst path meets.
# From and to are name patterns of the start and end points (a register
# or macro instance, or a port). The last column adds a condition: the
# same macro at both ends, cfg_clk as launch or capture clock, or a port
# at either end. A path no rule takes is other internal.
#
#   group               from                          to                                     also
set path_rules {
  {line read}           {g_buffer*.u_macro}           {u_aligner.queue* u_aligner.preload*}  {}
  {record-length loop}  {u_aligner.queue* u_aligner.window_bytes*}
                                                      {u_aligner.* u_decoder.*}              {}
  {index accumulator}   {u_decoder.s2_total*}         {u_decoder.previous*}                  {}
  {shadow compare}      {u_shadow.g_bank*.u_macro}    {u_shadow.g_bank*.u_macro}             {same instance}
  {write fan-out}       {u_prefetch.beat_* g_buffer*.u_buffer.buffer_*}
                                                      {g_buffer*.u_macro}                    {}
  {beat bypass}         {u_prefetch.beat_*}           {u_aligner.queue* u_aligner.preload*}  {}
  {read ID match}       {m_axi_rid*}                  {u_prefetch.*}                         {}
  {clock-gate enable}   {*}                           {*_gate.u_cell}                        {}
  {fetch select at macros}
                        {u_aligner.fetch_slot*}       {g_buffer*.u_macro}                    {}
  {fetch select}        {u_aligner.fetch_slot*}       {*}                                    {}
  {cfg_clk paths}       {*}                           {*}                                    {cfg_clk}
  {port paths}          {*}                           {*}                                    {port}
}
set other_group {other internal}
set group_names [concat [lmap {name from to also} $path_rules { set name }] [list $other_group]]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc path_group {path} {
  global path_rules other_group
  set from [dict get $path start]
  set to [dict get $path end]
  foreach {name from_patterns to_patterns also} $path_rules {
    if {![matches_any $from $from_patterns] || ![matches_any $to $to_patterns]} continue
    switch -- $also {
      {same instance} { set taken [expr {$from eq $to}] }
      cfg_clk { set taken [expr {"cfg_clk" in [list [dict get $path launch] [dict get $path capture]]}] }
      port { set taken [expr {[dict get $path start_port] || [dict get $path end_port]}] }
      default { set taken 1 }
    }
    if {$taken} {
      return $name
    }
  }
  return $other_group
}

# Report parser
# report_checks with input pins prints a wire arc on every pin line whose
# instance differs from the line before, and a cell arc otherwise. Any
# path that does not read as expected stops the study.
proc study_fail {message} {
  puts "timing-study: FAIL $message"
  exit 1
}

proc parse_path {lines} {
  set path [dict create]
  set text [join $lines \n]
  foreach {key label} {start Startpoint end Endpoint} {
    if {![regexp "$label: (\\S+)\\s+\\((\[^)\]*)\\)" $text -> name kind]} {
      return ""
    }
    # A macro's check may be named by its pin: keep the instance.
    if {[string first / $name] >= 0} {
      set name [file dirname $name]
    }
    dict set path $key $name
    dict set path ${key}_port [string match "*port*" $kind]
    set clock ""
    regexp {clocked by (\S+)} $kind -> clock
    dict set path [expr {$key eq "start" ? "launch" : "capture"}] $clock
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)} $text -> slack]} {
    return ""
  }
  dict set path slack $slack

  # Data path points
  set points {}
  set in_data 0
  set arrival ""
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} break
    if {[regexp {^-+$} [string trim $line]]} {
      set in_data 1
      continue
    }
    if {!$in_data} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time edge pin cell]} {
      lappend points [list $delay $time $pin $cell]
    } elseif {[regexp {\s[v^]\s} $line] && ![string match "*external delay" $line]} {
      return ""
    }
  }
  if {$arrival eq "" || [llength $points] < 2} {
    return ""
  }

  set first [lindex $points 0]
  set data_start [expr {[lindex $first 1] - [lindex $first 0]}]
  set data_delay [expr {$arrival - $data_start}]
  set start_instance [file dirname [lindex $first 2]]
  set previous_instance $start_instance
  set wire_delay 0.0
  set logic_stages 0
  set buffer_stages 0
  foreach point [lrange $points 1 end] {
    lassign $point delay time pin cell
    set instance [file dirname $pin]
    if {$instance ne $previous_instance || $instance eq "."} {
      set wire_delay [expr {$wire_delay + $delay}]
    } elseif {$instance ne $start_instance} {
      if {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        incr buffer_stages
      } else {
        incr logic_stages
      }
    }
    set previous_instance $instance
  }
  dict set path end_pin [lindex $points end 2]
  dict set path data_ps $data_delay
  dict set path wire_ps $wire_delay
  dict set path logic_stages $logic_stages
  dict set path buffer_stages $buffer_stages
  return $path
}

# Every endpoint of one check with slack under the margin, one path each
proc study_paths {delay corner} {
  global margin
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $margin -fields {input_pin} -digits 1 -no_line_splits
  }
  set blocks {}
  set current {}
  foreach line [split $text \n] {
    if {[string match "Startpoint:*" $line] && [llength $current] > 0} {
      lappend blocks $current
      set current {}
    }
    lappend current $line
  }
  if {[llength $current] > 0} {
    lappend blocks $current
  }

  set paths {}
  foreach lines $blocks {
    set text [join $lines \n]
    if {![string match "*Startpoint:*" $text]} {
      if {[regexp {slack|Endpoint} $text]} {
        study_fail "$delay $corner: report text outside a path: [string range [string trim $text] 0 200]"
      }
      continue
    }
    set path [parse_path $lines]
    if {$path eq ""} {
      study_fail "$delay $corner: unparsed path: [string range [string trim $text] 0 400]"
    }
    if {[dict get $path slack] < $margin} {
      lappend paths $path
    }
  }
  return $paths
}

# Checks
set checks {
  setup max SS
  hold  min SS
  hold  min FF
}
set report_path [file join $out_dir timing_study.rpt]
set report [open $report_path w]
set csv [open [file join $out_dir timing_study.csv] w]
puts $csv "check,corner,group,worst_slack_ps,failing_endpoints,endpoints_under_margin,tns_ps,logic_stages,buffer_stages,data_path_ps,wire_ps,wire_share_pct,start,end"

puts $report "Timing study of [file normalize $::env(STUDY_DB)]"
puts $report "Constraints: $func_sdc"
puts $report "Parasitics: $parasitics"
puts $report "Clocks: [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report ""
puts $report "Rules, first match wins:"
foreach {name from to also} $path_rules {
  puts $report [string trimright [format "  %-24s %s -> %s %s" $name $from $to [expr {$also eq "" ? "" : "($also)"}]]]
}
puts $report "  $other_group: the rest"
puts $report ""
puts $report "Stages of the group's worst path are counted after the start point, logic cells apart from"
puts $report "buffers and inverters. Wire share is its net delay over its data path delay (launch to arrival)."

set unmatched {}
foreach {check delay corner} $checks {
  set paths [study_paths $delay $corner]

  # Cross-check with the timer's own sums
  set tool_tns [total_negative_slack -$delay -corner $corner]
  set parsed_tns 0.0
  set failing 0
  foreach path $paths {
    if {[dict get $path slack] < 0} {
      set parsed_tns [expr {$parsed_tns + [dict get $path slack]}]
      incr failing
    }
  }
  if {abs($tool_tns - $parsed_tns) > 0.05 * $failing + 0.5} {
    study_fail [format "%s %s: TNS %.1f ps from the paths, %.1f ps from the timer" $check $corner $parsed_tns $tool_tns]
  }
  set tool_worst [worst_slack -$delay -corner $corner]
  if {$tool_worst < 0 && $failing == 0} {
    study_fail [format "%s %s: the timer has worst slack %.1f ps, but no failing path was read" $check $corner $tool_worst]
  }

  set groups [dict create]
  foreach path $paths {
    set group [path_group $path]
    dict lappend groups $group $path
    if {$group eq $other_group} {
      lappend unmatched [list $check $corner $path]
    }
  }

  puts $report ""
  puts $report [format "%s at %s: %d failing endpoints, %d under %.0f ps, TNS %.1f ps, worst slack %.1f ps" \
    $check $corner $failing [llength $paths] $margin $parsed_tns $tool_worst]
  puts $report ""
  puts $report [format "%-24s %10s %9s %6s %11s %6s %8s %8s %7s" \
    group "worst ps" endpoints under "TNS ps" logic "buf/inv" "data ps" "wire %"]
  set worst_paths {}
  foreach group $group_names {
    if {![dict exists $groups $group]} {
      puts $report [format "%-24s %10s %9d %6d %11s" $group - 0 0 -]
      puts $csv [join [list $check $corner "\"$group\"" {} 0 0 0.0 {} {} {} {} {} {} {}] ,]
      continue
    }
    set members [dict get $groups $group]
    set worst [lindex $members 0]
    set total 0.0
    set group_failing 0
    foreach path $members {
      if {[dict get $path slack] < 0} {
        set total [expr {$total + [dict get $path slack]}]
        incr group_failing
      }
      if {[dict get $path slack] < [dict get $worst slack]} {
        set worst $path
      }
    }
    set data [dict get $worst data_ps]
    set share [expr {$data > 0 ? 100.0 * [dict get $worst wire_ps] / $data : 0.0}]
    puts $report [format "%-24s %10.1f %9d %6d %11.1f %6d %8d %8.1f %7.1f" $group [dict get $worst slack] \
      $group_failing [llength $members] $total [dict get $worst logic_stages] [dict get $worst buffer_stages] \
      $data $share]
    puts $csv [join [list $check $corner "\"$group\"" [dict get $worst slack] $group_failing [llength $members] \
      [format %.1f $total] [dict get $worst logic_stages] [dict get $worst buffer_stages] [format %.1f $data] \
      [format %.1f [dict get $worst wire_ps]] [format %.1f $share] [dict get $worst start] \
      [dict get $worst end_pin]] ,]
    lappend worst_paths $group $worst
  }
  puts $report [format "%-24s %10.1f %9d %6d %11.1f" total $tool_worst $failing [llength $paths] $parsed_tns]
  puts $csv [join [list $check $corner total [format %.1f $tool_worst] $failing [llength $paths] [format %.1f $parsed_tns] \
    {} {} {} {} {} {} {}] ,]
  puts $report ""
  foreach {group worst} $worst_paths {
    puts $report "  $group: [dict get $worst start] -> [dict get $worst end_pin]"
  }
}

# Paths that no rule took
# They are summed by register, bit indices and cell suffixes left out,
# then listed one by one.
proc register_name {name} {
  regsub -all {\[[0-9]+\]} [lindex [split $name /] 0] {} name
  regsub {\$_.*} $name {} name
  return $name
}

set registers [dict create]
foreach item $unmatched {
  lassign $item check corner path
  set key [list $check $corner [register_name [dict get $path start]] [register_name [dict get $path end]]]
  dict incr registers $key
}
puts $report ""
puts $report "Paths in $other_group by register ([llength $unmatched]):"
set counts [lmap {key count} $registers { list $key $count }]
foreach row [lsort -integer -decreasing -index 1 $counts] {
  lassign $row names count
  puts $report [format "  %s %s %6d  %s -> %s" {*}[lrange $names 0 1] $count {*}[lrange $names 2 3]]
}

puts $report ""
puts $report "Paths in $other_group:"
foreach item $unmatched {
  lassign $item check corner path
  puts $report [format "  %s %s %8.1f  %s (%s) -> %s (%s)" $check $corner [dict get $path slack] \
    [dict get $path start] [dict get $path launch] [dict get $path end_pin] [dict get $path capture]]
}
close $csv
close $report
puts "timing-study: wrote $report_path"
