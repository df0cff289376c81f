# Worst path through one port for each clock of the routed, extracted block at one
# corner, stage by stage, with the clocks counted from the clock ports as
# the timing models count them (the session of handoff_timing_block.tcl).
#
# Environment: CHECK_CORNER, CHECK_DEF, CHECK_SPEF, CHECK_SDC, FLOW_BUILD,
# PLATFORM_DIR as for handoff_timing_block.tcl; PATH_PORT, the port;
# PATH_CHECK, setup or hold; PATH_OUT, the report.

foreach name {CHECK_CORNER CHECK_DEF CHECK_SPEF CHECK_SDC FLOW_BUILD PATH_PORT PATH_CHECK PATH_OUT} {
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

set port [get_ports $::env(PATH_PORT)]
if {[llength $port] != 1} {
  puts "FAIL: no port $::env(PATH_PORT)"
  exit 1
}
if {$::env(PATH_CHECK) eq "setup"} {
  set delay max
} elseif {$::env(PATH_CHECK) eq "hold"} {
  set delay min
} else {
  puts "FAIL: PATH_CHECK is $::env(PATH_CHECK), not setup or hold"
  exit 1
}
# One path for each clock at the other end
sta::redirect_file_begin $::env(PATH_OUT)
foreach clock [all_clocks] {
  if {[get_property $port direction] eq "input"} {
    set ends [list -from $port -to $clock]
  } else {
    set ends [list -from $clock -to $port]
  }
  report_checks {*}$ends -path_delay $delay -group_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew input_pins} -digits 1
}
sta::redirect_file_end
set in [open $::env(PATH_OUT)]
set report [read $in]
close $in
if {![string match "*slack*" $report]} {
  puts "FAIL: no $::env(PATH_CHECK) path through $::env(PATH_PORT)"
  exit 1
}
