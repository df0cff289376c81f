# Settings of revision 1.2 at 938 MHz with spare cells (release 4.1)
#
# Release 4.0's outline, macro rows, pins, grid, region, gates and late
# group, with the spare groups and the margin settings after them.

source [file join [file dirname [info script]] gated.tcl]

# Spare cells
# A group holds the kinds that a metal-only change in this block can need:
# tie cells for a reset value or an ID bit, simple gates for an enable,
# select or valid term, XOR2 and XNOR2 for a compare bit, a scan flip-flop
# for a new or retimed register bit, and two buffers for a hold or slew
# fix. Every other group has its NAND2 and BUFx4 in LVT, since a metal
# change cannot move a threshold later. A pair channel holds two small
# groups, at a quarter and three quarters of its 42 um height, since the
# squares' groups are over 20 um away along the routes there and one group
# at mid-height left the cells at the channel's ends 21 um from it.
set spare_cells {
  tiehi TIEHIx1_ASAP7_75t_R
  tielo TIELOx1_ASAP7_75t_R
  inv INVx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  xnor2 XNOR2x1_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  buf2 BUFx2_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
}
set spare_compositions {
  full {tiehi tielo inv nand2 nor2 aoi21 oai21 aoi22 xor2 xnor2 flop buf2 buf4}
  channel {tielo inv nand2 nor2 aoi22 buf2}
}
set spare_lvt_kinds {nand2 buf4}

# One group to each 16 um square of rows with at least an eighth of its
# area free for cells, so that no cell stands more than about 16 um from a
# group along the routing grid, and one beside each unit's registers.
set spare_square 16.0
set spare_least_row_area 48.0
set spare_channel_heights {0.25 0.75}
set spare_units {
  csr u_csr.*
  decoder u_decoder.*
  shadow u_shadow.*
  prefetch u_prefetch.*
  aligner u_aligner.*
}
source [file join [file dirname [info script]] spare_groups.tcl]

# Pair gates
# In release 4.0 each pair gate hung on a tree net of up to 36.5 fF, so its
# clock pin saw about 50 ps of slew, the stage took about 107 ps and the
# pair's clock pins came 62 ps after the aligner registers that capture the
# line. Each gate now gets a buffer of its own, hung where the pins come
# about 30 ps after those registers' mean. The pins move some 32 ps
# earlier, which the paths into the macros can give: release 4.0 held
# +97.8 ps at the fetch select into them, +180.3 ps at the write fan-out
# and +76.9 ps at the gates' enables (run 024).
set pair_gate_target {
  {*u_macro_gate.u_cell}
  {u_aligner.queue?[0-9]* u_aligner.preload?[0-9]*}
  30
}

# Repair margins
# The repair stopped sizing the line read once it met, which left an RVT
# AO222x2 behind a BUFx2 with 15 loads on it in release 4.0. After the trees
# and on global routes, a second setup repair gives the registers that
# capture the line 30 ps more uncertainty than the SDC's 35 ps, and the read
# table's order registers 15 ps more: the read ID match then ended at
# +15.2 ps on the final layout, against +8.8 ps without its margin (run 025).
set repair_margins {
  {u_aligner.queue?[0-9]* u_aligner.preload?[0-9]*} 65
  {u_prefetch.entry_order*} 50
}

# Port buffers
# A port whose buffer the placement's repair took out gets one back after
# the trees, and it is then kept from resizing. The first layout put back
# m_axi_rid[2]'s as an RVT BUFx4 of 55.7 ps, against 31.1 ps for release
# 4.0's resized BUFx6f, and the read ID match missed by 28 ps on global
# routes.
set port_buffer_master BUFx6f_ASAP7_75t_SL

# Port budget reference
# The constraints pick the register nearest the mean clock arrival when
# they are read, and the routing stage read them before any wire was
# estimated. On the first layouts with spares that register sat up to 40 ps
# off the mean on global routes, and repair chased read ID match misses that
# sign-off does not see (27 ps apart on layout E).
set constraints_on_routes 1
