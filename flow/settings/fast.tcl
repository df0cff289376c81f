# Floorplan settings of the 938 MHz grade (release 3.0)
#
# Read by flow/floorplan.tcl and flow/pdn.tcl, and by the floorplan check
# for the frozen outline and utilization. The grade starts from release
# 2.0's outline, macro rows, pins and grid; each value that differs is
# derived in the Tile-list decoder plan, 938 MHz grade.

# Outline
# The largest 1.3 to 1 outline on the row and site grid within the die
# goal of 35,946 um2: core 210.924 x 162.270 um (34,227 um2), die 215.244 x
# 166.590 um (35,858 um2). On the frozen synthesis figures (7,150.1 um2 of
# cells, 14,236.3 um2 of macros) that is 62.5% starting utilization.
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
# Ten M9 pairs fit (21.6 um pitch, 4.2 um from a VDD strap's west edge to
# its VSS strap's east edge). The drop is worst in the shadow banks, so the
# pairs are set by them: at 7.82 um a pair is centred on the abutted banks 5
# and 6, and the others fall on bank 0's west edge, bank 1, bank 4 and bank
# 7, 4.5 um from the east edge. Centred on the core (6.16 um), bank 7 had
# VSS on its west edge only and dropped 1.53% (run 012). M7 takes the same
# offset, so every other M7 pair lies under an M9 pair. M8 keeps release
# 1.0's 4.0 um.
set core_straps {
  M5 {0.12 0.072 10.8 0.3}
  M6 {0.288 0.096 10.8 0.513}
  M7 {0.544 2.056 10.8 7.82}
  M8 {1.6 1.0 10.8 4.0}
  M9 {1.6 1.0 21.6 7.82}
}
set macro_straps {
  M5 {0.12 0.072 4.32 1.0}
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
