# tld line read launch: clock at each buffer pair's macros against the aligner's capture

proc launch_fail {message} {
  puts "line-read-launch: FAIL $message"
  exit 1
}

foreach name {LAUNCH_BUILD LAUNCH_STAGE LAUNCH_OUT FUNC_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    launch_fail "$name is not set"
  }
}
set build [file normalize $::env(LAUNCH_BUILD)]
set stage $::env(LAUNCH_STAGE)
set out_dir [file normalize $::env(LAUNCH_OUT)]
switch -- $stage {
  cts { set def [file join $build cts tld_cts.def] }
  route { set def [file join $build route tld_routed.def] }
  final { set def [file join $build final tld_final.def] }
  default { launch_fail "LAUNCH_STAGE must be cts, route or final, not $stage" }
}
set spef ""
if {$stage eq "final"} {
  set spef [file join $build final tld_final.spef]
  if {[info exists ::env(LAUNCH_SPEF)] && $::env(LAUNCH_SPEF) ne ""} {
    set spef [file normalize $::env(LAUNCH_SPEF)]
  }
}
foreach path [concat [list $def $::env(FUNC_SDC)] $spef] {
  if {![file isfile $path]} {
    launch_fail "no file $path"
  }
}
file mkdir $out_dir

# Slow corner only
set timing_corners {}
source [file join [file dirname [info script]] setup.tcl]
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc arrival {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    launch_fail "no single pin $name"
  }
  set value [get_property $pins arrival_max_rise]
  if {![string is double -strict $value]} {
    launch_fail "no rising arrival at $name"
  }
  return $value
}

# Capturing registers
set capture_pins {}
foreach cell [get_cells {u_aligner.queue* u_aligner.preload*}] {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {[llength $clock_pin] == 1} {
    lappend capture_pins [get_full_name $clock_pin]
  }
}
if {[llength $capture_pins] == 0} {
  launch_fail "no u_aligner.queue* or u_aligner.preload* register with a CLK pin"
}
set total 0.0
foreach pin $capture_pins {
  set total [expr {$total + [arrival $pin]}]
}
set capture_mean [expr {$total / [llength $capture_pins]}]

# Data part of one path: macro clock to output, cells and wires
# report_checks with input pins prints a wire arc on every pin line whose
# instance differs from the line before.
proc data_split {start end} {
  set file [file join $::out_dir path.rpt]
  report_checks -path_delay max -from [get_cells $start] -to [get_pins $end] -fields {input_pin} -digits 2 > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set points {}
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(([^)]+)\)$} [string trim $line] -> delay time pin cell]} {
      lappend points [list $delay $time $pin]
    }
  }
  set clock_at -1
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[file dirname [lindex $points $index 2]] eq $start} {
      set clock_at $index
      break
    }
  }
  if {$clock_at < 0 || $clock_at + 2 >= [llength $points]} {
    launch_fail "unparsed path from $start:\n$text"
  }
  set launch [lindex $points $clock_at 1]
  set clock_to_output [lindex $points [expr {$clock_at + 1}] 0]
  set cells 0.0
  set wires 0.0
  set stages 0
  set previous $start
  foreach point [lrange $points [expr {$clock_at + 2}] end] {
    set instance [file dirname [lindex $point 2]]
    if {$instance ne $previous} {
      set wires [expr {$wires + [lindex $point 0]}]
    } else {
      set cells [expr {$cells + [lindex $point 0]}]
      incr stages
    }
    set previous $instance
  }
  set data [expr {[lindex $points end 1] - $launch}]
  if {abs($data - $clock_to_output - $cells - $wires) > 0.1} {
    launch_fail "path from $start: parts do not add up to its data delay $data"
  }
  list $data $clock_to_output $cells $wires $stages
}

# Pairs
set pairs {}
foreach cell [get_cells {g_buffer*.u_buffer.u_high.u_macro}] {
  if {[regexp {^g_buffer\[([0-9]+)\]} [get_full_name $cell] -> index]} {
    lappend pairs $index
  }
}
set pairs [lsort -integer -unique $pairs]
if {[llength $pairs] == 0} {
  launch_fail "no buffer pair g_buffer*.u_buffer.u_high.u_macro"
}

set report_path [file join $out_dir line_read_launch.rpt]
set report [open $report_path w]
puts $report "Line read launch of [file tail [file dirname $build]], $stage stage, SS, max rise arrivals in ps"
puts $report "Layout: $def"
puts $report "Parasitics: $parasitics"
puts $report [format "Capture: mean arrival %.1f ps at the CLK pins of %d u_aligner.queue* and u_aligner.preload* registers" \
  $capture_mean [llength $capture_pins]]
puts $report ""
puts $report [format "%4s %7s %7s %7s %7s %7s %7s %7s %8s %8s %8s %7s %7s %6s" pair high low "gate in" "gt slew" \
  "gt stg" "gap hi" "gap lo" "slack" "data" "clk-out" cells wires stages]

set csv [open [file join $out_dir line_read_launch.csv] w]
puts $csv "pair,high_clk_ps,low_clk_ps,gate_clk_ps,gate_clk_slew_ps,gate_stage_ps,capture_mean_ps,gap_high_ps,gap_low_ps,worst_slack_ps,worst_end,data_ps,clock_to_output_ps,cells_ps,wires_ps,cell_stages"
foreach index $pairs {
  set prefix g_buffer\[$index\].u_buffer
  set high [arrival $prefix.u_high.u_macro/clk]
  set low [arrival $prefix.u_low.u_macro/clk]
  set gate_pin $prefix.u_macro_gate.u_cell/CLK
  if {[llength [get_pins -quiet $gate_pin]] == 1} {
    set gate_in [format %.1f [arrival $gate_pin]]
    set gate_slew [format %.1f [get_property [get_pins $gate_pin] slew_max]]
    set gate_stage [format %.1f [expr {max($high, $low) - $gate_in}]]
  } else {
    lassign {- - -} gate_in gate_slew gate_stage
  }
  set found [find_timing_paths -path_delay max -from [get_cells "$prefix.u_high.u_macro $prefix.u_low.u_macro"] \
    -to [get_cells {u_aligner.queue* u_aligner.preload*}] -group_path_count 1 -endpoint_path_count 1]
  if {[llength $found] == 0} {
    launch_fail "no line read path from pair $index"
  }
  # A later search frees these paths, so their figures are read first.
  set worst [lindex $found 0]
  set slack [get_property $worst slack]
  set start [file dirname [get_full_name [get_property $worst startpoint]]]
  set end [get_full_name [get_property $worst endpoint]]
  lassign [data_split $start $end] data clock_to_output cells wires stages
  puts $report [format "%4d %7.1f %7.1f %7s %7s %7s %7.1f %7.1f %8.1f %8.1f %8.1f %7.1f %7.1f %6d" $index $high $low \
    $gate_in $gate_slew $gate_stage [expr {$high - $capture_mean}] [expr {$low - $capture_mean}] $slack $data $clock_to_output $cells $wires $stages]
  puts $csv [join [list $index [format %.1f $high] [format %.1f $low] $gate_in $gate_slew $gate_stage \
    [format %.1f $capture_mean] [format %.1f [expr {$high - $capture_mean}]] [format %.1f [expr {$low - $capture_mean}]] \
    [format %.1f $slack] $end [format %.1f $data] \
    [format %.1f $clock_to_output] [format %.1f $cells] [format %.1f $wires] $stages] ,]
}
puts $report ""
puts $report "gate in: arrival at the gate's CLK input; gt slew: its slew; gt stg: gate CLK to the later macro pin"
puts $report "gap hi, gap lo: each macro pin minus the capture mean; slack to stages: the pair's worst line read path"
close $csv
close $report
puts "line-read-launch: wrote $report_path"
