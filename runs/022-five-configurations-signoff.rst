Run 022: make signoff of all five configurations from a clean checkout
======================================================================

A fresh clone of commit 93ad89e with an empty build folder ran::

  make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2

Two configurations went side by side, each from its build to its sign-off
run, since three sign-off runs did not fit in this machine's 48 GB (run
021). A sampler wrote the memory in use and the load average every 5 s.

=======================  ===============================================
figure                   run 022
=======================  ===============================================
wall time                63 min 56 s (``signoff: five configurations in
                         63 min``), make's exit status 0
memory in use, peak      34,710 MB of 48,330 MB (22:02, two sign-off
                         runs side by side)
memory in use, two       16 to 34.7 GB
sign-off runs going
largest single process   9.8 GB resident
load average             11.4 on 15 cores over the run (0.9 to 21.7)
=======================  ===============================================

Results
-------

::

  SIGNOFF PASS tld_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_gated: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  signoff: five configurations in 63 min

The clone lay outside the project's folder, where sign-off finds no lock to
compare with, so ``lock`` had nothing to judge in these runs; run 023 runs
from the project's folder and compares it. Every ``record`` check passed 20
of 20 items against ``runs/signoff.csv``, ``tld_gated``'s against the
figures of its first whole run (run 021). The faults checks caught 16 of 16
(``tld``), 3 of 3 (``tld_eco``), 17 of 17 (``tld_compact`` and
``tld_fast``) and 18 of 18 (``tld_gated``); the goals passed 4 of 4, 5 of 5,
5 of 5 and 6 of 6.

``released-check`` found releases 1.0 to 3.0 with the final DEFs and
netlists of runs 010, 013 and 017::

  build/flow/final/tld_final.def: OK
  build/flow/final/tld_final.v: OK
  build/eco/flow/final/tld_final.def: OK
  build/eco/flow/final/tld_final.v: OK
  build/compact/flow/final/tld_final.def: OK
  build/compact/flow/final/tld_final.v: OK
  build/fast/flow/final/tld_final.def: OK
  build/fast/flow/final/tld_final.v: OK

Revision 1.2's final DEF has sha256 55cdcdb5 and its final netlist
afd373de, as in run 021 and run 020's layout E. All 105 figures of its
sign-off report equal run 021's except the bench's own simulation time.
Releases 1.0 to 3.0 gave the figures in the README again.

Revision 1.2's checks before its sign-off run
---------------------------------------------

* RTL proof against revision 1.1 (``gated-equiv-rtl``): the mapping proved
  against revision 1.2's reference in 9 s and against revision 1.1's in
  37 s (the checker exited 0 in both), after the macro clock check found the 24
  macros each gated by its own ``ce_in``.
* Function (``gated-function``): the locked bench on revision 1.2 through
  sign-off (``design`` and ``bench`` passed), the gating assertions on both
  revisions, the port comparison (all 12 cases the same at every port over
  every edge, 30,143 ``clk`` edges in ``rings``), the fault
  ``line_gate_no_reset`` differing in 3 of 12 cases (``branch``, ``reset``,
  ``rings``), and the four-state workload run of revision 1.1.
* Clock gates: 34 gates with ``scan_en`` on the test enable in the
  synthesized, placed and final netlists.
* Own checks of the final layout: scan shift through all 16 chains (10,341
  flops), the X check, SLVT 8.3% (5,049 of 60,997 cells), floorplan
  (release 2.0's outline, 62.3% starting utilization against the frozen
  62.5%), clock balance (``clk`` 229.6 and ``cfg_clk`` 231.4 ps mean at SS,
  at most 300.9 ps), the withdrawn macro, and the drop shares (0.6896% of
  1.22% on VDD, 0.6454% of 1.14% on VSS).
* Hand-off checks on its views in ``build/gated/handoff``: LEF, netlist,
  SPEF and SDC, the pin table (``doc/integration_pins_gated.rst``), the
  timing models within tolerance at every port, and the integration top.
* Proof of the final netlist against revision 1.2's RTL: the checker exited 0
  after 12 s.

Power by part, before and after
-------------------------------

``flow/power_parts.py`` on the sign-off power folders of ``tld_fast``
(release 3.0) and ``tld_gated`` (revision 1.2) of this run, at TT on the
workload at 1.066 ns. Release 3.0's parts equal run 019's to the last digit.

==============================  =======  ==============  =======  ==============
part (mW)                       count    release 3.0     count    release 4.0
==============================  =======  ==============  =======  ==============
macros, specification figure    24       48.880          24       48.880
macros, clock pins                       60.563                   4.913
macros, leakage and other pins           3.250                    3.200
flip-flops, line state          4,096    4.628           4,096    0.215
flip-flops, write buffer        1,104    0.078           1,104    0.078
flip-flops, prefetcher          1,488    1.575           1,488    1.574
flip-flops, aligner             1,211    1.543           1,211    1.559
flip-flops, decoder             993      1.322           993      1.323
flip-flops, shadow              1,116    1.234           1,116    1.234
flip-flops, configuration       325      0.326           325      0.326
flip-flops, other               8        0.009           8        0.009
clock buffers                   478      4.608           489      2.693
clock gates                     10       0.005           34       0.021
other cells                     132,200  4.034           132,215  3.991
total                                    132.055                  70.015
==============================  =======  ==============  =======  ==============

The measure came out 0.1 mW under the high end of run 019's estimate (70.0
to 70.2 mW) and 5.0 mW under the goal. The macros' clock pins came out at
the estimate to the last digit (4.913 mW), since each gate passes one edge
pair in each cycle with ``ce_in`` high and the activity is the same. The
clock buffers drew 2.69 mW, within the estimate's 2.57 to 2.77 mW, with 11
more buffers than release 3.0 (the 24 gate-stage buffers and the late
order registers' buffers among them). The macros' leakage and other pins
drew 0.050 mW less, all of it switching on their input pins (0.082 against
0.132 mW); we did not trace which nets toggle less.

Slack by path group, before and after
-------------------------------------

The flow's timing of each final layout (``make timing-study
STUDY_STAGE=final STUDY_MARGIN_PS=150``, the flow's extraction, setup at
SS), worst slack of each group in ps:

====================  ===========  ===========
group                 release 3.0  release 4.0
====================  ===========  ===========
line read             +64.8        +3.8
record-length loop    +65.8        +45.9
beat bypass           over 150     +138.9
read ID match         +28.8        +11.9
clock-gate enable     +118.0       +76.9
fetch select          +99.4        +97.8
cfg_clk paths         +57.8        +45.9
port paths            +46.3        +13.4
other internal        +56.9        +14.2
total                 +28.8        +3.8
====================  ===========  ===========

The index accumulator, shadow compare and write fan-out have no endpoint
within 150 ps in either. Release 3.0's clock-gate enable group holds its
ten old gates' enables. The line read lost 61 ps. On the final layouts its
worst path launches 21 ps later than in release 3.0 (pair 6's macro pin at
286.2 ps against pair 3's at 265.0 ps, SS, late), and its logic after the
macro output is 51 ps slower (719.9 against 668.5 ps); a later capture, more
pessimism removal and a shorter setup time give 13 ps back. Sign-off's setup
slack is +12.0 ps, 8.2 ps more than the flow's +3.8 ps, at the same endpoint
(``u_aligner.queue[77]``). Most of it is the extraction: the flow's gives the
data nets more capacitance than sign-off's, which costs the short-wired path
from pair 6 7.2 ps. These figures were added after run 024 traced them
(``make slack-gap``, ``make line-read-launch``).

Not checked here: the chip's own drop at 938 MHz, and the macros' power and
timing, which rest on typical views and the specification's figures.
