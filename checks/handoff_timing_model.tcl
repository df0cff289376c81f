# Port timing of the block's Liberty model in a one-cell wrapper, at one corner

foreach name {CHECK_LIB CHECK_WRAPPER CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
  if {$name ne "CHECK_OUT" && ![file isfile $::env($name)]} {
    puts "FAIL: $::env($name) is missing"
    exit 1
  }
}
source [file join [file dirname [file normalize [info script]]] handoff_timing_ports.tcl]

read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design tld_wrapper

# Constraints, read as in the block session
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CHECK_OUT) w]
write_port_slacks $out
close $out
