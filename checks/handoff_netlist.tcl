# One timing session of checks/handoff_netlist.py, which reads its log

proc stage {name} {
  puts "handoff_netlist: stage $name"
}

stage libraries
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

stage netlist
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
set cells [get_cells *]
set unmapped 0
foreach cell $cells {
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    if {$unmapped < 20} {
      puts "handoff_netlist: no_liberty [get_full_name $cell] [get_property $cell ref_name]"
    }
    incr unmapped
  }
}
puts "handoff_netlist: instances [llength $cells] no_liberty $unmapped"

# Parasitics
# Every driver without parasitics is listed with its net's loads, so the
# caller can tell a dropped net from an output that drives nothing.
if {[info exists ::env(CHECK_SPEF)]} {
  stage spef
  read_spef $::env(CHECK_SPEF)
  stage annotation
  with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
  }
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      puts "handoff_netlist: [string map {{ } _} $kind] $count"
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      set cell [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
    } else {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        puts "handoff_netlist: unknown_driver $name"
        continue
      }
      set net [get_nets -quiet -of_objects $port]
      set cell port
    }
    # An output on no net (a spare cell's) reads as NULL here.
    if {[llength $net] != 1 || $net eq "NULL"} {
      puts "handoff_netlist: driver $name - $cell 0 0"
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set ports [llength [get_ports -quiet -of_objects $net]]
    puts "handoff_netlist: driver $name [get_full_name $net] $cell $loads $ports"
  }
}

if {[info exists ::env(CHECK_SDC)]} {
  stage sdc
  read_sdc $::env(CHECK_SDC)
  stage clocks
  puts "handoff_netlist: clocks [llength [all_clocks]]"
}

stage end
