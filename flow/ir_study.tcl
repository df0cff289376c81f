# Static drop study for diagnosis: the worst drop with the grid as drawn,
# or with one group of layers nearly lossless (STUDY_CASE)
#
# The net is fed over its M9 straps with the sheet and via resistances of
# the sign-off drop analysis. No Liberty is read, since a loaded library
# changes how the solver spreads an instance's current, and the powers
# come from a list (flow/ir_powers.py).

set_thread_count $::env(FLOW_THREADS)
set net_name $::env(STUDY_NET)
set out_dir $::env(STUDY_OUT)
file mkdir $out_dir

if {[file extension $::env(STUDY_LAYOUT)] eq ".odb"} {
  read_db $::env(STUDY_LAYOUT)
} else {
  set lef_dir [file join $::env(FLOW_BUILD) platform lef]
  read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
  foreach lef [glob [file join $lef_dir asap7sc7p5t_28_*.lef] [file join $lef_dir fake*.lef]] {
    read_lef $lef
  }
  read_def $::env(STUDY_LAYOUT)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet resistance (ohm a square) and via resistance (ohm a cut)
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set groups {
  rails     {M1 V1 M2}
  stack     {V2 M3 V3 M4 V4}
  m5        {M5 V5}
  m6        {M6 V6}
  m7        {M7 V7}
  m8        {M8 V8}
}
set case $::env(STUDY_CASE)
dict for {layer value} $ohms {
  if {$case ne "drawn" && $layer in [dict get $groups $case]} {
    set value [expr {$value * 0.001}]
  }
  [$tech findLayer $layer] setResistance $value
}

# Instance powers
# Names in the list carry no escapes, as a report prints them.
set powers [dict create]
set power_file [open $::env(STUDY_POWER)]
while {[gets $power_file line] >= 0} {
  dict set powers [lindex $line 0] [lindex $line 1]
}
close $power_file
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
  }
}

foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# Sources on the M9 straps
# The block's own pins become plain wires, and the M9 straps become the pin.
set net [$block findNet $net_name]
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach strap $straps {
  odb::dbBox_create $pin [$tech findLayer M9] {*}$strap
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file [file join $out_dir $net_name.$case.voltage.csv]
