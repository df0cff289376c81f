# tld slack gap: one group's setup slack at SS in the flow's timing against sign-off's

proc gap_fail {message} {
  puts "slack-gap: FAIL $message"
  exit 1
}

foreach name {GAP_BUILD GAP_SIGNOFF GAP_SIGNOFF_SPEF GAP_OUT FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    gap_fail "$name is not set"
  }
}
set build [file normalize $::env(GAP_BUILD)]
set signoff [file normalize $::env(GAP_SIGNOFF)]
set out_dir [file normalize $::env(GAP_OUT)]
set flow_def [file join $build final tld_final.def]
set flow_spef [file join $build final tld_final.spef]
set flow_report [file join $build final tld_final_timing.rpt]
set signoff_spef [file normalize $::env(GAP_SIGNOFF_SPEF)]
set signoff_report [file join $signoff setup.rpt]
set signoff_facts [file join $signoff sta.tsv]
foreach path [list $flow_def $flow_spef $flow_report $signoff_spef $signoff_report $signoff_facts $::env(FUNC_SDC)] {
  if {![file isfile $path]} {
    gap_fail "no file $path"
  }
}
file mkdir $out_dir

# Path group
# Start and end instance patterns; the line read by default.
set from_patterns {g_buffer*.u_macro}
set to_patterns {u_aligner.queue* u_aligner.preload*}
if {[info exists ::env(GAP_FROM)] && $::env(GAP_FROM) ne ""} {
  set from_patterns $::env(GAP_FROM)
}
if {[info exists ::env(GAP_TO)] && $::env(GAP_TO) ne ""} {
  set to_patterns $::env(GAP_TO)
}
set count [expr {[info exists ::env(GAP_COUNT)] ? $::env(GAP_COUNT) : 5}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc in_group {start end} {
  expr {[matches_any [file dirname $start] $::from_patterns] && [matches_any [file dirname $end] $::to_patterns]}
}

# Sign-off's slack of every setup endpoint
# Its facts file holds one line per endpoint:
# slack, max, check, port flag, slack in ns, endpoint pin, startpoint pin.
set signoff_slack [dict create]
set signoff_worst ""
set facts [open $signoff_facts]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    slack {
      if {[lindex $fields 1] ne "max"} continue
      if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        gap_fail "$signoff_facts: unparsed slack line: $line"
      }
      lassign $fields - - - - slack end start
      dict set signoff_slack $end [list [expr {1000.0 * $slack}] $start]
    }
    worst {
      if {[lindex $fields 1] ne "max"} continue
      if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        gap_fail "$signoff_facts: unparsed worst line: $line"
      }
      set signoff_worst [expr {1000.0 * [lindex $fields 2]}]
    }
  }
}
close $facts
if {[dict size $signoff_slack] == 0 || $signoff_worst eq ""} {
  gap_fail "$signoff_facts: no setup slacks or no worst setup slack"
}

# Path report parser
# Reads report_checks text (full or full_clock_expanded, with or without
# input pins) in ps or ns. Every line of a path block must be one of the
# kinds below, so a changed report stops the comparison.
proc parse_paths {file scale} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set paths {}
  set path ""
  set number {(-?[0-9]+\.?[0-9]*)}
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {[regexp {^Startpoint: (\S+)} $trimmed -> name]} {
      if {$path ne ""} {
        lappend paths [finish_path $path $file]
      }
      set path [dict create start $name points {} half launch lines {}]
      continue
    }
    if {$path eq ""} continue
    dict lappend path lines $line
    if {$trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^\(.*\)$} $trimmed]
        || [regexp {^(Fanout|Cap|Slew|Delay)\s} $trimmed] || [regexp {^(Path Group|Corner):} $trimmed]} {
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $trimmed -> name]} {
      dict set path end $name
    } elseif {[regexp {^Path Type: (\S+)} $trimmed -> type]} {
      dict set path type $type
    } elseif {[regexp "^$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)$" $trimmed -> delay time clock]} {
      dict set path [dict get $path half]_edge [expr {$scale * $time}]
      dict set path [dict get $path half]_clock $clock
    } elseif {[regexp "^$number\\s+$number\\s+clock (source latency|network delay \\(\\S+\\))$" $trimmed -> delay time kind]} {
      if {[string match network* $kind]} {
        dict set path [dict get $path half]_network [expr {$scale * $time}]
      }
    } elseif {[regexp "^$number\\s+$number\\s+(?:\[v^\]\\s+)?(clock uncertainty|clock reconvergence pessimism|library setup time|library hold time|output external delay|input external delay)$" \
                 $trimmed -> delay time kind]} {
      dict set path [string map {{ } _} $kind] [expr {$scale * $delay}]
    } elseif {[regexp {^([0-9]+\.?[0-9]*)\s+data arrival time$} $trimmed -> time]} {
      dict set path arrival [expr {$scale * $time}]
      dict set path half capture
    } elseif {[regexp "^-?$number\\s+data required time$" $trimmed -> time]} {
      dict set path required [expr {$scale * abs($time)}]
    } elseif {[regexp "^-$number\\s+data arrival time$" $trimmed]} {
      continue
    } elseif {[regexp "^$number\\s+slack \\((MET|VIOLATED)\\)$" $trimmed -> slack]} {
      dict set path slack [expr {$scale * $slack}]
      lappend paths [finish_path $path $file]
      set path ""
    } elseif {[regexp "(?:^|\\s)$number\\s+$number\\s+(\\^|v)\\s+(\\S+)\\s+\\((\[^)\]+)\\)$" $trimmed -> delay time edge pin cell]} {
      set fields [regexp -all -inline {\S+} [string range $trimmed 0 [expr {[string first " $edge $pin" $trimmed] - 1}]]]
      set cap ""
      if {[llength $fields] >= 4} {
        set cap [lindex $fields end-3]
      }
      dict lappend path [dict get $path half]_points [list [expr {$scale * $delay}] [expr {$scale * $time}] $pin $cell $cap]
    } elseif {[regexp "^$number\\s+(\\^|v)\\s+(\\S+)\\s+\\((\[^)\]+)\\)$" $trimmed -> time edge pin cell]} {
      # The flow's timer prints the capture pin after the pessimism lines, with its time only.
      continue
    } else {
      gap_fail "$file: unparsed report line: $trimmed"
    }
  }
  if {$path ne ""} {
    gap_fail "$file: the last path, from [dict get $path start], has no slack"
  }
  return $paths
}

# Launch, data and capture parts of one parsed path
proc finish_path {path file} {
  foreach key {end type slack arrival} {
    if {![dict exists $path $key]} {
      gap_fail "$file: path from [dict get $path start] has no $key"
    }
  }
  if {[dict get $path type] ne "max" || ![in_group [dict get $path start]/x [dict get $path end]/x]} {
    return $path
  }
  foreach key {launch_points required library_setup_time capture_edge} {
    if {![dict exists $path $key]} {
      gap_fail "$file: setup path to [dict get $path end] has no [string map {_ { }} $key]"
    }
  }
  set start_instance [dict get $path start]
  set points [dict get $path launch_points]
  set clock_at -1
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[file dirname [lindex $points $index 2]] eq $start_instance} {
      set clock_at $index
      break
    }
  }
  if {$clock_at < 0 || $clock_at + 1 >= [llength $points]} {
    gap_fail "$file: no launch clock pin of [dict get $path start] in the path to [dict get $path end]"
  }
  set launch_edge [dict get $path launch_edge]
  dict set path launch_ps [expr {[lindex $points $clock_at 1] - $launch_edge}]
  dict set path gate_out_ps ""
  foreach point [lrange $points 0 $clock_at] {
    if {[string match *_gate.u_cell/GCLK [lindex $point 2]]} {
      dict set path gate_out_ps [expr {[lindex $point 1] - $launch_edge}]
    }
  }
  set output [lindex $points [expr {$clock_at + 1}]]
  dict set path start_pin [lindex $output 2]
  dict set path clock_to_output_ps [lindex $output 0]

  # Wire arcs show only where input pins are printed.
  set data [lrange $points [expr {$clock_at + 2}] end]
  set wires 0.0
  set cell_arcs 0
  set previous [file dirname [lindex $output 2]]
  foreach point $data {
    set instance [file dirname [lindex $point 2]]
    if {$instance ne $previous || $instance eq "."} {
      set wires [expr {$wires + [lindex $point 0]}]
    } else {
      incr cell_arcs
    }
    set previous $instance
  }
  dict set path after_output_ps [expr {[dict get $path arrival] - [lindex $output 1]}]
  dict set path wire_ps [expr {$cell_arcs > 0 ? $wires : ""}]
  dict set path end_pin [lindex $points end 2]
  dict set path data_ps [expr {[dict get $path arrival] - [lindex $points $clock_at 1]}]

  if {[dict exists $path capture_network]} {
    set capture [dict get $path capture_network]
  } elseif {[dict exists $path capture_points]} {
    set capture [lindex [dict get $path capture_points] end 1]
  } else {
    gap_fail "$file: setup path to [dict get $path end] has no capture clock"
  }
  dict set path capture_ps [expr {$capture - [dict get $path capture_edge]}]
  foreach key {clock_uncertainty clock_reconvergence_pessimism} {
    if {![dict exists $path $key]} {
      dict set path $key 0.0
    }
  }
  return $path
}

proc group_paths {paths} {
  lmap path $paths {
    if {[dict get $path type] ne "max"} continue
    if {![in_group [dict get $path start]/x [dict get $path end]/x]} continue
    set path
  }
}

set flow_paths [group_paths [parse_paths $flow_report 1.0]]
set signoff_paths [group_paths [parse_paths $signoff_report 1000.0]]

# Flow's view of the final layout, one corner
# The flow's timer reads its own database, which this timer cannot, so the
# layout comes from the final DEF.
set timing_corners {}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $flow_def
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script

set from_cells [get_cells $from_patterns]
set to_cells [get_cells $to_patterns]

# Worst path to one endpoint pin, optionally from one start instance
proc endpoint_path {end {start ""}} {
  set options [list -path_delay max -to [get_pins $end] -group_path_count 1 -endpoint_path_count 1]
  if {$start ne ""} {
    lappend options -from [get_cells $start]
  } else {
    lappend options -from $::from_cells
  }
  set found [find_timing_paths {*}$options]
  if {[llength $found] == 0} {
    return ""
  }
  set path [lindex $found 0]
  set start [get_full_name [get_property $path startpoint]]
  if {[string first / $start] >= 0} {
    set start [file dirname $start]
  }
  list [get_property $path slack] $start
}

proc worst_endpoints {} {
  set found [find_timing_paths -path_delay max -from $::from_cells -to $::to_cells \
    -group_path_count $::count -endpoint_path_count 1 -sort_by_slack]
  lmap path $found { get_full_name [get_property $path endpoint] }
}


# Flow's worst group paths from its own report, and sign-off's worst
# endpoints of the group from its facts
set ends {}
foreach path [lrange $flow_paths 0 [expr {$count - 1}]] {
  lappend ends [dict get $path end_pin]
}
set signoff_group {}
dict for {end value} $signoff_slack {
  if {[in_group [lindex $value 1] $end]} {
    lappend signoff_group [list [lindex $value 0] $end]
  }
}
if {[llength $signoff_group] == 0} {
  gap_fail "$signoff_facts: no endpoint of the group"
}
set signoff_group [lsort -real -index 0 $signoff_group]
foreach item [lrange $signoff_group 0 [expr {$count - 1}]] {
  lappend ends [lindex $item 1]
}

# Two passes: the flow's extraction, then sign-off's
set views [list flow $flow_spef signoff $signoff_spef]
set slacks [dict create]
set details [dict create]
set path_number 0
set signoff_first [lindex $signoff_group 0 1]
set key_paths [list [file dirname [lindex [dict get $signoff_slack $signoff_first] 1]] $signoff_first]
foreach {view spef} $views {
  read_spef $spef
  foreach end [worst_endpoints] {
    lappend ends $end
  }

  # The flow's own report holds only its few worst paths; where the group
  # is not among them, this timer's worst with the flow's extraction
  # stands in.
  if {$view eq "flow"} {
    if {[llength $flow_paths] > 0} {
      set first [list [dict get [lindex $flow_paths 0] start] [dict get [lindex $flow_paths 0] end_pin]]
    } else {
      set end [lindex [worst_endpoints] 0]
      set first [list [lindex [endpoint_path $end] 1] $end]
    }
    if {$first ne $key_paths} {
      set key_paths [concat $first $key_paths]
    }
  }
  set ends [lsort -unique $ends]
  foreach end $ends {
    set found [endpoint_path $end]
    if {$found eq ""} {
      gap_fail "$view parasitics: no group path to $end"
    }
    dict set slacks $view $end $found
  }
  foreach {start end} $key_paths {
    set file [file join $out_dir path_${view}_[incr path_number].rpt]
    report_checks -path_delay max -from [get_cells $start] -to [get_pins $end] -format full_clock_expanded \
      -fields {input_pin cap slew} -digits 2 > $file
    set parsed [group_paths [parse_paths $file 1.0]]
    if {[llength $parsed] != 1} {
      gap_fail "$view parasitics: no single path $start -> $end in $file"
    }
    dict set details [list $view $start $end] [lindex $parsed 0]
  }
}

# Report
set report_path [file join $out_dir slack_gap.rpt]
set report [open $report_path w]
set csv [open [file join $out_dir slack_gap.csv] w]
puts $report "Slack gap of [file tail [file dirname $build]] at SS, setup"
puts $report "Layout: $flow_def"
puts $report "Constraints: $func_sdc"
puts $report "Group: $from_patterns -> $to_patterns"
puts $report ""
puts $report "Columns: flow = the flow's timer in its own report ([file tail $flow_report]), ps"
puts $report "  this/flow = this timer with the flow's extraction ([file tail $flow_spef])"
puts $report "  this/signoff = this timer with sign-off's extraction ($signoff_spef)"
puts $report "  signoff = sign-off's facts ($signoff_facts)"
puts $report ""
puts $report [format "%-40s %9s %11s %14s %9s" "worst setup slack" flow this/flow this/signoff signoff]
set flow_worst ""
foreach path [parse_paths $flow_report 1.0] {
  if {[dict get $path type] eq "max" && ($flow_worst eq "" || [dict get $path slack] < $flow_worst)} {
    set flow_worst [dict get $path slack]
  }
}
puts $report [format "%-40s %9.1f %11s %14s %9.1f" "whole layout" $flow_worst - - $signoff_worst]
proc group_worst {view} {
  lindex [lsort -real [lmap end $::ends { lindex [dict get $::slacks $view $end] 0 }]] 0
}
puts $report [format "%-40s %9s %11.1f %14.1f %9.1f" "group" \
  [expr {[llength $flow_paths] ? [format %.1f [dict get [lindex $flow_paths 0] slack]] : "-"}] \
  [group_worst flow] [group_worst signoff] [lindex $signoff_group 0 0]]
puts $report "This timer's whole-layout figure is left out: the constraints pick the port budgets' reference register"
puts $report "before the parasitics are read here, so its port paths are not those of either report."
if {[llength $flow_paths] == 0} {
  puts $report "The flow's own report holds no path of the group (it lists the worst few of each clock)."
}

puts $report ""
puts $report "Endpoints, worst path of each (slack ps, start instance):"
puts $report ""
puts $csv "endpoint,flow_ps,flow_start,this_flow_ps,this_flow_start,this_signoff_ps,this_signoff_start,signoff_ps,signoff_start"
set rows {}
foreach end $ends {
  set flow_value ""
  set flow_start ""
  foreach path $flow_paths {
    if {[dict get $path end_pin] eq $end} {
      set flow_value [format %.1f [dict get $path slack]]
      set flow_start [dict get $path start]
      break
    }
  }
  lassign [dict get $slacks flow $end] this_flow this_flow_start
  lassign [dict get $slacks signoff $end] this_signoff this_signoff_start
  set signoff_value ""
  set signoff_start ""
  if {[dict exists $signoff_slack $end]} {
    lassign [dict get $signoff_slack $end] signoff_value signoff_start
    set signoff_value [format %.1f $signoff_value]
    set signoff_start [file dirname $signoff_start]
  }
  lappend rows [list $this_flow $end $flow_value $flow_start $this_flow_start $this_signoff $this_signoff_start \
    $signoff_value $signoff_start]
}
puts $report [format "%-34s %7s %7s %7s %7s  %s" endpoint flow this/fl this/so signoff "starts (this/flow, signoff)"]
puts $report "(- where a report does not list the endpoint)"
foreach row [lsort -real -index 0 $rows] {
  lassign $row this_flow end flow_value flow_start this_flow_start this_signoff this_signoff_start signoff_value signoff_start
  regsub {^g_buffer\[(\d+)\]\.u_buffer\.u_(high|low)\.u_macro$} $this_flow_start {pair \1 \2} short_flow
  regsub {^g_buffer\[(\d+)\]\.u_buffer\.u_(high|low)\.u_macro$} $signoff_start {pair \1 \2} short_signoff
  puts $report [format "%-34s %7s %7.1f %7.1f %7s  %s, %s" $end [expr {$flow_value eq "" ? "-" : $flow_value}] $this_flow $this_signoff [expr {$signoff_value eq "" ? "-" : $signoff_value}] \
    $short_flow $short_signoff]
  puts $csv [join [list $end $flow_value $flow_start [format %.2f $this_flow] $this_flow_start \
    [format %.2f $this_signoff] $this_signoff_start $signoff_value $signoff_start] ,]
}
close $csv

# Parts of the two key paths
proc part_value {path key} {
  if {$path eq "" || ![dict exists $path $key] || [dict get $path $key] eq ""} {
    return -
  }
  format %.1f [dict get $path $key]
}

set parts {
  launch_ps                       "launch at the macro clk pin"
  gate_out_ps                     "  of it, at the gate output GCLK"
  clock_to_output_ps              "macro clock to output"
  after_output_ps                 "data after the macro output"
  wire_ps                         "  of it, wires"
  arrival                         "data arrival"
  capture_ps                      "capture at the register CLK"
  clock_uncertainty               "uncertainty"
  clock_reconvergence_pessimism   "CRPR"
  library_setup_time              "setup time"
  slack                           "slack"
}
foreach {start end} $key_paths {
  set flow_path ""
  foreach path $flow_paths {
    if {[dict get $path start] eq $start && [dict get $path end_pin] eq $end} {
      set flow_path $path
    }
  }
  set signoff_path ""
  foreach path $signoff_paths {
    if {[dict get $path start] eq $start && [dict get $path end_pin] eq $end} {
      set signoff_path $path
    }
  }
  set this_flow [dict get $details [list flow $start $end]]
  set this_signoff [dict get $details [list signoff $start $end]]
  puts $report ""
  puts $report "Path $start -> $end, ps (- where a report does not hold it):"
  puts $report ""
  puts $report [format "%-36s %9s %11s %14s %9s" part flow this/flow this/signoff signoff]
  foreach {key label} $parts {
    puts $report [format "%-36s %9s %11s %14s %9s" $label [part_value $flow_path $key] [part_value $this_flow $key] \
      [part_value $this_signoff $key] [part_value $signoff_path $key]]
  }

  # Stage by stage, this timer with each extraction
  puts $report ""
  puts $report [format "  %-58s %8s %8s %7s %7s %7s" "pin (data path)" "flow ps" "so ps" "diff" "cap fl" "cap so"]
  # The two extractions can pick different worst paths into one endpoint;
  # those are then not compared stage by stage, and the report says so.
  set flow_points [dict get $this_flow launch_points]
  set signoff_points [dict get $this_signoff launch_points]
  set same [expr {[llength $flow_points] == [llength $signoff_points]}]
  set first_difference ""
  foreach a $flow_points b $signoff_points {
    if {[lindex $a 2] ne [lindex $b 2]} {
      set same 0
      if {$first_difference eq ""} {
        set first_difference "[lindex $a 2] and [lindex $b 2]"
      }
    }
  }
  if {!$same} {
    puts $report "  not compared stage by stage: the two extractions take different paths"
    puts $report "  (first apart at $first_difference)"
    continue
  }
  foreach a $flow_points b $signoff_points {
    set diff [expr {[lindex $a 0] - [lindex $b 0]}]
    puts $report [format "  %-58s %8.2f %8.2f %7.2f %7s %7s" [lindex $a 2] [lindex $a 0] [lindex $b 0] $diff \
      [lindex $a 4] [lindex $b 4]]
  }
}
close $report
puts "slack-gap: wrote $report_path"
