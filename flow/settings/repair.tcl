# Settings of revision 1.4 (release 4.3): release 4.1's, with the core's
# north-west corner kept free of cells

source [file join [file dirname [info script]] spare.tcl]

# The nearest spare groups to the north-west corner, g064 and g065, are
# square groups about 10 um below the top row, so the top two rows west of
# x = 15.3 um and the three rows below them at the west edge lie more than
# 16.9 um from every group. A cell there is beyond the spare check's reach
# of 17 um: run 035's first layout put the buffer of m_axi_araddr[0] at
# 17.14 um. Release 4.1's placement left the corner empty. The boxes start
# east of the rows' end caps (0.216 um).
set placement_blockages {
  {north_west_top {0.216 161.73 15.6 162.27}}
  {north_west_edge {0.216 160.92 0.6 161.73}}
}
