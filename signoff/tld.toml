# Sign-off configuration of the tile-list decoder
include = "signoff/tld.limits.toml"
design = "design.json"

# cfg_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/tld_synth.v"
def = "build/flow/final/tld_final.def"
gds = "build/flow/final/tld_final.gds"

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
names = ["s_axil_bresp*", "s_axil_rresp*"]
reason = "every configuration access is answered OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_wstrb*", "m_axi_rlast"]
reason = "every write writes a whole register, and every read is four beats counted by the read table"
