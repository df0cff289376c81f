Run 013: releases 1.0 and 1.1 rebuilt and the compact derivative signed off from a clean checkout
===============================================================================================

``make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 COMPACT_SIGNOFF_FLAGS=--record``
ran on a fresh clone of commit b7e190d with an empty build folder. It took
136 minutes, of which the three sign-off runs took 105 (30, 30 and 31
minutes, one after the other). Every step passed.

Release 1.0's synthesis and layout and revision 1.1's ECO came out with run
010's final DEFs and netlists::

  sha256sum -c runs/released.sha256
  build/flow/final/tld_final.def: OK
  build/flow/final/tld_final.v: OK
  build/eco/flow/final/tld_final.def: OK
  build/eco/flow/final/tld_final.v: OK

The compact derivative's synthesis gave the same netlist as revision 1.1's
(the two files compare equal), and its layout the same final DEF as trial 2
of run 012 (sha256 9abd477d). Its views, own checks and proofs::

  PASS: .../compact/handoff/tld.lef is 215.244 x 166.590 um as the die, its 694 signal pins and VDD and VSS equal the DEF's
  PASS: timing models SS FF TT: every port with its arcs, 3864 port slacks agree with the block
  PASS: tld integrates from its hand-off views at SS FF
  PASS: doc/integration_pins_compact.rst equals a fresh run on .../compact/handoff/tld.def
  floorplan: pass starting utilization 62.5% (frozen 62.5%, cells 7161.6 um2, macros 14236.3 um2)
  floorplan: all rules hold
  slvt_share: pass .../compact/flow/final/tld_final.def: 2485 of 63381 cells SLVT (3.9%, LVT 7342, RVT 53554, limit 32%)
  clock_tree: PASS
  scan_shift: PASS, 16 chains, 10341 flops
  (the equivalence proof of the final netlist against revision 1.1's RTL passed in 30 s)

Then the three sign-off runs::

  SIGNOFF PASS tld: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_eco: 31 passed; not applicable: antenna, rebuilt, levels
  PASS  faults       16 of 16 items passed, 421 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tld_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The release 1.0 and revision 1.1 runs compared their figures with the
record (20 of 20 each). The compact run used ``--record``, so it wrote 18
figures for ``tld_compact`` to ``runs/signoff.csv`` and compared none.
The drop goal (``ir_drop_pct`` at most 1.22) was added to
``signoff/tld_compact.toml`` after this run, on its figure.

Figures
-------

=================================  ================  ================  ================
figure                             release 1.0       revision 1.1      release 2.0
=================================  ================  ================  ================
die                                39,941 um2        39,941 um2        35,858 um2
starting utilization               56.0%             56.0%             62.5%
setup WNS at SS                    +41.4 ps          +41.3 ps          +35.1 ps
hold WNS at SS and FF              +25.5, +7.4 ps    +25.5, +7.4 ps    +25.7, +6.7 ps
shift setup at SS                  +4.76 ns          +4.76 ns          +5.05 ns
timed endpoints                    55,413            55,573            55,573
drop VDD, VSS                      1.22%, 1.14%      1.22%, 1.14%      1.21%, 1.13%
power at TT                        113.0 mW          113.0 mW          112.8 mW
cells synthesized, placed          51,881, 62,926    51,943, 63,119    51,943, 63,381
standard-cell area                 8,865.7 um2       8,893.2 um2       8,880.2 um2
SLVT share                         5.6%              5.6%              3.9%
wire length                        585 mm            590 mm            594 mm
coverage lines, branches           99.8%, 99.7%      99.8%, 99.7%      99.8%, 99.7%
mutants all, control               29/30, 19/20      29/30, 19/20      29/30, 19/20
indices a cycle, branch, target    3.41, 5, 5        3.41, 5, 5        3.41, 5, 5
=================================  ================  ================  ================

The derivative's worst setup path at SS runs inside the decoder
(``u_decoder.s2_total[0]`` to ``u_decoder.previous[31]``, +35.1 ps), with the
fabric read path from ``m_axi_rid`` to the prefetcher's beat line next at
+39.5 ps. Its worst hold path at FF is the configuration port's write data
(``s_axil_wdata[2]`` to ``u_csr.write_data_saved[2]``, +6.7 ps). Sign-off's
drop is 8.47 mV (1.21%) on VDD and 1.13% on VSS, as the drop study of run
012 gave on the placed layout. Clock insertion at SS is 224 ps for ``clk``
and 233 ps for ``cfg_clk`` (132 and 129 ps at FF).

Not run or not judged
---------------------

Sign-off's ``frozen``, ``rebuilt`` and ``levels`` checks have nothing to
judge in the derivative's configuration, and the kit has no antenna rules.
No second clean build was made. The drop figures rest on typical-only macro
views and on sign-off's activity from a run without cell delays, as the
run's notes say.
