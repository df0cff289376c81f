Run 010: release 1.0 rebuilt and revision 1.1 signed off from a clean checkout
===============================================================================

``make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 ECO_SIGNOFF_FLAGS=--record`` ran
on a fresh clone of commit 4a1abaf with an empty build folder. It took 88
minutes. Release 1.0's synthesis and layout came out bit for bit as in run
007 (the final DEF and its summary compare equal), its views and own checks
passed, and its sign-off gave SIGNOFF PASS with 30 checks and the record 20
of 20 against run 007. The ECO then ran on that database, and every step
after it passed::

  eco_patch: 32 registers added, 32 registers with new inputs (32 pins), 285 gates copied
  PASS: timing models SS FF TT: every port with its arcs, 3864 port slacks agree with the block
  PASS: tld integrates from its hand-off views at SS FF
  floorplan: all rules hold
  scan_shift: PASS, 16 chains, 10341 flops
  slvt_share: pass .../eco/flow/final/tld_final.def: 3511 of 63119 cells SLVT (5.6%)
  (the equivalence proof of the final netlist against the patched RTL passed in 34 s)
  SIGNOFF PASS tld_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The revision 1.1 run used ``--record``, so its record check wrote 18
figures for ``tld_eco`` to ``runs/signoff.csv`` and compared none. The ECO's
layout is the same as trial E of run 009 with the two later fixes (new flops
spread over seven clk leaves, the port taps started at the port buffers).

Figures
-------

=================================  ================  ================
figure                             release 1.0       revision 1.1
=================================  ================  ================
setup WNS at SS                    +41.4 ps          +41.3 ps
hold WNS at SS and FF              +25.5, +7.4 ps    +25.5, +7.4 ps
shift setup at SS                  +4.76 ns          +4.76 ns
timed endpoints                    55,413            55,573
drop VDD, VSS                      1.22%, 1.14%      1.22%, 1.14%
power at TT                        113.0 mW          113.0 mW
cells synthesized, placed          51,881, 62,926    51,943, 63,119
standard-cell area                 8,865.7 um2       8,893.2 um2
registers                          10,309            10,341
flops on clk chains 0 to 14        682 each          714 on chain 2
coverage lines, branches           99.8%, 99.7%      99.8%, 99.7%
mutants all, control               29/30, 19/20      29/30, 19/20
=================================  ================  ================

Sign-off's ``[frozen]`` comparison with release 1.0's layout, against the
ECO's goals:

================  ======  ====  ============================================
figure            goal    run   note
================  ======  ====  ============================================
cells_moved       0       0     every start cell locked
cells_added       380     345   317 of the patch, 20 setup and slew buffers,
                                8 hold buffers
cells_removed     listed  152   old read-mux gates, each named in the
                                generated ``[frozen]`` table
cells_resized     none    0     start cells were kept from sizing
nets_rerouted     1,000   797   sign-off's count of nets whose wires differ
================  ======  ====  ============================================

The goals come from the patch. The patch holds 317 cells (285 gates and 32
flops), and the goal of 380 leaves a fifth of that for repair. The trials
of run 009 added 28 and 29 repair cells where repair was held to the
change, and 151 where a hold margin let it reach other paths, which the
goal would catch. The nets of the change are the 317 new ones, the 254
distinct nets that the patch reads (245 cell outputs and 9 port inner
nets), the 32 old read-data nets and the inputs of the 152 swept gates, and
the clock leaves and chain links of the new flops, about 800 in all; 1,000
leaves room for the router's rerouted neighbours. The ECO stage's own count
of nets whose pins changed was 627 (``tld_eco_change.txt``); sign-off
counts every net whose wires differ, neighbours that the router moved
included.

The added cells sit in two groups (``make eco-pictures``, added cells in
green): the counter beside the configuration registers near the west edge,
and the new read-mux gates in a strip towards the read-data flops. Two
inverters sit at the ``idx_valid`` and ``state_valid`` port buffers on the
south edge.

.. image:: ../doc/tld_eco_region.png
   :width: 600

The counter's flops are on chain 2, which grew from 682 to 714 flops, and on
seven clk leaves that each hold at most 32 sinks, as the tree builder left
its largest leaf. The clk mean arrival moved from 227.3 to 227.4 ps at SS.

Not run here: the release run of ``tld_eco`` (run 011), and CI of the
landing commit.
