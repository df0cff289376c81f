# tld final layout: files for sign-off and timing on extracted wires

set timing_corners {SS FF}
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] stage.tcl]
set_thread_count $::env(FLOW_THREADS)

set stage_dir [file join $build_dir final]
file mkdir $stage_dir

read_db [file join $build_dir route tld_routed.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
source $rc_script

# Final files
# They are written ahead of extraction, which drops the router's patches.
# The netlist leaves out the cells that carry no logic.
write_db [file join $stage_dir tld_final.odb]
write_def [file join $stage_dir tld_final.def]
write_verilog -remove_cells [concat $tap_master $fill_masters] \
  [file join $stage_dir tld_final.v]

check_placement -verbose

# Timing on extracted wires
# The kit has one set of extraction rules, used at both corners.
extract_parasitics -ext_model_file [platform_file . rcx_patterns.rules]
set spef [file join $stage_dir tld_final.spef]
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. Read before extraction,
# they picked a register up to 40 ps off the extracted mean, and the read ID
# match read 27 ps worse than in sign-off. They are read again here.
read_sdc $func_sdc
set report [file join $stage_dir tld_final_timing.rpt]
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner SS -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 5 -digits 1 >> $report
report_clock_latency -corner SS -digits 1 >> $report
report_clock_latency -corner FF -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_summary [file join $stage_dir tld_final_summary.txt] SS {SS FF}
report_design_area
