# tld routing: global routes and their repair, fill, detailed routes

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir [file join $build_dir route]
file mkdir $stage_dir

read_db [file join $build_dir cts tld_cts.odb]
read_tree_constraints
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# Layers
# ASAP7's M1 holds the cells' pins and rails and takes no signal routes,
# so signals use M2 to M7 and clocks M4 to M7. M8 and M9 are the grid's.
set_routing_layers -signal M2-M7 -clock M4-M7

# Global routes
# global_route stops with an error where overflow remains, so the stage
# never goes on to detailed routing with overflow.
set congestion_report [file join $stage_dir tld_congestion.rpt]
global_route -congestion_report_file $congestion_report -verbose
save_stage global

estimate_parasitics -global_routing

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, here before any wire was
# estimated. A build's settings may have them read again on the global
# routes (constraints_on_routes), so that repair does not chase port paths
# against a register far from the mean.
set constraints_on_routes 0
set placement_blockages {}
source $settings_file
if {$constraints_on_routes} {
  read_tree_constraints
  estimate_parasitics -global_routing
}
set report [file join $stage_dir tld_global_timing.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $report
write_summary [file join $stage_dir tld_global_summary.txt] SS {SS FF}

# Placement blockages
# A build's settings may keep every cell out of a small box, in um from the
# core's lower left corner. The boxes are made only here, so that placement
# and clock trees stay as they were and the legalisation below moves the
# few cells in them. Settings without placement_blockages have none.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach blockage $placement_blockages {
  lassign $blockage name box
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {[$core xMin] + round($x0 * $dbu)}] [expr {[$core yMin] + round($y0 * $dbu)}] \
    [expr {[$core xMin] + round($x1 * $dbu)}] [expr {[$core yMin] + round($y1 * $dbu)}]
  puts "route: blockage $name over $box"
}

# Repair on global routes
# The routed estimates differ from the placement's, so setup and hold are
# repaired again at both corners, and the touched nets routed anew.
global_route -start_incremental
keep_port_buffers
repair_design
repair_setup_with_margins
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
global_connect
save_stage repaired

estimate_parasitics -global_routing
set report [file join $stage_dir tld_repaired_timing.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set summary_file [file join $stage_dir tld_repaired_summary.txt]
write_summary $summary_file SS {SS FF}

# Detailed routing starts only with timing near met: no setup miss over
# 2% of the clk period at SS, and no hold miss.
set figures [read [set summary [open $summary_file]]]
close $summary
set setup_floor [expr {-0.02 * [get_property [get_clocks clk] period]}]
if {[dict get $figures setup_wns_ps_SS] < $setup_floor || [dict get $figures hold_wns_ps_SS] < 0
    || [dict get $figures hold_wns_ps_FF] < 0} {
  error "timing on global routes is too far from met for detailed routing, see $summary_file"
}

# Antennas on global routes
set antenna_count [check_antennas -report_file [file join $stage_dir tld_global_antennas.rpt]]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# Fill
# Every row is filled before detailed routing: the decap cells hold M1
# shapes that wires routed beforehand could run into.
filler_placement $fill_masters
check_placement -verbose
global_connect
save_stage filled

# Detailed routes
# The router writes its report on every run, empty when clean, so a
# missing report stops the stage rather than read as no violations.
set drc_report [file join $stage_dir tld_route_drc.rpt]
proc route_and_count {report} {
  file delete $report
  detailed_route -output_drc $report -verbose 1
  if {![file exists $report]} {
    error "the router wrote no report ($report)"
  }
  set drc_file [open $report]
  set count [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file
  return $count
}
set violations [route_and_count $drc_report]
set antenna_count [check_antennas -report_file [file join $stage_dir tld_route_antennas.rpt]]
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  set violations [route_and_count $drc_report]
  set antenna_count [check_antennas -report_file [file join $stage_dir tld_route_antennas.rpt]]
}
global_connect
save_stage routed

set summary [open [file join $stage_dir tld_route_checks.txt] w]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antenna_count"
close $summary
puts "route: $violations router violations, $antenna_count antenna violations"
