# Sign-off configuration of revision 1.4 at 938 MHz with spare cells,
# release 4.3: release 4.1's clocks, constraints, outline, pins, grid and
# spare groups, laid out afresh with revision 1.4's source
include = "signoff/tld_spare.limits.toml"
# Revision 1.3's design file with revision 1.4's source and bench
# (repair/design_json.py)
design = "build/repair/design.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

# The layout judged: the level's build folder, or another layout timed and
# powered as the level (-D layout=FOLDER) for a study
[vars]
layout = "build/repair/flow"

[files]
synth = "$layout/synth/tld_synth.v"
def = "$layout/final/tld_final.def"
gds = "$layout/final/tld_final.gds"

# The block's share of the static drop, from release 1.0's integration
# notes: 1.22% on VDD and 1.14% on VSS. The figure is the worse rail, so this
# goal holds it to the VDD share; the project's drop-share check holds each
# rail to its own share from the run's drop report.
[[goal]]
figure = "ir_drop_pct"
max = 1.22

[[mode]]
name = "func"
sdc = ["constraints/tld_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tld_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"
model = ["build/eco/src/tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen*", "m_axi_arsize*", "m_axi_arburst*"]
reason = "every read is a 64-byte WRAP burst of four 16-byte beats"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]"]
reason = "a burst starts on a 16-byte beat, so the byte address bits are 0"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every configuration access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, and an access always takes the whole word"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register has a bit above bit 8"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb*", "m_axi_rlast"]
reason = "every write writes a whole register, and every read is four beats counted by the read table"

# Faults of the project's own checks: each damages a built file in the
# copy and runs the check, which must fail with the line given.
[[fault]]
name = "outline_grown"
build = "python3 tests/faults/outline_grown.py build/repair/flow/final/tld_final.def"
command = "make repair-floorplan-check"
says = "floorplan: FAIL die is"
needs = ["build/repair/flow/final/tld_final.def", "build/repair/flow/floorplan/tld_floorplan.settings"]

[[fault]]
name = "pin_under_macro"
build = "python3 tests/faults/pin_under_macro.py build/repair/flow/final/tld_final.def"
command = "make repair-floorplan-check"
says = "floorplan: FAIL pin state_valid lies under macro"
needs = ["build/repair/flow/final/tld_final.def", "build/repair/flow/floorplan/tld_floorplan.settings"]

[[fault]]
name = "slvt_swapped"
build = "python3 tests/faults/slvt_swapped.py build/repair/flow/final/tld_final.def"
command = "make repair-check-slvt"
says = "slvt_share: FAIL"
needs = ["build/repair/flow/final/tld_final.def"]

[[fault]]
name = "withdrawn_macro_placed"
build = "python3 tests/faults/withdrawn_macro_placed.py build/repair/flow/final/tld_final.def"
command = "make repair-check-withdrawn"
says = "names fakeram_256x128"
needs = ["build/repair/flow/synth/tld_synth.v", "build/repair/flow/place/tld_placed.def", "build/repair/flow/final/tld_final.v",
  "build/repair/flow/final/tld_final.def", "build/repair/flow/final/tld_final.gds"]

[[fault]]
name = "clock_tree_late"
build = "python3 tests/faults/clock_tree_late.py build/repair/flow/final/tld_final_summary.txt"
command = "make repair-check-clock-tree"
says = "clock_tree: FAIL cfg_clk mean arrival"

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py build/repair/flow/final/tld_final.v"
command = "make repair-check-scan"
says = "scan_shift: FAIL chain"
needs = ["build/repair/flow/final/tld_final.v"]

[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py build/repair/flow/final/tld_final.def"
command = "make repair-spare-check-final"
says = "spare_cells: FAIL moved"
needs = ["build/repair/flow/place/tld_spares.def", "build/repair/flow/final/tld_final.def", "build/repair/flow/final/tld_final.v",
  "build/repair/flow/platform/lef/*.lef"]

[[fault]]
name = "clock_gate_test_enable"
build = "python3 tests/faults/clock_gate_test_enable.py build/repair/flow/final/tld_final.v"
command = "make repair-check-clock-gates"
says = "test enable tied to 1'b0, not scan_en"
needs = ["build/repair/flow/synth/tld_synth.v", "build/repair/flow/place/tld_placed.v", "build/repair/flow/final/tld_final.v"]

# Faults of the hand-off view checks
[[fault]]
name = "moved_lef_pin"
build = "python3 tests/faults/handoff_lef_moved_pin.py build/repair/handoff/tld.lef"
command = "make repair-handoff-check-lef"
says = "in the DEF (moved by"
needs = ["build/repair/handoff/tld.lef", "build/repair/handoff/tld.def"]

[[fault]]
name = "lef_pin_layer"
build = "python3 tests/faults/handoff_lef_pin_layer.py build/repair/handoff/tld.lef"
command = "make repair-handoff-check-lef"
says = "in the LEF, on M"
needs = ["build/repair/handoff/tld.lef", "build/repair/handoff/tld.def"]

[[fault]]
name = "dropped_obs_layer"
build = "python3 tests/faults/handoff_lef_dropped_obs.py build/repair/handoff/tld.lef"
command = "make repair-handoff-check-lef"
says = "FAIL: OBS has no M5"
needs = ["build/repair/handoff/tld.lef", "build/repair/handoff/tld.def"]

[[fault]]
name = "dropped_spef_net"
build = "python3 tests/faults/handoff_netlist_dropped_net.py build/repair/handoff/tld.spef"
command = "make repair-handoff-check-netlist"
says = "has no parasitics"
needs = ["build/repair/handoff/tld.v", "build/repair/handoff/tld.spef", "build/repair/flow/views/tld_SS.spef",
  "build/repair/flow/views/tld_FF.spef", "build/repair/flow/views/tld_TT.spef", "build/repair/flow/platform/lib/*_SS_*"]

[[fault]]
name = "physical_cell_in_netlist"
build = "python3 tests/faults/handoff_netlist_physical_cell.py build/repair/handoff/tld.v"
command = "make repair-handoff-check-netlist"
says = "FAIL: physical cell FILLER_fault_0"
needs = ["build/repair/handoff/tld.v", "build/repair/handoff/tld.spef", "build/repair/flow/views/tld_SS.spef",
  "build/repair/flow/views/tld_FF.spef", "build/repair/flow/views/tld_TT.spef", "build/repair/flow/platform/lib/*_SS_*"]

[[fault]]
name = "sdc_unknown_port"
build = "python3 tests/faults/handoff_netlist_sdc_port.py build/repair/handoff/tld_func.sdc"
command = "make repair-handoff-check-netlist"
says = "port 'tile_cmd_color' not found"
needs = ["build/repair/handoff/tld.v", "build/repair/handoff/tld.spef", "build/repair/flow/views/tld_SS.spef",
  "build/repair/flow/views/tld_FF.spef", "build/repair/flow/views/tld_TT.spef", "build/repair/flow/platform/lib/*_SS_*"]

[[fault]]
name = "stale_pin_table"
build = "python3 tests/faults/pin_moved_def_pin.py build/repair/handoff/tld.def"
command = "make repair-pin-table-check"
says = "differs from a fresh run"
needs = ["build/repair/handoff/tld.def"]

[[fault]]
name = "handoff_timing_dropped_arc"
build = "python3 tests/faults/handoff_timing_drop_arc.py build/repair/handoff/tld_SS.lib"
command = "make repair-handoff-check-timing HANDOFF_TIMING_CORNERS=SS"
says = "FAIL: SS: input m_axi_rdata[5] has no setup arc to clk"
needs = ["build/repair/handoff/tld_SS.lib", "build/repair/handoff/tld.lef", "build/repair/handoff/tld.def", "build/repair/handoff/tld.v",
  "build/repair/flow/views/tld_SS.spef", "build/repair/flow/views/tld_func_model.sdc"]

[[fault]]
name = "handoff_timing_moved_value"
build = "python3 tests/faults/handoff_timing_move_value.py build/repair/handoff/tld_SS.lib"
command = "make repair-handoff-check-timing HANDOFF_TIMING_CORNERS=SS"
says = "FAIL: SS: output s_axil_rdata[3] setup cfg_clk: model"
needs = ["build/repair/handoff/tld_SS.lib", "build/repair/handoff/tld.lef", "build/repair/handoff/tld.def", "build/repair/handoff/tld.v",
  "build/repair/flow/views/tld_SS.spef", "build/repair/flow/views/tld_func_model.sdc"]

# The block has paths from cfg_rst_n straight to the configuration port's
# ready signals, which the model must carry as arcs of their own.
[[fault]]
name = "handoff_timing_dropped_through_arc"
build = "python3 tests/faults/handoff_timing_drop_through.py build/repair/handoff/tld_SS.lib"
command = "make repair-handoff-check-timing HANDOFF_TIMING_CORNERS=SS"
says = "FAIL: SS: input cfg_rst_n setup cfg_clk: model"
needs = ["build/repair/handoff/tld_SS.lib", "build/repair/handoff/tld.lef", "build/repair/handoff/tld.def", "build/repair/handoff/tld.v",
  "build/repair/flow/views/tld_SS.spef", "build/repair/flow/views/tld_func_model.sdc"]

[[fault]]
name = "integration_dropped_lef_pin"
build = "python3 tests/faults/integration_drop_lef_pin.py build/repair/handoff/tld.lef"
command = "make repair-handoff-check-integration"
says = "FAIL: SS: port m_axi_rdata[5] of the model is not in the abstract"
needs = ["build/repair/handoff/tld.lef", "build/repair/handoff/tld_SS.lib", "build/repair/handoff/tld_FF.lib"]

[[fault]]
name = "drop_share_vss"
build = "python3 tests/faults/drop_share_vss.py build/signoff/drop_repair/report.json"
command = "make repair-drop-share"
says = "drop_share: FAIL VSS drop"
needs = ["build/signoff/drop_repair/report.json"]
