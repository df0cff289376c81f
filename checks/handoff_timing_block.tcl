# Port timing of the routed, extracted block at one corner

foreach name {CHECK_CORNER CHECK_DEF CHECK_SPEF CHECK_SDC CHECK_OUT CHECK_THREADS FLOW_BUILD} {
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
set check_dir [file dirname [file normalize [info script]]]
source [file join $check_dir .. flow setup.tcl]
source [file join $check_dir handoff_timing_ports.tcl]
set_thread_count $::env(CHECK_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
read_spef -corner $::env(CHECK_CORNER) $::env(CHECK_SPEF)

# Constraints
# The SDC counts port delays from the registers' mean clock arrival (a
# -reference_pin) once the tree is built. The model has no registers to
# refer to, so both sessions read the SDC as before the tree and count
# port delays from the clock ports, then propagate the clocks.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CHECK_OUT) w]

# Clock ports
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "clock\t[get_name $clock]\t[get_full_name $source]"
  }
}

# Port buffers
# A port whose net reaches exactly one buffer passes through that buffer.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} continue
  set iterms [$net getITerms]
  set buffer "-"
  set master "-"
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    set lib_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {$lib_cell ne "" && [get_property $lib_cell is_buffer]} {
      set buffer [$inst getName]
      set master [[$inst getMaster] getName]
    }
  }
  puts $out "port\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t$buffer\t$master"
}

write_port_slacks $out
close $out
