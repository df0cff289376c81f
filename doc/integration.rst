Integration notes
=================

The tile-list decoder is a hard block on ASAP7 for the GPU's replay front
end, 227.232 x 175.770 um, with one clock domain at 800 MHz (``clk``) and
one at 400 MHz (``cfg_clk``). The chip has one such block. Its ports and
registers are specified in the Tile-list decoder interface specification,
and its construction in the Tile-list decoder plan. These notes give what
the engineer who places it in the GPU needs. Figures come from run 007, the
closure run, unless a line says otherwise. Release 2.0, the compact
derivative, is a smaller block of the same function (215.244 x 166.590 um);
release 3.0 runs it at 938 MHz, and release 4.0 adds clock gating to
release 3.0. The last sections give what each of them changes.

Hand-off views
--------------

``make handoff`` builds the views from the routed database into
``build/handoff`` and then checks each one against the layout. Every view
is written in a session of its own for each corner, because with several
corners loaded the fast model would take the slow corner's clock-to-output
delays and hide hold misses at the top.

===================  =========================  ===========================================
file                 view                       check (``make handoff``)
===================  =========================  ===========================================
``tld.odb``          routed database            the source of all others
``tld.gds``          layout, macros as boxes    sign-off DRC and LVS
``tld.lef``          abstract                   ``handoff-check-lef``: size equals the die,
                                                pins equal the DEF's, obstructions cover
                                                M1 to M7, VDD and VSS on M8 and M9
``tld_SS.lib``,      timing models              ``handoff-check-timing``: every port has its
``tld_FF.lib``,                                 arcs, and the model's port slacks agree
``tld_TT.lib``                                  with the routed block's (see below)
``tld.v``            netlist, no tap or fill    ``handoff-check-netlist``: links with the
                                                kit's and macros' Liberty, no physical cell
``tld.spef``         parasitics (typical RC)    ``handoff-check-netlist``: every loaded net
``tld_func.sdc``,    constraints by mode        ``handoff-check-netlist``: each reads with
``tld_shift.sdc``                               no object that matches nothing
``tld.def``          final DEF                  ``pin-table-check``: the pin table below
===================  =========================  ===========================================

``handoff-check-integration`` places the block from its abstract and
timing model alone in an empty top, constrains the top's ports and times
every block port from the top. Each check fails on a damaged copy of its
view (``[[fault]]`` entries of the sign-off configuration).

The timing models are made from the functional constraints without their
``set_driving_cell`` lines, since the top has drivers of its own and a
driver in the model would be counted into every arc. The macros have a
typical timing view only, so every arc through a macro, and the macros'
power, are estimates. Sign-off derates the macros by 10% both ways in place
of 5% for that reason.

Each model folds the clock insertion into its arcs, so the top times the
block's ports from the clock pins with no latency of its own. The setup and
hold arcs already hold the 5% OCV derate, but the clock-to-output arcs are
stored without it, and the top must derate them like any cell's arcs (at
SS one output arc is stored as 496.6 ps and timed as 521.5 ps).

``handoff-check-timing`` times the routed block flat, with the corner's
extracted parasitics and the same constraints, and the model in a one-cell
wrapper, and compares every port's worst setup and hold slack at SS, FF
and TT. A model slack may be at most 2 ps better than the block's, which
covers the tables' interpolation: inputs are checked at 0 ps slew, the
tables' first index, and output arcs are interpolated in load between
points that bracket the 4 to 10 fF of the constraints, where the port
buffers' delay bends by about 1 ps. A model slack may be worse than the
block's by 2 ps plus the spread of required times over the registers that
the input reaches, because the model folds those registers into one check
for each data edge. That spread is 18 ps for the median input and 190 ps
at most (``m_axi_rvalid``) at SS. In run 007 the outputs agreed within
-1.0 to +0.2 ps at every corner, and the inputs within -16.6 to +0.2 ps at
SS.

``handoff-check-integration`` reads only the abstract, the SS and FF models
and the kit, places ``tld`` as a fixed macro in an empty top with every
port wired to a top port, and constrains the top's ports with the budgets,
drivers and loads of the hand-off ``tld_func.sdc``. It passes when every
pin that the model times lies on a constrained path and ``check_setup``
reports nothing. 638 of the 694 ports carry data timing. The others are
the two clock pins, 21 outputs that the RTL ties, the inputs that nothing
reads (``m_axi_rlast`` among them), and ``scan_en``, which functional mode
holds low. In run 007 the top's worst setup and hold slacks were +42.3 and
+50.5 ps at SS, and +264.6 and +15.6 ps at FF.

Pins
----

Signal pins sit on the north, west and south edges, none on the east. Each
edge uses two layers, alternating pin by pin: M5 and M7 on the north and
south edges, M4 and M6 on the west.

========  ==================================================  ===========
edge      interfaces                                          layers
========  ==================================================  ===========
north     fabric read port (``m_axi_*``), scan                M5, M7
west      tile commands, clocks and resets, configuration     M4, M6
south     index link (``idx_*``), state link (``state_*``)    M5, M7
========  ==================================================  ===========

The full table by edge, layer and position is the generated document Block
pins, written by ``checks/pin_table.py`` from the final DEF and compared with
it by ``make pin-table-check``.

Supply
------

VDD and VSS are pins on M8 (horizontal, 1.6 um wide, 10.8 um pitch) and M9
(vertical, 1.6 um wide, 21.6 um pitch, eleven straps of each net starting
2.0 um inside the core). The chip's grid lands on the M9 straps. Inside the
block, M7 straps (10.8 um pitch, every other pair under an M9 pair) and M6
and M5 straps (10.8 um) carry the supply down to the M1 and M2 rails, and
the macros' M4 bars are tied in by M5 straps over each macro.

The static drop inside the block, with ideal supplies on the M9 straps, is
1.22% on VDD (8.6 mV at shadow bank 3) and 1.14% on VSS (8.0 mV at shadow
bank 4), at 113.0 mW at TT (96.5 mW of it in the macros). The limit of 3% a
rail is shared with the chip, since drops add, so the chip's grid and bumps
may drop up to 1.78% on VDD and 1.86% on VSS at the block. Run 006 records how the grid got there
from 2.97%.

Clocks
------

Both clocks enter on the west edge and are declared on the block's ports.
``cfg_clk`` must be ``clk`` divided by two with rising edges aligned at the
pins, within the chip's own clock uncertainty, because paths between the
domains are timed as synchronous with 1.25 ns. The block balances
``cfg_clk`` to ``clk`` inside, so the chip needs no offset between them.

===========  ====================  ====================
clock        mean insertion at SS  mean insertion at FF
===========  ====================  ====================
``clk``      227 ps                134 ps
``cfg_clk``  242 ps                135 ps
===========  ====================  ====================

The insertion is already in the timing models' arcs, so the top times the
ports without adding it. The latest register of ``clk`` is reached 274 ps
after the pin at SS.

Resets
------

Both resets are synchronous and active low, each to its own clock, and may
be asserted alone. Hold each low for at least two cycles of its clock. A
``rst_n`` pulse of one ``clk`` cycle is stretched inside, so ``cfg_clk``
always sees it. ``rst_n`` must reset the fabric's read interconnect at the
same time, because a read that returns after the reset would match a new
request of the same ID.

While ``rst_n`` is low, ``tile_cmd_ready``, ``m_axi_arvalid``,
``m_axi_rready``, ``idx_valid`` and ``state_valid`` are low from the first
edge that samples it, and the configuration port holds its ready signals
low. ``tile_cmd_ready``, ``m_axi_rready`` and the configuration port's ready
signals rise together. A tile command or R beat is first taken at the fourth
``clk`` edge after the first edge that samples ``rst_n`` high, or the fifth
when that edge is also a ``cfg_clk`` edge, and a configuration transfer at
the first ``cfg_clk`` edge from then on. ``cfg_rst_n`` alone resets only the
configuration port and ``IRQ_ENABLE``. The AXI4-Lite master or interconnect
on ``cfg_clk`` must be reset with ``cfg_rst_n``, because the port drops a
response that it owes and a half-taken write when it is reset. A transfer
offered while a port is in reset waits and is taken once ready rises.

Routing over the block, and the halo
------------------------------------

Signals inside the block use M2 to M7 only, and the abstract obstructs M1
to M9 over the whole die except the pins, so the chip must not route
signals over the block. M8 and M9 over the block carry only the chip's
supply, joined at the block's straps. Leave a halo of 5 um around the die
free of the top's standard cells: pins stand at about 0.8 um pitch on each
of two layers, and each needs room outside the edge for a via down or up
without meeting the top's rails.

Memory map
----------

The memory release withdrew ``fakeram_256x128``. Each context's 4 KB chunk
buffer, which was one such macro, is now a pair of ``fakeram_256x64``
macros that are read together as one 128-bit line. The shadow banks are
unchanged.

.. list-table::
   :header-rows: 1

   * - use
     - before the release
     - after the release
     - size (um)
   * - chunk buffer, context c (0 to 7)
     - one ``fakeram_256x128``
     - two ``fakeram_256x64``: bits 63:0 and bits 127:64 of a line
     - 16.72 x 84.0 before, 2 x (16.72 x 42.0) after
   * - shadow bank b (0 to 7)
     - one ``fakeram7_256x34``
     - one ``fakeram7_256x34``
     - 8.93 x 42.0
   * - total
     - 8 + 8 = 16 macros
     - 16 + 8 = 24 macros
     - 14,236 um2 after

The flow builds its library lists without the withdrawn macro's views, and
``checks/withdrawn_macro.sh`` finds no instance or name of it in the
synthesized netlist, the placed DEF, the final netlist, the final DEF and
the GDS (``make signoff``).

Revision 1.1
------------

Revision 1.1 adds the ``OUTPUT_STALLS`` counter at offset 0x02C and reads
0x544C4402 from ``ID`` (0x544C4401 in 1.0), as the Tile-list decoder
interface specification gives under Configuration port and Revisions. Every
other register, every port, pin position, latency and the outline are as in
1.0, and software tells the two apart by ``ID``.

The change was made as a functional ECO on release 1.0's routed database,
so the 1.0 layout is kept cell for cell apart from the change. ``make
eco-handoff`` builds the revision 1.1 views into ``build/eco/handoff`` from
the ECO's routed database, with the same scripts as 1.0, and runs the same
checks on them. The pin table of 1.0 equals the one written from the 1.1
DEF, and the LEF abstract is the same in size, pins and obstructions.

The timing models of 1.1 differ from those of 1.0 where the change added
logic or load. The table gives the largest change of any value of an arc's
tables at SS, where an arc moved by 5 ps or more (``checks/liberty_diff.py``
compares the two models; revision 1.1 figures from run 010). A positive
change of a setup or clock-to-output arc costs the top that much, and a
negative change of a hold arc is a gain. All other arcs moved by less than
5 ps at SS and less than 20 ps at FF.

=====================  ========  ================  ========  ==============================================
port                   clock     arc               change    cause
=====================  ========  ================  ========  ==============================================
``s_axil_arvalid``     cfg_clk   setup, hold       +103 ps,  the read mux's new row and enable, from
                                                   +27 ps    ``s_axil_araddr`` and ``s_axil_arvalid`` to
                                                             ``s_axil_rdata``
``s_axil_araddr``      cfg_clk   setup, hold       +100 ps,  as above
                                                   -83 ps
``rst_n``              cfg_clk   setup, hold       +28 ps,   one hold buffer added on the way to the
                                                   -25 ps    configuration port's reset flop
``s_axil_rdata``       cfg_clk   clock to output   -21 ps    the read-data hold loop reads each output's
                                                             inner net at a gate of the new read mux, in
                                                             place of the old one
``scan_out[15]``       cfg_clk   clock to output   +18 ps    coupling to wires of the change routed beside
                                                             the path, whose cells and wires are as in 1.0
``idx_valid``          both      clock to output   +13 ps    the stall gate's tap on the inner net
``cfg_clk``            cfg_clk   minimum period    +10 ps    the read mux's new row
``state_valid``        both      clock to output   +9 ps     the stall gate's tap on the inner net
``s_axil_*ready``,     both      clock to output   +5 to     coupling to wires of the change beside the
``m_axi_arvalid``,                                 +9 ps     configuration port's reset flops, whose
``m_axi_rready``,                                            outputs these paths start from
``tile_cmd_ready``
``tile_cmd_tile``      clk       setup, hold       -6 ps,    new flops on the clk leaves that clock the
                                                   +9 ps     tile registers
=====================  ========  ================  ========  ==============================================

Every port keeps its slack against the 1.0 budgets in the functional
constraints, and the hand-off checks pass on the 1.1 views. The tightest
output is still ``m_axi_arvalid`` against ``cfg_clk``, whose block slack at
SS fell from +29.7 to +23.5 ps. A chip that was timed with the 1.0 models
must be timed again with the 1.1 models before it takes the 1.1 views.

Release 2.0, the compact derivative
-----------------------------------

Release 2.0 is revision 1.1's function on a die a tenth smaller, for chips
that need the block smaller. Its RTL, registers, ``ID`` (0x544C4402),
latencies and ports are revision 1.1's. It was synthesized and laid out
afresh, so its views replace revision 1.1's as a whole. ``make
compact-handoff`` builds them into ``build/compact/handoff`` and runs the same
checks as on release 1.0's views, against the derivative's own pin table.
Figures in this section come from run 013 unless a line says otherwise.

==========================  ==========================  ==========================
item                        release 1.0 and 1.1         release 2.0
==========================  ==========================  ==========================
die                         227.232 x 175.770 um        215.244 x 166.590 um
                            (39,941 um2)                (35,858 um2)
core, from (2.16, 2.16) um  222.912 x 171.450 um        210.924 x 162.270 um
M9 straps (VDD, VSS)        11 pairs, first VDD at      10 pairs, first VDD at
                            x = 4.16 um                 x = 9.98 um
M8 straps                   first VDD at y = 6.16 um    first VDD at y = 6.16 um
drop VDD, VSS (block)       1.22%, 1.14%                1.21%, 1.13%
==========================  ==========================  ==========================

Pins are on the same edges, on the same layers and in the same order as in
releases 1.0 and 1.1, and every pin has the same name and direction. Their
positions differ, since the edges are shorter. North and west pins keep
their fractions of the edge, so they move by about 5% towards the south-west
corner. The south pins are closer together (about 0.3 um a pin, 0.6 um on
each of M5 and M7) and run from x = 4.5 to 94.6 um, ending 5 um west of the
shadow row, and no pin lies under a macro. The positions are in the generated
pin table Block pins of the compact derivative, which
``compact-pin-table-check`` compares with the final DEF.

The supply straps keep release 1.0's widths and pitches (1.6 um on M8 at
10.8 um and on M9 at 21.6 um, VSS 2.6 um east or north of its VDD strap).
The M9 pairs were moved for the new width, so the chip's grid must land on
the new positions, which the pin table lists. The block's own drop is within
release 1.0's share, so the chip may still drop 1.78% on VDD and 1.86% on
VSS at the block. The halo and the rule that the chip routes no signal over
the block are as in release 1.0.

Mean clock insertion is 224 ps for ``clk`` and 233 ps for ``cfg_clk`` at SS, and 132 and 129 ps at FF. The clocks are balanced as in release
1.0, so the chip needs no offset between ``clk`` and ``cfg_clk``.

The timing models are new, and every arc moved. The table gives, by
interface, the worst port slack of revision 1.1 and of release 2.0 at SS, and
the largest loss at any one port, as ``checks/port_slack_diff.py`` reads them
from the two builds' ``handoff-check-timing`` results (revision 1.1 from run
010, release 2.0 from run 013). Setup is given at SS and hold at FF. These slacks count
the port delays of the functional constraints from the clock ports, as the
models do, so they include the clock insertion and are lower than
sign-off's, which counts them from the registers' mean arrival. Sign-off's
slack check passes on every port of both builds.

======================  ============  ========  ==========  ==========  =========================
interface               check         clock     1.1 worst   2.0 worst   largest loss, at
======================  ============  ========  ==========  ==========  =========================
fabric read port        setup at SS   clk       -79.8 ps    -71.7 ps    139 ps, ``m_axi_arid[3]``
fabric read port        setup at SS   cfg_clk   -25.8 ps    -70.1 ps    94 ps, ``m_axi_arvalid``
tile commands           setup at SS   clk       +104.6 ps   +131.5 ps   138 ps, ``tile_cmd_addr[4]``
configuration port      setup at SS   cfg_clk   +747.9 ps   +828.5 ps   48 ps, ``s_axil_wvalid``
index link              setup at SS   clk       +159.6 ps   +129.8 ps   73 ps, ``idx_data[43]``
state link              setup at SS   clk       +106.3 ps   +113.1 ps   18 ps, ``state_data[118]``
resets                  setup at SS   clk       +608.7 ps   +597.7 ps   11 ps, ``rst_n``
scan                    setup at SS   clk       -15.5 ps    +3.6 ps     129 ps, ``scan_out[12]``
fabric read port        hold at FF    clk       -97.8 ps    -87.7 ps    49 ps, ``m_axi_rid[2]``
tile commands           hold at FF    clk       -101.2 ps   -85.1 ps    74 ps, ``tile_cmd_addr[32]``
configuration port      hold at FF    cfg_clk   -118.0 ps   -111.7 ps   17 ps, ``s_axil_wready``
index link              hold at FF    clk       -89.7 ps    -84.8 ps    39 ps, ``idx_data[94]``
state link              hold at FF    clk       -82.1 ps    -98.9 ps    23 ps, ``state_valid``
resets                  hold at FF    cfg_clk   -91.4 ps    -104.1 ps   16 ps, ``cfg_rst_n``
scan                    hold at FF    clk       -76.1 ps    -77.6 ps    59 ps, ``scan_out[14]``
======================  ============  ========  ==========  ==========  =========================

A chip that was timed with the 1.1 models must be timed again with the 2.0
models. Single ports moved by up to 139 ps either way, while the worst of
most interfaces moved by less than 35 ps, because the new placement put
different registers at the end of each interface's paths. The worst loss of
an interface's worst port is on ``m_axi_arvalid`` against ``cfg_clk``. In
release 2.0 its latest path starts at the prefetcher's read-issue flop
(``u_prefetch.ar_valid``) and reaches the pin through a chain of small
inverters, which repair left as it was because the path meets sign-off's
budget counted from the registers' mean arrival.

Release 3.0, the 938 MHz grade
------------------------------

Release 3.0 is revision 1.1's function at ``clk`` 1.066 ns (938 MHz) and
``cfg_clk`` 2.132 ns, for chips that run the fabric from an LPDDR5X-7500
controller's DFI clock. Its RTL, registers, ``ID`` (0x544C4402), latencies in
cycles and ports are revision 1.1's, and its outline and pins are release
2.0's. It was synthesized and laid out afresh, so its views replace release
2.0's as a whole. ``make fast-handoff`` builds them into
``build/fast/handoff`` and runs the same checks as on release 2.0's views,
against the grade's own pin table. Figures in this section come from run
017 unless a line says otherwise.

``cfg_clk`` must be ``clk`` divided by two with rising edges aligned at the
pins, and both run at 10 ns in shift. The port budgets keep release 1.0's
shares of the period, so the chip's side of each port has the rest.

===================================  =========  =============  =============
ports                                clock      release 2.0    release 3.0
===================================  =========  =============  =============
``m_axi_*``                          clk        625 ps         533 ps
``tile_cmd_*``                       clk        500 ps         427 ps
``idx_*``, ``state_*``               clk        450 ps         384 ps
``s_axil_*``, ``cfg_*``              cfg_clk    1,100 ps       939 ps
``rst_n``, scan pins of clk          clk        625 ps         533 ps
``scan_in[15]``, ``scan_out[15]``    cfg_clk    625 ps         1,066 ps
every port in shift                  both       4.0 ns         4.0 ns
===================================  =========  =============  =============

==========================  ==========================  ==========================
item                        release 2.0                 release 3.0
==========================  ==========================  ==========================
die, core, pins             215.244 x 166.590 um        the same
M8, M9 straps (the pins)    as the pin table            the same positions
M5 straps, core             pitch 10.8 um               pitch 5.4 um
M5 straps over macros       pitch 4.32 um               pitch 2.16 um
M6 straps, core             0.288 um                    0.544 um
power at TT, workload       112.8 mW at 1.25 ns         132.1 mW at 1.066 ns
drop VDD, VSS (block)       1.21%, 1.13%                0.93%, 0.95%
mean insertion, clk         224 ps SS, 132 ps FF        230 ps SS, 135 ps FF
mean insertion, cfg_clk     233 ps SS, 129 ps FF        237 ps SS, 131 ps FF
==========================  ==========================  ==========================

The block's supply pins are release 2.0's M8 and M9 straps, at the same
positions (pin table Block pins of the 938 MHz grade), so the chip's grid
lands where it did. The grade's denser M5 and wider M6 straps lie under them.
The block's drop stays within release 1.0's share of 1.22% on VDD and 1.14%
on VSS, so the chip may still drop 1.78% on VDD and 1.86% on VSS at the
block. The chip's own drop grows with its clock too, so it should be
checked again at 938 MHz. The macros' powers are the specification's scaled
to 938 MHz (2.35 and 1.41 mW), and their views are typical only, so power
and drop are estimates.

The timing models are written at the new periods. Each model is compared
with the flat block timed by the layout tool that wrote it (3,864 port
slacks within the tolerance). Timed by OpenSTA, the block reads some
complex cells (AO332, OA332) up to 10 ps faster than the layout tool does,
so the models are pessimistic against sign-off's timing by up to 15.7 ps on
a few ``s_axil_araddr`` inputs at SS, and by less elsewhere (measured on
trial 3's views, run 015).

Every arc moved against release 2.0. The table gives, by interface, the
worst port slack of release 2.0 (at 1.25 ns) and of release 3.0 (at
1.066 ns), as ``checks/port_slack_diff.py`` reads them from the two builds'
``handoff-check-timing`` results (both from run 017). These slacks count the
port delays from the clock ports, as the models do, so they include the
clock insertion. The setup slack of a port loses the period's 184 ps (368 ps
on ``cfg_clk``) and gains back the smaller budget, so the column "arcs"
gives the change that the new layout made, which is the change in slack
less that shift. Hold does not depend on the period.

======================  ============  ========  ==========  ==========  ========  =========
interface               check         clock     2.0 worst   3.0 worst   shift     arcs
======================  ============  ========  ==========  ==========  ========  =========
fabric read port        setup at SS   clk       -71.7 ps    -114.5 ps   -92 ps    +49 ps
tile commands           setup at SS   clk       +131.5 ps   -39.2 ps    -111 ps   -60 ps
configuration port      setup at SS   cfg_clk   +828.5 ps   +600.5 ps   -207 ps   -21 ps
index link              setup at SS   clk       +129.9 ps   +12.6 ps    -118 ps   +1 ps
state link              setup at SS   clk       +113.2 ps   +69.3 ps    -118 ps   +74 ps
resets                  setup at SS   clk       +597.7 ps   +532.1 ps   -92 ps    +26 ps
scan                    setup at SS   clk       +3.7 ps     -36.3 ps    -92 ps    +52 ps
fabric read port        hold at FF    clk       -87.7 ps    -94.2 ps    0         -7 ps
tile commands           hold at FF    clk       -85.4 ps    -88.6 ps    0         -3 ps
configuration port      hold at FF    cfg_clk   -111.9 ps   -110.8 ps   0         +1 ps
index link              hold at FF    clk       -84.8 ps    -93.9 ps    0         -9 ps
state link              hold at FF    clk       -98.8 ps    -93.8 ps    0         +5 ps
resets                  hold at FF    clk       -85.7 ps    -90.6 ps    0         -5 ps
scan                    hold at FF    clk       -77.5 ps    -94.2 ps    0         -17 ps
======================  ============  ========  ==========  ==========  ========  =========

A chip that was timed with the 2.0 models must be timed again with the 3.0
models at the new clocks. Single ports moved by up to 190 ps in setup at SS,
most of it the shift. Of the interfaces' worst ports, the tile commands'
lost the most beyond the shift: 60 ps, at ``tile_cmd_ready``. (An earlier
text of these notes named ``tile_cmd_tile[5]`` here, which is the port with
the largest single loss, 78 ps beyond the shift, but it keeps 504 ps of
slack.) Traced stage by stage (``make handoff-port-path``, section Release
4.0), ``tile_cmd_ready`` comes from ``u_csr.reset`` in both releases. In
release 2.0 the register drove three loads and the port through an AND3, an
inverter, a NOR2 and a BUFx3 (250 ps from the register's output to the
pin). In release 3.0 the path takes the fifth level of the register's
inverter tree, then an OR3 and an INVx1 (352 ps); a faster SLVT register
(64 against 110 ps) gives back 46 ps of it. Sign-off's slack check, which
counts the budgets from the registers' mean arrival, passes on every port.

Release 4.0, the clock-gated grade
----------------------------------

Release 4.0 is revision 1.2 at ``clk`` 1.066 ns and ``cfg_clk`` 2.132 ns:
release 3.0's function, registers, ``ID`` (0x544C4402), latencies in cycles,
ports, pins, outline, supply straps, port budgets and constraints, with the
clocks of the memories and of the line state gated (interface
specification, section Clock gating). It was synthesized and laid out
afresh, so its views replace release 3.0's as a whole. ``make
gated-handoff`` builds them into ``build/gated/handoff`` and runs the same
checks as on release 3.0's views, against its own pin table (pin table of
release 4.0), whose pins equal release 3.0's. Figures in this section come
from run 022 unless a line says otherwise.

What the chip must do differently:

* ``scan_en`` is the test enable of every clock gate, so every memory and
  every register is clocked in each shift cycle, as before. ``scan_en`` must
  be low in ``func``, since it shifts every chain (interface specification,
  section Scan), and in the RTL the registers behind ``u_out_gate`` and
  ``u_beat_gate`` load in every cycle while it is high.
* Nothing else: the register map, reset behaviour, clocks and the domain
  rule (``cfg_clk`` is ``clk`` divided by two with aligned rising edges)
  are release 3.0's.

Power at TT on the sustained workload at 1.066 ns, by part, as
``flow/power_parts.py`` sums sign-off's power of each release (release 3.0
from run 017, release 4.0 from run 022). Sign-off counts the
specification's figure of every macro whatever the macro does, and adds the
macro's own Liberty rows, so only the second part can fall.

==============================  =============  =============  ==========
part (mW)                       release 3.0    release 4.0    change
==============================  =============  =============  ==========
macros, specification figure    48.880         48.880         0
macros, clock pins              60.563         4.913          -55.650
macros, leakage and other pins  3.250          3.200          -0.050
flip-flops, line state          4.628          0.215          -4.413
flip-flops, other groups        6.086          6.102          +0.016
clock buffers                   4.608          2.693          -1.915
clock gates (10 and 34)         0.005          0.021          +0.016
other cells                     4.034          3.991          -0.043
total                           132.055        70.015         -62.040
==============================  =============  =============  ==========

The 24 macros are accessed 1.95 times a cycle on the workload (buffer
macros 5.9% to 7.4% of cycles each, shadow banks 10.6% to 11.5%), so their
clock pins now draw 8.1% of release 3.0's. The chip's supply for the block
may be sized for 70.0 mW at TT on this workload. A workload that enables
more macros draws more, up to release 3.0's figure with every gate open.

The straps, pins and grid are release 3.0's. The block's static drop is
0.69% on VDD and 0.65% on VSS (release 3.0: 0.93% and 0.95%), within the
block's share of 1.22% and 1.14% (``gated-check-drop``), so the chip may
still drop 1.78% on VDD and 1.86% on VSS at the block.

Clock insertion, as sign-off reports the mean arrival at the registers and
as ``make handoff-macro-clock`` reads the arrival at each macro's clock pin
from the clock port (the layout tool's timing of the extracted block):

==========================================  =====================  =====================
item                                        release 3.0            release 4.0
==========================================  =====================  =====================
mean insertion, ``clk``                     230 ps SS, 135 ps FF   230 ps SS, 133 ps FF
mean insertion, ``cfg_clk``                 237 ps SS, 131 ps FF   230 ps SS, 128 ps FF
buffer macros' clock pins, SS (16)          234 to 255 ps          204 to 261 ps
shadow banks' clock pins, SS (8)            240 to 252 ps          225 to 267 ps
buffer macros' clock pins, FF (16)          133 to 148 ps          125 to 158 ps
shadow banks' clock pins, FF (8)            141 to 152 ps          131 to 170 ps
==========================================  =====================  =====================

In release 3.0 the macros' clock pins hung on the register tree's leaves.
In release 4.0 each gate and its buffer stand beside the macros they
clock, and the gate is hung on the register tree near the arrival of the
registers that load their read data. On the final layout the gate stage
takes 90 to 100 ps, and the buffer macros' clock pins (SS, late) lie from
38.8 ps before to 18.1 ps after the mean arrival of the 1,059 aligner queue
and preload registers, against 8.6 ps before to 11.7 ps after in release
3.0 (plan, section Macro clock gating; runs 020 and 024). Pair 6, the
latest, launches the worst line read. The insertion is inside the block and already in the models'
arcs; the chip does not see it.

The models are written at release 3.0's periods. The table gives, by
interface, the worst port slack of release 3.0 and of release 4.0, as
``checks/port_slack_diff.py`` reads them from the two builds'
``handoff-check-timing`` results (both from run 022). Budgets and periods
are the same, so the change is the arcs. As in the section on release 3.0,
these slacks count from the clock ports and include the clock insertion;
sign-off's slack check, which counts the budgets from the registers' mean
arrival, passes on every port.

======================  ============  ========  ==========  ==========  ================================
interface               check         clock     3.0 worst   4.0 worst   largest loss of one port
======================  ============  ========  ==========  ==========  ================================
fabric read port        setup at SS   clk       -114.5 ps   -123.3 ps   61.0 ps, ``m_axi_rresp[0]``
fabric read port        setup at SS   cfg_clk   -119.7 ps   -172.0 ps   52.3 ps, ``m_axi_rready``
tile commands           setup at SS   clk       -39.2 ps    +47.0 ps    114.4 ps, ``tile_cmd_addr[7]``
configuration port      setup at SS   cfg_clk   +600.5 ps   +597.0 ps   27.3 ps, ``s_axil_araddr[10]``
index link              setup at SS   clk       +12.6 ps    +90.8 ps    49.9 ps, ``idx_ready``
state link              setup at SS   clk       +69.3 ps    +80.6 ps    23.8 ps, ``state_ready``
resets                  setup at SS   clk       +532.1 ps   +563.9 ps   none
scan                    setup at SS   clk       -36.3 ps    -75.0 ps    140.6 ps, ``scan_in[5]``
fabric read port        hold at FF    clk       -94.2 ps    -111.0 ps   82.3 ps, ``m_axi_arid[3]``
tile commands           hold at FF    clk       -88.6 ps    -102.0 ps   63.3 ps, ``tile_cmd_tile[14]``
configuration port      hold at FF    cfg_clk   -110.8 ps   -110.3 ps   22.3 ps, ``s_axil_araddr[2]``
index link              hold at FF    clk       -93.9 ps    -89.5 ps    30.1 ps, ``idx_data[31]``
state link              hold at FF    clk       -93.8 ps    -88.5 ps    50.6 ps, ``state_addr[1]``
resets                  hold at FF    clk       -90.6 ps    -98.3 ps    7.7 ps, ``rst_n``
scan                    hold at FF    clk       -94.2 ps    -79.9 ps    36.7 ps, ``scan_in[1]``
======================  ============  ========  ==========  ==========  ================================

A chip that was timed with the 3.0 models must be timed again with the 4.0
models. The worst ports that lost are ``m_axi_rready`` from ``cfg_clk``
(52 ps: the same eight gates and inverters after ``u_csr.lite_hold`` as in
release 3.0, but one OR2 now drives three loads, 55 against 27 ps, and two
of the inverters are smaller), the scan pins as ``func`` times them
(``scan_out[6]``, -75.0 ps; in ``shift``, where they are used, setup keeps
+4.65 ns at SS against 3.0's +4.74 ns), and the fabric read port in hold at
FF (17 ps). The tile commands and both links gained.

The tile commands' worst port, ``tile_cmd_ready`` (section Release 3.0),
starts at ``u_csr.reset`` in all three releases. Stage by stage (``make
handoff-port-path PATH_PORT=tile_cmd_ready``, setup at SS):

=========  ==========  ==============  =====================================  =========  ==========
release    clock at    register to     gates after the register               arrival    slack
           register    output                                                 at pin
=========  ==========  ==============  =====================================  =========  ==========
2.0        223.4 ps    109.5 ps        AND3, INV, NOR2, BUFx3, port buffer    583.5 ps   +131.5 ps
3.0        227.1 ps    63.9 ps         five inverters of the reset tree,      643.2 ps   -39.2 ps
                                       OR3, INVx1, port buffer
4.0        205.2 ps    76.8 ps         three inverters of the reset tree,     557.0 ps   +47.0 ps
                                       NOR3, port buffer
=========  ==========  ==============  =====================================  =========  ==========

The 60 ps that release 3.0 lost beyond the period's shift came from that
synthesis taking ``tile_cmd_ready`` from the fifth level of the reset
register's inverter tree. Release 4.0's synthesis takes it from the third
level and its register is reached 22 ps earlier, so 4.0 does not keep the
loss: the port has 86 ps more than in release 3.0. The structure is the
synthesis's choice and not held by any constraint, so a later synthesis
may move it again. ``tile_cmd_tile[5]``, which lost the most of any single
tile-command port in release 3.0, has +579.2 ps in release 4.0 (3.0:
+504.3 ps, 2.0 at 1.25 ns: +693.0 ps).

Release 4.1, revision 1.2 with spare cells
------------------------------------------

Release 4.1 is revision 1.2 at ``clk`` 1.066 ns and ``cfg_clk`` 2.132 ns,
laid out again with spare cells for metal-only changes. Its function,
registers, ``ID`` (0x544C4402), latencies in cycles, ports, pins, outline,
supply straps, port budgets and constraints are release 4.0's. It was laid
out afresh from release 4.0's synthesis, so its views replace release 4.0's
as a whole, and it replaces release 4.0 as the grade's base for the chip.
``make spare-handoff`` builds them into ``build/spare/handoff`` and runs the
same checks as on release 4.0's views, against its own pin table (pin table
of release 4.1), whose pins equal release 4.0's. Figures in this section
come from run 025 and the level's first whole sign-off run, unless a line
says otherwise.

Spare cells
~~~~~~~~~~~

The block holds 1,149 spare cells in 97 groups, 135.2 um2 or 1.50% of the
standard-cell area of the final layout. Every instance is named
``spare_gNNN_KIND`` (``spare_g041_nand2``, say), so a ``[frozen]`` table or
a script can find them by pattern.

=========  ====================  ==========  =============  =======  ========
kind       cell                  full group  channel group  count    area um2
=========  ====================  ==========  =============  =======  ========
``tiehi``  TIEHIx1                1          0              81       3.5
``tielo``  TIELOx1                1          1              97       4.2
``inv``    INVx1                  1          1              97       4.2
``nand2``  NAND2x1                1          1              97       8.5
``nor2``   NOR2x1                 1          1              97       8.5
``aoi21``  AOI21x1                1          0              81       9.4
``oai21``  OAI21x1                1          0              81       9.4
``aoi22``  AOI22x1                1          1              97       14.1
``xor2``   XOR2x1                 1          0              81       14.2
``xnor2``  XNOR2x1                1          0              81       14.2
``flop``   SDFHx1                 1          0              81       29.5
``buf2``   BUFx2                  1          1              97       7.1
``buf4``   BUFx4                  1          0              81       8.3
=========  ====================  ==========  =============  =======  ========

The cells are RVT, but in every other group the NAND2 and the BUFx4 are LVT
(88 cells), since a metal change cannot move a threshold later. There are
81 full groups of thirteen cells: one in each 16 um square that has at
least 48 um2 of rows, and one beside the registers of each unit
(configuration registers, decoder, shadow, prefetcher, aligner). Each pair
channel holds two channel groups of six cells, at a quarter and three
quarters of its height. The group list is ``flow/settings/spare_groups.tcl``,
generated from the floorplan by ``flow/spare_plan.tcl``.

==========================  ======  ======  ====================
place                       groups  spares  farthest cell (um)
==========================  ======  ======  ====================
west strip                  21      273     16.7
north strip                 11      143     16.1
between the buffer rows     11      143     15.4
above the shadow row        9       117     15.7
beside the macro rows       27      351     16.0
pair channels               18      122     15.1
==========================  ======  ======  ====================

The last column is the largest grid distance (x plus y) from a logic cell to
the nearest group's centre; no cell is more than 16.71 um from one. The 78
spare cells that stand in the read table's placement region belong to it.

.. image:: tld_spare_groups.png
   :width: 560
   :alt: spare groups of release 4.1, highlighted on the routed layout

How a metal-only change uses them:

* A gate: the spare's inputs are taken off its group's tie net
  (``spare_gNNN_low``) and joined to the signals, and its output to the
  load. Only wires and vias change.
* A flip-flop: its clock pin is already on an ungated ``clk`` leaf of the
  tree, so a change adds no clock sink. D is joined to the new logic and QN
  to the load. SE and SI stay on the tie net, so the flip-flop stays off
  the scan chains; a synchronous reset takes the group's NAND2 or NOR2.
* A tie swap: a reset value or an ``ID`` bit moves from the group's TIELO to
  its TIEHI.
* A hold or slew fix takes the BUFx2 or BUFx4.

Every spare and tie cell was set FIRM as soon as it stood on its sites, and
``make spare-check-final`` shows that none moved, changed size or kind
between then and the final layout, so a later change compared by
sign-off's ``[frozen]`` table with ``base_layers`` kept starts from a base
that the build does not move.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

Sign-off reads setup at +12.5 ps at SS (release 4.0: +12.0 ps), at the read
ID match, and hold at +21.5 ps at SS and +8.8 ps at FF (+28.5 and +6.8 ps).
The flow's timing of the final layout by group, setup at SS:

========================  ===========  ===========
group                     release 4.0  release 4.1
========================  ===========  ===========
line read                 +3.8 ps      +67.4 ps
read ID match             +11.9 ps     +15.2 ps
record-length loop        +45.9 ps     +46.2 ps
write fan-out             +180.3 ps    +146.9 ps
fetch select at macros    +97.8 ps     +115.1 ps
clock-gate enable         +76.9 ps     +105.2 ps
port paths                +13.4 ps     +34.4 ps
other internal            +14.2 ps     +31.0 ps
========================  ===========  ===========

Each pair gate now hangs behind a clock buffer of its own, so its clock pin
sees 16 to 17 ps of slew and the stage takes 79 to 90 ps. The buffer
macros' clock pins lie 5.4 to 23.1 ps after the mean arrival of the
aligner registers that capture the line (release 4.0: 38.8 ps before to
18.1 ps after). Most of the line read's gain came from its repair margin:
its worst path has 644 ps of logic after the macro output, against 720 ps.

Power at TT on the sustained workload at 1.066 ns is 70.4 mW (release 4.0:
70.0 mW). The 81 spare flip-flops on the ``clk`` tree draw 0.09 mW and the
clock buffers 0.12 mW more; the rest is the repair's larger cells. The
block's static drop is 0.64% on VDD and 0.61% on VSS (0.69% and 0.65%),
within the block's share of 1.22% and 1.14% (``spare-check-drop``).

Clock insertion, as sign-off reports the mean arrival at the registers and
as ``make handoff-macro-clock`` reads the arrival at each macro's clock pin
(both releases' views read the same way for this table):

==========================================  =====================  =====================
item                                        release 4.0            release 4.1
==========================================  =====================  =====================
mean insertion, ``clk``                     230 ps SS, 133 ps FF   232 ps SS, 136 ps FF
mean insertion, ``cfg_clk``                 230 ps SS, 128 ps FF   246 ps SS, 137 ps FF
buffer macros' clock pins, SS (16)          204 to 261 ps          251 to 269 ps
shadow banks' clock pins, SS (8)            225 to 267 ps          228 to 250 ps
buffer macros' clock pins, FF (16)          125 to 158 ps          145 to 153 ps
shadow banks' clock pins, FF (8)            131 to 170 ps          135 to 150 ps
==========================================  =====================  =====================

Arcs that moved
~~~~~~~~~~~~~~~

As for release 4.0, ``checks/port_slack_diff.py`` reads the two builds'
``handoff-check-timing`` results; these slacks count from the clock ports
and include the clock insertion, and sign-off's slack check, which counts
the budgets from the registers' mean arrival, passes on every port.

======================  ============  ========  ==========  ==========  ================================
interface               check         clock     4.0 worst   4.1 worst   largest loss of one port
======================  ============  ========  ==========  ==========  ================================
fabric read port        setup at SS   clk       -123.3 ps   -93.2 ps    91.0 ps, ``m_axi_arid[3]``
fabric read port        setup at SS   cfg_clk   -172.0 ps   -129.5 ps   none
tile commands           setup at SS   clk       +47.0 ps    +9.6 ps     99.0 ps, ``tile_cmd_addr[23]``
tile commands           setup at SS   cfg_clk   +8.2 ps     -26.8 ps    35.0 ps, ``tile_cmd_ready``
configuration port      setup at SS   cfg_clk   +597.0 ps   +486.4 ps   110.6 ps, ``s_axil_wready``
index link              setup at SS   clk       +90.8 ps    +81.4 ps    35.0 ps, ``idx_data[47]``
state link              setup at SS   clk       +80.6 ps    +26.3 ps    54.3 ps, ``state_valid``
state link              setup at SS   cfg_clk   +63.4 ps    -6.6 ps     70.0 ps, ``state_valid``
scan                    setup at SS   clk       -75.0 ps    -81.2 ps    85.5 ps, ``scan_out[8]``
fabric read port        hold at FF    clk       -111.0 ps   -96.9 ps    33.5 ps, ``m_axi_rresp[0]``
tile commands           hold at FF    clk       -102.0 ps   -112.4 ps   31.7 ps, ``tile_cmd_addr[37]``
configuration port      hold at FF    cfg_clk   -110.3 ps   -118.6 ps   17.2 ps, ``s_axil_wdata[7]``
index link              hold at FF    clk       -89.5 ps    -99.2 ps    13.6 ps, ``idx_data[1]``
state link              hold at FF    clk       -88.5 ps    -98.5 ps    10.0 ps, ``state_ready``
scan                    hold at FF    clk       -79.9 ps    -82.9 ps    46.5 ps, ``scan_in[3]``
======================  ============  ========  ==========  ==========  ================================

A chip that was timed with the 4.0 models must be timed again with the 4.1
models. The tile commands and the state link lost the most at SS (up to 99
and 70 ps on single ports), and the fabric read port gained 30 ps.

Release 4.2, revision 1.3 as a metal-only change
------------------------------------------------

Release 4.2 is revision 1.3 made in the metal and via layers of release
4.1's routed layout. Parts built as revision 1.3 use release 4.1's base
masks unchanged and new masks for M1 to M4 and V1 to V3 only. Its views in
``build/metal/handoff`` replace release 4.1's for those parts. Ports, pins,
outline, supply straps, clock trees and every cell are release 4.1's.
Release 4.2 is commit 0e8ebd4: ``make signoff`` from a clean checkout
signed it off with the six other configurations (run 033), and its release
run passed (run 034). Its final netlist is proved against revision 1.3's
RTL in two steps (run 032).

What software sees
~~~~~~~~~~~~~~~~~~

``ID`` reads 0x544C4403, and ``IRQ_ENABLE`` reads 0x0C0 after
``cfg_rst_n``, so parity errors and unmatched read beats raise ``cfg_irq``
without a write. After a ``cfg_rst_n`` alone with ``ERROR`` bit 6 or 7 set,
``cfg_irq`` rises at the first ``cfg_clk`` edge after the reset, where
revision 1.2 kept it low until software wrote ``IRQ_ENABLE``. A driver that
wants the old behaviour writes 0 to ``IRQ_ENABLE`` after each reset. The
interface's Configuration port and Resets sections give the rules.

Spares taken
~~~~~~~~~~~~

=====================  =====  ==================================================
spare                  group  nets it drives and reads
=====================  =====  ==================================================
``spare_g013_xor2``    g013   drives ``irq_enable[6]``'s D from its old D logic
                              and the inverted ``cfg_rst_n`` copy ``net8709``
``spare_g012_xor2``    g012   the same for ``irq_enable[7]``
``spare_g012_inv``     g012   inverts ``s_axil_rdata[0]``'s old D logic
``spare_g012_oai21``   g012   drives ``s_axil_rdata[0]``'s D from the inverted
                              read load ``net2554``, the inverted word-0 decode
                              ``_014248_`` and the inverter
=====================  =====  ==================================================

The change record (``build/metal/flow/eco/tld_metal_change.txt``) lists
every pin. Of the 1,149 spares, 1,145 remain, with every kind still in
every full group except g012 (no XOR2, INV or OAI21 left) and g013 (no
XOR2). ``make metal-spare-check`` prints the spares left by kind and place
for the next change.

Masks made again
~~~~~~~~~~~~~~~~

The GDS comparison (``make metal-gds-compare``) finds M2, M3, M4, V1, V2 and
V3 changed, all inside (4.7, 16.6) to (26.4, 26.9) um from the die's lower
left corner, and every other layer, every layer below M1 among them, the
same. Sign-off's ``frozen`` check keeps V4 and M5 to M9 (run 029).

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ==============  ==============  =============
register                     setup at SS     hold at SS      hold at FF
===========================  ==============  ==============  =============
``irq_enable[6]``            +636.7 ps       +143.1 ps       +63.0 ps
``irq_enable[7]``            +635.4 ps       +141.0 ps       +60.9 ps
``s_axil_rdata[0]``          +379.1 ps       +87.3 ps        +32.0 ps
===========================  ==============  ==============  =============

These are the change stage's figures on extracted wires (run 029).

Arcs that moved
~~~~~~~~~~~~~~~

Against release 4.1's SS model, 39 of 896 arcs moved by more than 0.5 ps,
all on the configuration port: the setup of ``s_axil_araddr`` by up to
42.1 ps, ``s_axil_arvalid`` 55.3 ps, ``cfg_rst_n`` 59.2 ps,
``s_axil_awaddr``, ``s_axil_awvalid`` and ``s_axil_wvalid`` 40.6 ps and
``s_axil_wdata[6]`` and ``[7]`` up to 78.9 ps, with holds moving by at most
20.9 ps; ``cfg_clk``'s minimum period in the model moved by 28.9 ps. At FF
37 arcs moved, by at most 35.4 ps. The largest move, 78.9 ps, is far below
the configuration port's setup slack at SS in release 4.1 (+486.4 ps in the
table above), but a chip timed with release 4.1's models must be timed
again with these. The moves were read with ``checks/liberty_diff.py``; the
chip-level slack with the 4.2 models was not computed here.

Release 4.3, revision 1.4
-------------------------

Release 4.3 is revision 1.4 laid out afresh by release 4.1's flow and
settings, with two small keep-outs in the core's north-west corner. Its
ports, pins, outline, supply straps, port budgets, constraints and spare
groups are release 4.1's, and so is its ``ID`` (0x544C4403, as revision
1.3). Its views in ``build/repair/handoff`` replace those of releases 4.1
and 4.2 as a whole. ``make repair-handoff`` builds them and runs the same
checks as on release 4.1's views, against the pin table of release 4.3,
whose pins equal release 4.1's. Release 4.3 is commit c4f9f61: ``make
signoff`` from a clean checkout signed it off with the five other
configurations (run 036), and its release run passed (run 037). Figures in this section come from run 035
unless a line says otherwise; run 036 built the level again from a clean
checkout and signed it off with the same figures (its ``record`` compares
them), and the views handed off are that build's.

What software and the chip see
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three faults of revisions 1.0 to 1.3 are mended (interface specification,
section Revisions), and software written for revision 1.3 runs unchanged.
The configuration port's ready signals now fall with ``cfg_rst_n`` within
the cycle, so the timing models have combinational arcs from ``cfg_rst_n``
to ``s_axil_arready``, ``s_axil_awready`` and ``s_axil_wready``. At the
grade's budgets that path has 2,132 - 2 x 939 - 35 = 219 ps, and the block
leaves 101.8 ps of it at SS. The chip must therefore bring
``cfg_rst_n`` within its 939 ps budget, like the other configuration
inputs, and reset the AXI4-Lite master with it (see Resets).

Spare cells
~~~~~~~~~~~

The 97 groups and 1,149 spare cells are release 4.1's, placed afresh at
the same places, so the tables of release 4.1 hold, with every spare free:
the four that release 4.2 took in g012 and g013 are spares again. The
farthest logic cell is 16.73 um from a group.

Timing, power and drop
~~~~~~~~~~~~~~~~~~~~~~

=============================  =====================  =====================
figure                         release 4.1 (run 027)  release 4.3 (run 035)
=============================  =====================  =====================
setup at SS                    +12.5 ps               +26.4 ps
hold at SS, FF                 +21.5, +8.8 ps         +33.2, +9.4 ps
shift setup at SS              +4.61 ns               +1.85 ns
power at TT on the workload    70.4 mW                70.4 mW
drop VDD, VSS                  0.64%, 0.61%           0.64%, 0.64%
port skew, clock skew          36.2, 49.2 ps          34.7, 48.4 ps
cells synthesized, placed      49,228, 62,666         48,176, 61,425
SLVT share                     10.8%                  12.9%
=============================  =====================  =====================

The worst setup path is still the read ID match (``m_axi_rid[3]`` to the
read table's order registers). The shift mode's worst path is now
``cfg_rst_n`` to the ready signals, timed against the shift budgets of
4 ns each way at 10 ns.

Arcs that moved
~~~~~~~~~~~~~~~

Every arc moved against release 4.1's models, since the block was
synthesized and laid out again. At SS, in the hand-off check's timing of
the block from the clock ports, the slack of ``cfg_rst_n`` fell from
1,042.4 to 109.9 ps and that of the three ready signals from 486 to 592 ps
to 110 to 118 ps, all through the new arcs, and their hold slack from 390
to 440 ps to 68 to 76 ps. The other 1,262 port slacks that moved by more
than 0.5 ps moved both ways, by up to 259 ps (the setup of
``state_addr[4]``). A chip timed with the models
of release 4.1 or 4.2 must be timed again with these. The moves were read
from the hand-off timing check's block sessions of runs 035 and of release
4.1's rebuild; the chip-level slack with the 4.3 models was not computed
here.
