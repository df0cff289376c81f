# tld scan shift mode (ps, fF)

# Clocks
# Both clocks shift at 10 ns from the same origin, as in functional mode.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name cfg_clk -period 10000 -waveform {0 5000} [get_ports cfg_clk]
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
# scan_en is left free in this mode, so that its own tree to every scan
# flop's SE pin and to the clock gates' test enables is timed against its
# 4.0 ns budget at 10 ns, together with the chains (SI) and the functional
# paths (D). Functional mode holds it low, so no mode holds it high.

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

# Ports on clk
# Scan chain 15 holds the cfg_clk flops, the other chains those of clk.
set clk_inputs [get_ports {
  rst_n m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast
  tile_cmd_valid tile_cmd_addr[*] tile_cmd_tile[*] idx_ready state_ready scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
set clk_outputs [get_ports {
  m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready
  tile_cmd_ready
  idx_valid idx_data[*] idx_count[*] idx_tile[*] idx_last idx_error
  state_valid state_addr[*] state_mask[*] state_data[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]
}]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# Ports on cfg_clk
set cfg_inputs [get_ports {
  cfg_rst_n s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready scan_in[15]
}]
set cfg_outputs [get_ports {
  cfg_irq s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*] s_axil_arready
  s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*] scan_out[15]
}]
set_input_delay {*}$cfg_edge -max 4000 $cfg_inputs
set_input_delay {*}$cfg_edge -min 0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 4000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0 $cfg_outputs
