# Floorplan settings of release 1.0 (and so of revision 1.1, whose ECO
# keeps release 1.0's layout)
#
# Read by flow/floorplan.tcl and flow/pdn.tcl, and by the floorplan check
# for the frozen outline and utilization. Values as frozen at RTL freeze;
# derivation in the Tile-list decoder plan, First floorplan.

# Outline
# The frozen netlist's cells (7,150.1 um2) and macros (14,236.3 um2) at
# 56%, 1.3 wide to 1 tall, give this core; the die adds the margin on each
# side (227.232 x 175.770 um, 39,941 um2). Corners sit on a 2.16 um step,
# the least common step of rows (0.27) and M4 tracks (0.048).
set core_width 222.912
set core_height 171.450
set margin 2.16
set frozen_utilization 0.56

# Macro arrangement
# Pair channels (between the two macros of a pair, pins facing), the
# channel between the buffer rows, and the least gap above the shadow row.
# The gap above the shadow row is what is left after a north strip of
# north_strip_target, but at least least_gap.
set pin_channel 12.0
set shadow_channel 10.0
set row_channel 16.0
set least_gap 6.48
set north_strip_target 20.0
set macro_halo 1.08

# Pins
# Each group: edge, port patterns, start and end as fractions of the edge
# (from its south or west end), and the two layers that alternate. A
# start or end may be an expression of die_width, die_height and
# shadow_west (the shadow row's west edge), evaluated after the macros are
# placed.
set pin_groups {
  {north {m_axi_*} 0.08 0.80 {M5 M7}}
  {north {scan_*} 0.82 0.96 {M5 M7}}
  {west {tile_cmd_*} 0.62 0.96 {M4 M6}}
  {west {clk rst_n cfg_clk cfg_rst_n cfg_irq} 0.52 0.60 {M4 M6}}
  {west {s_axil_*} 0.06 0.50 {M4 M6}}
  {south {idx_*} 0.02 0.25 {M5 M7}}
  {south {state_*} 0.26 0.50 {M5 M7}}
}
# Release 1.0 was released with its five easternmost state_* pins within
# the x span of shadow bank 0 (x 111.95 to 113.44 um, 2.16 um below the
# bank). It stays as released; the floorplan check allows these five by
# name, and no others.
set pins_under_macros {state_mask[1] state_mask[2] state_mask[3] state_ready state_valid}
# Least distance along the edge from a pin to a macro's span (the check's
# pin halo); 0 for release 1.0, which has no such rule.
set pin_halo 0.0

# Power grid
# Width, spacing, pitch and offset from the core's west or south edge of
# each layer's straps (um), in the core and over the macros.
# M7 straps (vertical) every 10.8 um, M8 (horizontal) every 10.8 um, M9
# (vertical) every 21.6 um: M9 at 2.0 um gives eleven pairs that reach both
# edges of the 222.9 um core, and M7 at the same offset puts every other
# M7 pair under an M9 pair.
set core_straps {
  M5 {0.12 0.072 10.8 0.3}
  M6 {0.288 0.096 10.8 0.513}
  M7 {0.544 2.056 10.8 2.0}
  M8 {1.6 1.0 10.8 4.0}
  M9 {1.6 1.0 21.6 2.0}
}
set macro_straps {
  M5 {0.12 0.072 4.32 1.0}
}

# Placement regions: name, instance patterns, box from the core's lower left
# corner (um)
set placement_regions {}
