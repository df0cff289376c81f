# Sign-off configuration of revision 1.1: release 1.0 with the output stall
# counter, added by a functional ECO on release 1.0's routed database

# The [frozen] table names the ECO's removed cells and is generated from
# its change record (make eco-frozen).
include = ["signoff/tld.limits.toml", "signoff/tld_eco_frozen.toml"]
design = "build/eco/src/design.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/eco/flow/synth/tld_synth.v"
def = "build/eco/flow/final/tld_final.def"
gds = "build/eco/flow/final/tld_final.gds"

# Targets of the ECO, derived in its run record
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 380

[[goal]]
figure = "nets_rerouted"
max = 1000

[[mode]]
name = "func"
sdc = ["constraints/tld_func.sdc"]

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


# Faults of the project's own checks of the ECO: each damages a built or
# generated file in the copy and runs the check, which must fail with the
# line given.
[[fault]]
name = "frozen_table_stale"
build = "python3 tests/faults/eco_frozen_stale.py signoff/tld_eco_frozen.toml"
command = "make eco-frozen-check"
says = "eco-frozen-check: FAIL"
needs = ["build/eco/flow/eco/tld_eco_change.txt", "build/eco/flow/eco/tld_patch.tcl"]

[[fault]]
name = "stall_chain_cut"
build = "python3 tests/faults/eco_stall_chain_cut.py build/eco/flow/final/tld_final.v"
command = "make eco-check-scan"
says = "scan_shift: FAIL chain"
needs = ["build/eco/flow/final/tld_final.v"]

[[fault]]
name = "eco_outline_grown"
build = "python3 tests/faults/outline_grown.py build/eco/flow/final/tld_final.def"
command = "make eco-floorplan-check"
says = "floorplan: FAIL die is"
needs = ["build/eco/flow/final/tld_final.def", "build/flow/floorplan/tld_floorplan.settings"]
