Run 020: first layouts of revision 1.2 at 938 MHz
=================================================

Revision 1.2 (``gated/rtl.patch``) was laid out by the release flow with
release 3.0's constraints, outline, pins, grid and placement region
(``flow/settings/gated.tcl``), on eight threads, about 5 minutes from
synthesis to GDS. Four changes were tried after the first layout. Figures
come from the flow's own timing (``make timing-study``, SS and FF) unless a
line says sign-off. Every layout of this run was built from the committed
scripts of its commit in the working tree, not from a clean checkout.

First layout
------------

Synthesis at high effort gave 34 clock gates (the 10 of release 3.0 and
the 24 new ones), all with ``scan_en`` on the test enable
(``checks/clock_gates.py``). The clock tree stage made the 24 new gates LVT
and hung the 16 macro gates as the plan says. Their macro pins came within
-8.7 to +15.7 ps of the registers on the nearest leaf::

  cts: gate g_buffer\[0\].u_buffer.u_macro_gate.u_cell on clknet_3_2_0_clk, macro pins +8.2 ps from the registers of clkbuf_leaf_91_clk
  cts: gate g_buffer\[3\].u_buffer.u_macro_gate.u_cell on clknet_leaf_1_clk, macro pins -8.7 ps from the registers of clkbuf_leaf_129_clk
  cts: gate u_shadow.g_bank\[3\].u_bank_gate.u_cell on clknet_5_16_0_clk, macro pins -6.7 ps from the registers of clkbuf_leaf_145_clk
  cts: 16 macro gates hung on the register tree, 24 stage buffers

The plan asks for the clock-gate enable, fetch select and line read groups
on the first layout with clock trees. After the clock tree stage (SS,
placement parasitics), against release 3.0's layout at the same stage:

=====================  ============  ============
group (worst ps)       release 3.0   revision 1.2
=====================  ============  ============
clock-gate enable      +34.0         +12.2
fetch select           +23.8         +10.6
line read              +38.5         +4.4
read ID match          -0.1          -22.3
other internal         +11.5         +9.2
=====================  ============  ============

The pair gates' enables came out at +12.2 ps, under the plan's +30 ps, since
the gate stage took 100 to 110 ps where a gate's input slew was 50 to 60 ps
(the mid-level tree nets that the gates hang on carry up to 46 fF). The
line read's worst path had the same launch as in release 3.0 on this first
layout after the clock stage (macro pin at 265.2 ps in both) and lost in its
logic, which synthesis built differently. That does not hold for the final
layout, whose worst line read launches 21 ps later than release 3.0's (run
024).
The read ID match was the worst group, as in release 3.0. Routing went on,
since every miss was a port path of one group.

On global routes after repair, -7.5 ps remained. The final layout (DEF
sha256 f9b3681c) missed by 1.8 ps on six ``entry_order`` endpoints from
``m_axi_rid`` (TNS -6.1 ps) and met everywhere else::

  group                  worst ps endpoints      TNS ps  logic  buf/inv  data ps  wire %
  line read                  60.3         0         0.0     12        1    951.3     2.7
  record-length loop         67.5         0         0.0     15        4    884.2     0.6
  read ID match              -1.8         6        -6.1     11        6    420.5     3.8
  clock-gate enable          73.6         0         0.0     11        6    760.8     4.7
  fetch select              111.4         0         0.0     12        4    850.0     5.7
  cfg_clk paths              45.1         0         0.0     26        2    908.5     1.2
  port paths                 18.7         0         0.0     15        4    539.2     1.6
  other internal             45.4         0         0.0     14       10    971.2     4.3

Sign-off's power run on this layout (``--only power``) gave 70.3 mW at TT,
against 132.1 mW for release 3.0 and the goal of 75 mW.

Cause of the read ID miss
-------------------------

The read ID match's worst path in release 3.0 and here runs through the
same logic, 389 ps from the port in release 3.0 and 406 ps here, and wire is
under 4% of it. What differs more is the capture clock. Its budget counts
from the registers' mean arrival, and the tree builder put the 64 order
registers on five leaf nets whose required times spread over 21 ps at SS
(1,207 to 1,228 ps). The misses were all on the early leaves, while the
order registers on the latest leaf met by 10 to 15 ps. Their own outputs
have over 380 ps of slack, and their hold from other registers at FF more
than 20 ps.

Changes tried
-------------

=====  ==================================================  ===============================
try    change                                              result
=====  ==================================================  ===============================
B      the resizer priced 1% of the period at 20% of        placement -36.4 ps, global
       area, where it stopped at 2.8% (the message that     routes -41.1 ps after repair;
       the repair gave), since the core had 8,700 um2       the route stage stopped
       free                                                 before detailed routing
C      sizing on routed wires: the resizer's own setup      the resizer made no change;
       repair with sizes and thresholds only, then a        the loop sized 2 cells, -1.29
       loop that tries each cell of a failing path at       ps before and -2.99 ps after
       larger drives and faster thresholds                  the 12 nets were routed again
D      the order registers on each early leaf behind a      one leaf moved, and its
       buffer that brings them to the latest leaf           buffer overshot by 26.6 ps;
                                                            final -3.9 ps at an order
                                                            register on a leaf that the
                                                            stage had not found early
E      the order registers clocked 20 ps after the          final +3.8 ps; sign-off
       registers' mean arrival: each leaf net of them       slack, clocks and electrical
       that comes earlier gets a buffer of its own, of      pass, setup +12.0 ps and hold
       the drive and threshold that lands nearest           +6.8 ps
=====  ==================================================  ===============================

B was withdrawn: the price moved every stage's repair, and placement alone
ended 23 ps worse. C was withdrawn: the path's cells are SLVT already and
sized as the repair left them, and the gain of 0.5 ps was lost to the new
routes. E is the committed setting (``late_registers`` in the settings,
``flow/cts.tcl``). All five early leaf nets got a BUFx3 (SLVT), and the
order registers now arrive 8.6 to 19.8 ps after the aimed time at the
clock stage. Sign-off's clock check, which holds registers on port paths to
the mean, passed on it.

Layout E
--------

The final layout of try E (DEF sha256 55cdcdb5, commit 9a80d76)::

  group                  worst ps endpoints      TNS ps  logic  buf/inv  data ps  wire %
  line read                   3.8         0         0.0     12        1    960.8     3.5
  record-length loop         45.9         0         0.0     11        5    910.8     2.8
  beat bypass               138.9         0         0.0     12        6    852.7     3.8
  read ID match              11.9         0         0.0      9        6    433.5     3.9
  clock-gate enable          76.9         0         0.0     11        4    758.0     6.4
  fetch select               97.8         0         0.0     12        4    876.6     7.2
  cfg_clk paths              45.9         0         0.0      3        6    428.5     7.0
  port paths                 13.4         0         0.0     20        1    539.9     1.2
  other internal             14.2         0         0.0     19        3    971.1     0.2

Its worst path is now a line read, from pair 6's macro through 12 cells to
the aligner's queue (+3.8 ps). The pair's gate hangs on a tree net that
drives 36.5 fF, so the gate sees 50 ps of slew and the stage takes 107 ps,
and the macro pin arrives at 286 ps (late) against 224 ps (early) at the
queue register that captures. Counted the same way, release 3.0's worst
line read had 265 against 218 ps. Against the mean arrival of the 1,059
aligner queue and preload registers (SS, late), pair 6's pins come 16.8 and
18.1 ps after it, and release 3.0's pair 3 pins 10.1 and 11.0 ps after it
(run 024). The line read was at +64.8 ps in release 3.0; here the path's cells
are slower (an AO222x2 of RVT at 109 ps behind a BUFx2 with 15 loads),
which the repair left since the path met. Sign-off reads the whole layout
at +12.0 ps.

``make gated-own-checks`` passed on layout E: constraint log, withdrawn
macro, SLVT 8.3% (5,049 of 60,997 cells), floorplan with the frozen outline
and 16 chains, clock balance (clk mean 229.6 ps, cfg_clk 231.4 ps), the
clock-gate check on all three netlists (34 gates), scan shift through every
chain (10,341 flops) and the four-state X check. The hand-off views and
their checks passed, with a pin table equal to release 3.0's but for its
title.

Not checked in this run: power and drop on layout E (whole sign-off, run
021), and the clock tree stage's choice of net for each gate against any
other choice.
