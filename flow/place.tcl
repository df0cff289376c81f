# tld placement: first global placement, scan chains, timing-driven
# placement, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir [file join $build_dir place]
file mkdir $stage_dir
proc save_stage {name} {
  global stage_dir
  write_db [file join $stage_dir tld_$name.odb]
  write_def [file join $stage_dir tld_$name.def]
}

read_db [file join $build_dir floorplan tld_floorplan.odb]
read_sdc $func_sdc
source $rc_script

# Placement regions
# A build's settings may keep the registers of a path that starts at far
# pins inside a box near them (an inclusive region: other cells may share
# it). Boxes are in um from the core's lower left corner. Settings without
# placement_regions have none.
set placement_regions {}
set spare_groups {}
source $settings_file
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach region $placement_regions {
  lassign $region name patterns box
  set db_region [odb::dbRegion_create $block $name]
  $db_region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $db_region [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
  set group [odb::dbGroup_create $db_region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "placement region $name holds no instance"
  }
  puts "place: region $name holds $members instances"
}

# Resizer choices
# Scan flops and clock gates are only placed by scan insertion and the
# RTL, and the smallest drives crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M2-M7

# First global placement
# Wire length alone, to give the chains their order.
set density 0.60
global_placement -density $density
save_stage global

# Spare cells
# A build's settings may list spare groups, which are placed once the first
# placement shows where each unit's registers gather.
if {[llength $spare_groups] > 0} {
  source [file join [file dirname [info script]] spares.tcl]
  place_spare_groups
  save_stage spares
}

# Scan chains
stitch_scan_chains
buffer_scan_enable
global_connect
save_stage scan

# Timing-driven placement
global_placement -timing_driven -incremental -density $density
save_stage timing

# Repair
estimate_parasitics -placement
buffer_ports
repair_design
save_stage repaired

# Setup repair
# Setup is repaired here, ahead of the clock tree, because timing-driven
# placement alone left paths between units (decoder to shadow bank
# addresses, R channel to the read table) up to 300 ps short.
repair_timing -setup
save_stage timed

# Legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage placed
write_verilog [file join $stage_dir tld_placed.v]

# Timing at SS
estimate_parasitics -placement
set report [file join $stage_dir tld_placed_timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary [open [file join $stage_dir tld_placed_summary.txt] w]
foreach clock {clk cfg_clk} {
  with_output_to_variable text {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
      -path_group $clock
  }
  set worst ""
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> slack]} {
      if {$worst eq ""} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
  }
  set line [format "%s_wns_ps %s\n%s_tns_ps %.1f" $clock $worst $clock $total]
  puts $line
  puts $summary $line
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
report_design_area

# Constraint coverage
# Every endpoint must be timed: an unclocked register or an input or
# output without a delay stops the flow here.
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set setup_file [open [file join $stage_dir tld_placed_check_setup.rpt] w]
puts $setup_file $setup_report
close $setup_file
if {[regexp {[A-Za-z]} $setup_report]} {
  puts $setup_report
  error "check_setup reports unconstrained or unclocked endpoints"
}
