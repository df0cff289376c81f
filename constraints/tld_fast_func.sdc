# tld functional mode of the 938 MHz grade (ps, fF)
#
# Release 1.0's functional constraints with the grade's clocks. Each port
# budget keeps release 1.0's share of its clock's period, rounded up to a
# whole picosecond so that it is never below the share.

set clk_period 1066
set cfg_clk_period 2132
proc port_budget {share period} {
  return [expr {int(ceil($share * $period))}]
}

# Clocks
# cfg_clk is divided from clk outside the block with rising edges aligned,
# so both start at 0 and every path between them is timed.
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name cfg_clk -period $cfg_clk_period -waveform [list 0 [expr {$cfg_clk_period / 2.0}]] \
  [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% both ways
# in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# Scan enable
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Functional mode holds scan_en low, so that the scan flops take D and
  # the clock gates follow their own enables. Shift is timed by
  # tld_shift.sdc. A layout step may leave it free (scan_enable_free 1)
  # to repair the shift paths' hold too.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set clock_ports [get_ports {clk cfg_clk}]
set data_inputs [get_ports {
  rst_n cfg_rst_n
  m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast
  tile_cmd_valid tile_cmd_addr[*] tile_cmd_tile[*]
  s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
  idx_ready state_ready
  scan_en scan_in[*]
}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

set north_outputs [get_ports {
  m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*]
  m_axi_arburst[*] m_axi_rready scan_out[*]
}]
set other_outputs [get_ports {
  tile_cmd_ready cfg_irq
  s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
  idx_valid idx_data[*] idx_count[*] idx_tile[*] idx_last idx_error
  state_valid state_addr[*] state_mask[*] state_data[*]
}]
set_load 10 $north_outputs
set_load 4 $other_outputs

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Fabric read port, north: 50% of clk (533 ps)
set fabric_budget [port_budget 0.50 $clk_period]
set fabric_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set fabric_outputs [get_ports {
  m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready
}]
set_input_delay {*}$clk_edge -max $fabric_budget $fabric_inputs
set_input_delay {*}$clk_edge -min 0 $fabric_inputs
set_output_delay {*}$clk_edge -max $fabric_budget $fabric_outputs
set_output_delay {*}$clk_edge -min 0 $fabric_outputs

# Tile commands, west: 40% of clk (427 ps)
set command_budget [port_budget 0.40 $clk_period]
set command_inputs [get_ports {tile_cmd_valid tile_cmd_addr[*] tile_cmd_tile[*]}]
set_input_delay {*}$clk_edge -max $command_budget $command_inputs
set_input_delay {*}$clk_edge -min 0 $command_inputs
set_output_delay {*}$clk_edge -max $command_budget [get_ports tile_cmd_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports tile_cmd_ready]

# Index and state links, south: 36% of clk (384 ps)
set link_budget [port_budget 0.36 $clk_period]
set link_outputs [get_ports {
  idx_valid idx_data[*] idx_count[*] idx_tile[*] idx_last idx_error
  state_valid state_addr[*] state_mask[*] state_data[*]
}]
set_input_delay {*}$clk_edge -max $link_budget [get_ports {idx_ready state_ready}]
set_input_delay {*}$clk_edge -min 0 [get_ports {idx_ready state_ready}]
set_output_delay {*}$clk_edge -max $link_budget $link_outputs
set_output_delay {*}$clk_edge -min 0 $link_outputs

# Reset and scan on clk: 50% of clk (533 ps)
set control_budget [port_budget 0.50 $clk_period]
# Scan chain 15 holds the cfg_clk flops, the other chains those of clk.
set clk_control_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
  scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14]}]
set_input_delay {*}$clk_edge -max $control_budget $clk_control_inputs
set_input_delay {*}$clk_edge -min 0 $clk_control_inputs
set_output_delay {*}$clk_edge -max $control_budget $clk_scan_outputs
set_output_delay {*}$clk_edge -min 0 $clk_scan_outputs

# Configuration port, its reset and interrupt on cfg_clk, west: 44% of
# cfg_clk (939 ps)
set config_budget [port_budget 0.44 $cfg_clk_period]
set config_inputs [get_ports {
  cfg_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready
}]
set config_outputs [get_ports {
  cfg_irq s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]
}]
set_input_delay {*}$cfg_edge -max $config_budget $config_inputs
set_input_delay {*}$cfg_edge -min 0 $config_inputs
set_output_delay {*}$cfg_edge -max $config_budget $config_outputs
set_output_delay {*}$cfg_edge -min 0 $config_outputs

# Scan chain 15 on cfg_clk: 50% of cfg_clk (1,066 ps)
set chain15_budget [port_budget 0.50 $cfg_clk_period]
set_input_delay {*}$cfg_edge -max $chain15_budget [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_edge -max $chain15_budget [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_edge -min 0 [get_ports {scan_out[15]}]
