Run 001: trial netlist and placement
====================================

The first full-size synthesis of the RTL at commit 43db425, with all
eight contexts, 16 buffer macros and 8 shadow banks, taken through the
floorplan, scan insertion and placement. Timing is at SS (0.63 V, 100 C)
with ideal clocks, 5% OCV, 10% on the macros and 35 ps of setup
uncertainty.

Contexts and size
-----------------

The requirements ask for about 50,000 cells and allow 6 to 8 contexts. The
same RTL was synthesized with the parameter at each value (the other two
in scratch copies, not committed):

========  =================  =====================  =======================
CONTEXTS  cells synthesized  cells placed           buffer and bank macros
========  =================  =====================  =======================
6         44,035             about 49,800 (scaled)  12 + 8
7         49,066             about 55,400 (scaled)  14 + 8
8         52,666             59,637                 16 + 8
========  =================  =====================  =======================

Six contexts would come nearest to 50,000 placed cells, but would leave 20
macros where the requirements fix 24, and would lower the tile rate when
fetches are slow. We keep eight. The placed count is 19% over the
estimate, well inside the sign-off ceiling of 100,000 cells (150,000
synthesized).

Placement
---------

The outline comes from 7,204 um2 of synthesized cells and 14,236 um2 of
macros at 56% and 1.3 to 1: die 227.6 x 176.0 um, core 223.2 x 171.7 um,
55.9% after rounding to rows and sites. Placement, scan stitching (10,309
flops in 16 chains) and repair took the cells to 8,467 um2, 60% of the
core.

==============  ========  ========
figure          clk       cfg_clk
==============  ========  ========
WNS (ps)        +7.4      +459.3
TNS (ps)        0         0
==============  ========  ========

The ten worst paths run from ``m_axi_rid`` into the read table's same-ID
order (``u_prefetch.entry_order``), since the raw RID is matched in the
cycle it arrives, after its 625 ps budget::

  7.4 m_axi_rid[1] -> u_prefetch.entry_order[11][2]
  7.6 m_axi_rid[1] -> u_prefetch.entry_order[8][2]
  23.2 m_axi_rdata[3] -> u_prefetch.beat_data[3]

Before ``repair_timing`` the worst path was -298 ps, from the decoder's
stage 1 to the shadow bank addresses, in an earlier RTL. Timing-driven
placement alone left it short, so the placement stage now repairs setup
before legalisation. Hold, clock trees and routing are not part of this
run. SLVT cells are 4.9% of the placed cells.
