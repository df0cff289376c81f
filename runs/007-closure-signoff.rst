Run 007: closure on the fixed outline, from a clean checkout
============================================================

With the outline written into the floorplan script, the new power grid
(run 006), ``scan_en`` timed in the shift mode, the parity case in the
bench and the hand-off checks in place, ``make signoff
SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty ``build/`` on
eight threads. It rebuilt synthesis, layout, views and checks, and ran the
whole sign-off. The RTL is unchanged since its freeze (03d0cc2).

First attempt (commit 515bf7a)
------------------------------

Every check but one passed. The X check's fault was caught by the check but
not recognised, since the check printed only the last three lines of its
log::

  FAIL  faults       15 of 16 items passed, 470 s
          fail xcheck_read_response: the command exited with 2 and did not
          print 'BENCH FAIL: cfg_clk control output unknown'

The check now prints its first five failures (commit 69934bc). Nothing in
the design or its other checks changed.

Second attempt (commit 69934bc)
-------------------------------

A new clone and an empty ``build/`` again. The project's own checks passed
first::

  floorplan: pass core 222.912 x 171.450 um and die 227.232 x 175.770 um, as frozen
  floorplan: pass starting utilization 56.0% (cells 7150.1 um2, macros 14236.3 um2)
  floorplan: pass 10309 scan flops on 16 chains
  scan_shift: PASS, 16 chains, 10309 flops
  slvt_share: pass .../tld_final.def: 3505 of 62926 cells SLVT (5.6%, LVT 4518, RVT 54903, limit 32%)
  clock_tree: clk mean 225.0 ps, cfg_clk mean 245.2 ps, largest insertion 274.0 ps at SS
  withdrawn_macro: pass (synthesized and final netlists, placed and final DEF, GDS)
  BENCH PASS (four-state X check, case errors)

then the hand-off checks::

  PASS: .../tld.lef is 227.232 x 175.770 um as the die, its 694 signal pins and VDD and VSS equal the DEF's, OBS covers the core ... on M1, M2, M3, M4, M5, M6, M7
  PASS: .../tld.v has 62950 instances, no physical cell, and links to the SS Liberty with no missing cell or pin; tld.spef, tld_SS.spef, tld_FF.spef, tld_TT.spef annotate every net with a load; ...
  PASS: timing models SS FF TT: every port with its arcs, 3864 port slacks agree with the block ...
  PASS: tld integrates from its hand-off views at SS FF: every pin that its model times is on a constrained path of the top, and check_setup is clean
  PASS: .../integration_pins.rst equals a fresh run on .../tld.def

and the whole run::

  PASS  faults       16 of 16 items passed, 491 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The shift mode now times ``scan_en``. Its worst setup paths all start
there, the worst at a clock gate's test enable::

  4.7551 Startpoint: scan_en (input port clocked by clk) | Endpoint: u_prefetch.u_beat_gate.u_cell
  4.8648 Startpoint: scan_en (input port clocked by clk) | Endpoint: u_aligner.slot_stale[48]$_SDFF_PP0_

and the timed endpoints rose from 45,094 to 55,413, the scan flops' SE
pins among them.

=============================  ===================  ====================
figure                         run 005              run 007
=============================  ===================  ====================
setup at SS                    +36.8 ps             +41.4 ps
hold at SS / FF                +25.3 / +8.7 ps      +25.5 / +7.4 ps
shift setup at SS              +5.27 ns, no         +4.76 ns, ``scan_en``
                               ``scan_en`` paths    paths timed
timed endpoints                45,094               55,413
static drop VDD / VSS          2.97% / 2.73%        1.22% / 1.14%
power at TT                    112.8 mW             113.0 mW
logic cells placed (taps and   63,321               62,926
fill not counted)
SLVT share                     2.8%                 5.6%
wire on M7                     41.7 mm              32.4 mm
total wire                     586.9 mm             585.1 mm
coverage, lines / branches     99.8 / 99.7%         99.8 / 99.7%
mutants, all / control         29/30, 19/20         29/30, 19/20
faults of the own checks       none listed          16 of 16 caught
=============================  ===================  ====================

The synthesized netlist is the frozen one (51,881 cells), and the placed
count holds 62,926 logic cells besides 6,272 taps and 89,352 fill cells.
M7 carries less signal wire than before although its straps doubled. The
mutant draw now includes the parity case (the sign-off bench compiles the
project's model of the shadow bank), and the same two survive: a reset
write of one context's segment count that the next tile start overwrites
(12), and a held main-ring write in buffer 5 that the next tile start
clears before any read (96). No output shows either.

Not run here: the release bars (run 008), and a drop analysis with the
chip's bumps, which the integration notes leave to the chip.
