# Floorplan settings of revision 1.2 at 938 MHz (release 4.0)
#
# Read by flow/floorplan.tcl, flow/pdn.tcl, flow/place.tcl and flow/cts.tcl,
# and by the floorplan check for the frozen outline and utilization. Release
# 3.0's outline, macro rows, pins, grid and placement region, with the clock
# gates of revision 1.2 added at the end.

# Outline
# Release 2.0's: core 210.924 x 162.270 um (34,227 um2), die 215.244 x
# 166.590 um (35,858 um2), within the die goal of 35,946 um2. Release 2.0
# started at 62.5%. The grade's synthesis at high effort gives 7,052.1 um2
# of cells and 14,236.3 um2 of macros, 62.2%, which the floorplan check
# holds to 62.5% within a point.
set core_width 210.924
set core_height 162.270
set margin 2.16
set frozen_utilization 0.625

# Macro arrangement
# As release 1.0: pair channels of 12 um and 10 um, the rows flush east.
# The 9.18 um of height comes out of the channel between the buffer rows
# (16.32 to 14.16 um) and the north strip (19.29 to 12.27 um); the gap
# above the shadow row keeps 9.84 um, which its M4 wires need.
set pin_channel 12.0
set shadow_channel 10.0
set row_channel 14.16
set least_gap 6.48
set north_strip_target 12.27
set macro_halo 1.08

# Pins
# The same groups on the same edges in the same order as release 1.0. The
# south pins end pin_halo west of the shadow row, state_* nearest it, and
# idx_* and state_* share the stretch by their counts (151 and 145).
set pin_halo 5.0
set pin_groups {
  {north {m_axi_*} 0.08 0.80 {M5 M7}}
  {north {scan_*} 0.82 0.96 {M5 M7}}
  {west {tile_cmd_*} 0.62 0.96 {M4 M6}}
  {west {clk rst_n cfg_clk cfg_rst_n cfg_irq} 0.52 0.60 {M4 M6}}
  {west {s_axil_*} 0.06 0.50 {M4 M6}}
  {south {idx_*} 0.02 {0.02 + (($shadow_west - $pin_halo) / $die_width - 0.03) * 151 / 296.0} {M5 M7}}
  {south {state_*} {0.03 + (($shadow_west - $pin_halo) / $die_width - 0.03) * 151 / 296.0}
    {($shadow_west - $pin_halo) / $die_width} {M5 M7}}
}
set pins_under_macros {}

# Power grid
# Width, spacing, pitch and offset from the core's west or south edge of
# each layer's straps (um), in the core and over the macros.
# M7, M8 and M9 and their offsets are release 2.0's. At the grade's power
# the shadow banks dropped 1.41% on VDD and 1.32% on VSS on that grid, most
# of it along M6 and through the banks' M4 bars and M5 straps (run 016). M5
# over the macros at half the pitch doubles the cuts on the bars, and M6 in
# the core at the widest width that the kit allows takes the banks' current
# sideways to the M7 straps. That moved the worst node to clock buffers in
# the pair channels, where cells reach an M5 strap through up to 10 um of
# rail, so the core's M5 straps also go to half the pitch. Each M5 pair
# takes 10 of a pair channel's 250 M5 tracks, which the write bus uses up
# to 192 of.
set core_straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.544 0.096 10.8 0.513}
  M7 {0.544 2.056 10.8 7.82}
  M8 {1.6 1.0 10.8 4.0}
  M9 {1.6 1.0 21.6 7.82}
}
set macro_straps {
  M5 {0.12 0.072 2.16 1.0}
}

# Placement regions: name, instance patterns, box from the core's lower left
# corner (um)
# The read table and the beat line register sit in the north strip around
# the m_axi_rid pins (x 163 to 166 um in the core), where the read ID
# match starts with 533 ps of its cycle left. Placed freely they went to
# the south-west beside the decoder, 240 um of wire from those pins, and
# the match missed by 68 ps on global routes. The box is the strip above
# the upper buffer row (its rows start at 151.1 um) from the third pair's
# west edge to the core's east edge. The unmatched-beat flag stays out,
# since the counter that it feeds lies in the south-west (run 015).
set placement_regions {
  {read_table {u_prefetch.entry_* u_prefetch.beat_line*} {118.0 151.0 205.0 162.27}}
}

# Clock gates
# Revision 1.2's gates become LVT before the trees are built: a pair's gate
# stage takes its clock pin earlier than the registers by the stage's delay,
# which the fetch select path to the gate's enable loses (Tile-list decoder
# plan, Macro clock gating).
set lvt_clock_gates {*u_macro_gate.* *u_bank_gate.* *u_line_gate.*}

# Late groups
# The read ID match runs from m_axi_rid to the read table's order registers,
# whose budget counts from the registers' mean clock arrival. Those
# registers sit on five leaf nets that the tree builder placed up to 40 ps
# apart, and on the first layout those on the early leaves missed by up to
# 3 ps while those clocked 30 ps after the mean met. Their own outputs have
# over 380 ps of slack, so they are clocked 20 ps after the mean, within
# the 30 ps that sign-off allows registers on port paths (run 020).
set late_registers {u_prefetch.entry_order* 20}
