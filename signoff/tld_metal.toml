# Sign-off configuration of revision 1.3, release 4.2: release 4.1's routed
# layout changed in the metal and via layers alone, with its spare cells
include = "signoff/tld_spare.limits.toml"
# Revision 1.2's design file with revision 1.3's source and bench
# (eco/metal_design_json.py)
design = "build/metal/design.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

# The netlist for equiv is revision 1.3 synthesized afresh with release
# 4.1's settings; the layout is the change stage's.
[files]
synth = "build/metal/flow/synth/tld_synth.v"
def = "build/metal/flow/final/tld_final.def"
gds = "build/metal/flow/final/tld_final.gds"

# Only the masks of M1 to M4 and V1 to V3 are made again. Release 4.1's
# final DEF is the start, as released (runs/released.sha256).
[frozen]
start = "build/spare/flow/final/tld_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose pins the change moves, as the change record lists them:
# three register inputs, four new nets, three taps and two tie nets
[[goal]]
figure = "nets_rerouted"
max = 12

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
model = ["build/metal/src/tb/models/fakeram7_256x34.sv"]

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


# Faults of the project's own checks of the change: each damages a built
# file in the copy and runs the check, which must fail with the line given.
[[fault]]
name = "metal_upper_via"
build = "python3 tests/faults/metal_upper_via.py build/metal/flow/final/tld_final.def build/metal/flow/eco/tld_metal_change.txt build/metal/flow/final/tld_final.def"
command = "make metal-check-layers"
says = "metal_layers: FAIL net"
needs = ["build/spare/flow/final/tld_final.def", "build/metal/flow/final/tld_final.def", "build/metal/flow/eco/tld_metal_change.txt"]

[[fault]]
name = "metal_spare_taken_driving"
build = "python3 tests/faults/metal_spare_taken_driving.py build/metal/flow/final/tld_final.def build/metal/flow/final/tld_final.v"
command = "make metal-spare-check"
says = "spare_cells: FAIL taken"
needs = ["build/spare/flow/place/tld_spares.def", "build/metal/flow/final/tld_final.def", "build/metal/flow/final/tld_final.v",
  "build/metal/flow/eco/tld_metal_change.txt", "build/spare/flow/platform/lef/*.lef"]

[[fault]]
name = "metal_outline_grown"
build = "python3 tests/faults/outline_grown.py build/metal/flow/final/tld_final.def"
command = "make metal-floorplan-check"
says = "floorplan: FAIL die is"
needs = ["build/metal/flow/final/tld_final.def", "build/spare/flow/floorplan/tld_floorplan.settings"]

[[fault]]
name = "metal_scan_chain_cut"
build = "python3 tests/faults/scan_chain_cut.py build/metal/flow/final/tld_final.v"
command = "make metal-check-scan"
says = "scan_shift: FAIL chain"
needs = ["build/metal/flow/final/tld_final.v"]

[[fault]]
name = "metal_clock_tree_late"
build = "python3 tests/faults/clock_tree_late.py build/metal/flow/final/tld_final_summary.txt"
command = "make metal-check-clock-tree"
says = "clock_tree: FAIL cfg_clk mean arrival"

# Faults of the hand-off view checks on the level's own views
[[fault]]
name = "metal_moved_lef_pin"
build = "python3 tests/faults/handoff_lef_moved_pin.py build/metal/handoff/tld.lef"
command = "make metal-handoff-check-lef"
says = "in the DEF (moved by"
needs = ["build/metal/handoff/tld.lef", "build/metal/handoff/tld.def"]

[[fault]]
name = "metal_dropped_spef_net"
build = "python3 tests/faults/handoff_netlist_dropped_net.py build/metal/handoff/tld.spef"
command = "make metal-handoff-check-netlist"
says = "has no parasitics"
needs = ["build/metal/handoff/tld.v", "build/metal/handoff/tld.spef", "build/metal/flow/views/tld_SS.spef",
  "build/metal/flow/views/tld_FF.spef", "build/metal/flow/views/tld_TT.spef", "build/metal/flow/platform/lib/*_SS_*"]

[[fault]]
name = "metal_stale_pin_table"
build = "python3 tests/faults/pin_moved_def_pin.py build/metal/handoff/tld.def"
command = "make metal-pin-table-check"
says = "differs from a fresh run"
needs = ["build/metal/handoff/tld.def"]

[[fault]]
name = "metal_drop_share_vss"
build = "python3 tests/faults/drop_share_vss.py build/signoff/drop_metal/report.json"
command = "make metal-drop-share"
says = "drop_share: FAIL VSS drop"
needs = ["build/signoff/drop_metal/report.json"]
