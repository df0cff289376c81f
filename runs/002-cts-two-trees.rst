Run 002: clock trees, macro clock pins and the cfg_clk balance
==============================================================

The first clock trees on the placed block of run 001 (59,637 cells),
with SS and FF loaded in one session, clock wires estimated as M5, and
timing repaired after the SDC was read again with the trees built. Four
tries decided how the SRAM clock pins join the tree and how cfg_clk is
brought to clk.

Trees as built
--------------

The tree builder gave clk's 10,230 sinks 511 buffers in up to seven
levels, and cfg_clk's 79 registers a tree of two levels::

  Clock net "clk"      Latency 238.6 - 261.9 ps, skew 23.3 ps, wire 15781 um
  Clock net "cfg_clk"  Latency 77.2 - 78.1 ps, skew 0.9 ps, wire 159 um

The two clocks exchange data every cycle, so cfg_clk launching 170 ps
before clk captures showed as a hold miss of 117 ps at SS before repair.
Buffers at the root of cfg_clk now bring its mean register arrival to
clk's, one at a time at SS: nine BUFx2 (LVT) gave 240.6 ps against
238.3 ps. The FF corner follows, since the chain and the tree are both
LVT buffers.

Macro clock pins
----------------

The SRAM clock pins are taken off the clock net before the tree is
built and put back afterwards, each behind a BUFx6f of its own. Where
that buffer hangs decided the latency at the 24 macros and the number
of hold buffers:

=====================================  ==================  =========  ============
macro buffer fed from                  macro latency (SS)  setup WNS  hold buffers
=====================================  ==================  =========  ============
input net of the nearest buffer that   87 to 289 ps        -1.7 ps    3,187
drives any register
output net of the nearest leaf         up to 327 ps        -0.6 ps    5,335
input net of the nearest leaf whose    213 to 289 ps       -2.6 ps    3,304
loads are all registers (kept)
=====================================  ==================  =========  ============

In the first try the nearest buffer was at times high in the tree, so
one macro was clocked 150 ps ahead of its registers. Hanging the macros
behind a leaf clocks them up to 90 ps late, and every macro input then
needs that much more hold: of the hold misses at FF before repair, 836
were on ``wd_in`` pins, 131 on flop D pins and 21 on SI. The kept form
clocks a macro about when the registers beside it are clocked.

Setup paths of scan_en
----------------------

With scan_en free, its paths to every SE pin and clock gate are timed at
1.25 ns from a 625 ps input budget. They are false in both modes
(functional mode holds scan_en at 0, shift runs at 10 ns), but repair
chained inverters into the scan_en tree to meet them, and on global
routes they showed as 7,136 failing endpoints (-738 ps). The stages after
placement now set a setup false path from scan_en after reading the SDC,
and keep its hold checks.

Result
------

=====================  ============  ============
figure                 first try     kept
=====================  ============  ============
setup WNS, SS (ps)     -1.7          +1.2
setup TNS, SS (ps)     -9.6          0
hold WNS, SS (ps)      +33.3         +30.6
hold WNS, FF (ps)      +10.3         +10.0
cfg_clk mean (ps)      about 80      240.6
hold buffers           3,187         3,079
cells                  62,824        62,707
=====================  ============  ============

Figures are on placement estimates. The clock skew that
``report_clock_skew`` gives for clk (187 ps) is set by the ten clock
gates, whose clock pins are reached 90 ps early by design. Between
registers the spread is 23 ps at SS.
