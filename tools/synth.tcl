# gatesyn script for tld, run by tools.mk from the project root

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_dir flow setup.tcl]

set top $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)
set netlist $::env(SYNTH_NETLIST)
set report_dir [file dirname $netlist]
set_thread_count $::env(SYNTH_THREADS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Cells kept out
# DFFHQx4 and the other flops without a scan twin stay out, so that the
# layout can swap every flop for SDFH. Scan flops and clock gates are only
# placed by the layout and the RTL's own wrappers.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Constant, equal and complementary registers stay, since the sign-off
# check of registers against the RTL can't follow them when they go.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {rst_n cfg_rst_n}

read_rtl -top $top -include [file join $project_dir rtl] {*}$rtl_files
link_design $top

# An always-enabled clock gate would be removed without this.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

read_sdc -read_dir /opt/signoff $func_sdc

# Inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $report_dir stages]

report_results > [file join $report_dir synth_results.rpt]
report_cell_usage > [file join $report_dir synth_cells.rpt]
report_checks -path_count 20 > [file join $report_dir synth_timing.rpt]
write_netlist $netlist
