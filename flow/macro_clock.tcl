# Clock arrival at every macro's clock pin of the routed, extracted block
# at one corner, counted from the clock ports as the timing models count
# them (the session of handoff_timing_block.tcl), by macro and by kind.
#
# Environment: CHECK_CORNER, CHECK_DEF, CHECK_SPEF, CHECK_SDC, FLOW_BUILD,
# PLATFORM_DIR as for handoff_timing_block.tcl; MACRO_CLOCK_OUT, the report.

foreach name {CHECK_CORNER CHECK_DEF CHECK_SPEF CHECK_SDC FLOW_BUILD MACRO_CLOCK_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach name {CHECK_DEF CHECK_SPEF CHECK_SDC} {
  if {![file isfile $::env($name)]} {
    puts "FAIL: $::env($name) is missing"
    exit 1
  }
}
set timing_corners [list $::env(CHECK_CORNER)]
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir setup.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef -corner $::env(CHECK_CORNER) $::env(CHECK_SPEF)
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
# Arrivals are read from the timing graph, which a report builds.
report_worst_slack -max

set out [open $::env(MACRO_CLOCK_OUT) w]
array set arrivals {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![string match fakeram* $master]} continue
  set pin [get_pins -of_objects $inst -filter "name == clk"]
  if {[llength $pin] != 1} {
    puts "FAIL: macro [get_full_name $inst] has no clk pin"
    exit 1
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "FAIL: no clock arrives at [get_full_name $pin]"
    exit 1
  }
  lappend arrivals($master) $arrival
  puts $out [format "macro\t%s\t%s\t%.1f" [get_full_name $inst] $master $arrival]
}
if {[array size arrivals] == 0} {
  puts "FAIL: no macros"
  exit 1
}
foreach master [lsort [array names arrivals]] {
  set values $arrivals($master)
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts $out [format "kind\t%s\t%d\tmin %.1f\tmax %.1f\tmean %.1f ps\t%s" $master [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}] \
    $::env(CHECK_CORNER)]
}
close $out
