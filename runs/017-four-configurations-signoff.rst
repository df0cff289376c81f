Run 017: make signoff of all four configurations from a clean checkout
======================================================================

A fresh clone of commit 247596e with an empty build folder ran::

  make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2 FAST_SIGNOFF_FLAGS=--record

Two configurations went side by side, each from its build to its sign-off
run. The whole run took 109 minutes, against 136 minutes for three
configurations one after the other in run 013. At times both
streams ran single-threaded steps (the drop runs and sign-off's timing
audits), and the load average then stayed between 3 and 7 on 15 cores.

Results
-------

::

  SIGNOFF PASS tld_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS tld_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_eco: 31 passed; not applicable: antenna, rebuilt, levels
  signoff: four configurations in 109 min

The grade's run was its first whole run, with --record, so its 18 figures
went to ``runs/signoff.csv`` and its ``record`` check had nothing to compare
with. Its faults check caught all 17 faults, the new ``drop_share_vss``
among them, and so did release 2.0's. ``released-check`` found releases
1.0, 1.1 and 2.0 with the final DEFs and netlists of runs 010 and 013::

  build/flow/final/tld_final.def: OK
  build/flow/final/tld_final.v: OK
  build/eco/flow/final/tld_final.def: OK
  build/eco/flow/final/tld_final.v: OK
  build/compact/flow/final/tld_final.def: OK
  build/compact/flow/final/tld_final.v: OK

Releases 1.0 and 1.1 passed with record 20 of 20 (faults 16 of 16 and 3 of
3), with setup +41.4 and +41.3 ps, hold +7.4 ps at FF and drop 1.22%, as in
run 010. Release 2.0 passed with record 20 of 20 and faults 17 of 17.

The grade's figures from sign-off's report:

=============================  ===================================
figure                         release 3.0
=============================  ===================================
setup at SS, FF, TT            +28.3, +216.1, +152.8 ps
hold at SS, FF, TT             +32.6, +10.7, +18.8 ps
shift setup at SS              +4.74 ns
clock arrival clk, SS and FF   229.9, 134.6 ps
clock arrival cfg_clk          237.2, 130.5 ps
clock skew, port skew          31.2, 19.3 ps
power at TT                    132.1 mW (112.7 mW macros)
drop VDD, VSS                  0.93%, 0.95%
cells                          48,751 synthesized, 60,044 placed
die                            35,857.5 um2, 67.7% filled
indices a cycle, branch,       3.41, 5 and 5 cycles
target
coverage, mutants              99.8% lines, 99.7% branches,
                               29 of 30, 19 of 20
DRC, router markers            0, 0
=============================  ===================================

The project's own checks on the grade's final layout passed: scan shift
through all 16 chains (10,341 flops), the X check, SLVT 10.2% (6,150 of
60,044 cells), the floorplan (release 2.0's outline, 62.2% starting
utilization against the frozen 62.5%, no pin within 5 um of a macro), clock
balance (``clk`` 228.5 ps and ``cfg_clk`` 237.3 ps mean at SS, at most
265.6 ps), the withdrawn macro (synthesized and final netlists, placed and
final DEFs, GDS), the drop shares (0.9341% of 1.22% on VDD, 0.9509% of
1.14% on VSS), and the hand-off checks on its views (LEF 215.244 x
166.590 um with 694 pins, netlist, SPEF and SDC, the pin table, timing
models with 3,864 port slacks within the tolerance, and the integration
top). The equivalence proof of its final netlist against revision 1.1's RTL
took 28 s.

Release 2.0's drop-share check gave 1.2099% of 1.22% on VDD and 1.1313% of
1.14% on VSS, as in run 013.

The grade's slack by path group on its final layout (``make timing-study
STUDY_MARGIN_PS=150``, the flow's extraction, setup at SS)::

  group                  worst ps endpoints  under      TNS ps  logic  buf/inv  data ps  wire %
  line read                  64.8         0    334         0.0     12        0    908.6     5.2
  record-length loop         65.8         0     87         0.0     15        5    918.6     1.9
  index accumulator             -         0      0           -
  shadow compare                -         0      0           -
  write fan-out                 -         0      0           -
  beat bypass                   -         0      0           -
  read ID match              28.8         0    134         0.0     12        5    414.8     3.6
  fetch select               99.4         0    554         0.0     12        6    877.7     3.1
  cfg_clk paths              57.8         0     13         0.0     23        2    895.8     1.3
  port paths                 46.3         0    604         0.0      7        6    411.1     2.9
  other internal             56.9         0    310         0.0     22        2    928.3     0.7
  total                      28.8         0   2036         0.0
    line read: g_buffer[3].u_buffer.u_low.u_macro -> u_aligner.queue[53]$_DFF_P_/D
    record-length loop: u_aligner.queue[32]$_DFF_P_ -> u_decoder.s1_lanes[126]$_DFFE_PP_/D
    read ID match: m_axi_rid[2] -> u_prefetch.entry_order[7][3]$_DFFE_PP_/D
    fetch select: u_aligner.fetch_slot[3]$_DFFE_PP_ -> g_buffer[4].u_buffer.u_high.u_macro/addr_in[4]
    cfg_clk paths: u_csr.command[1]$_SDFF_PP0_ -> u_csr.indices[31]$_SDFF_PP0_/D
    port paths: m_axi_arready -> u_prefetch.entry_slot[15][3]$_DFFE_PP_/D
    other internal: u_decoder.previous[0]$_SDFFE_PP0P_ -> u_decoder.out_entry[116]$_DFFE_PP_/D

The index accumulator, the shadow compare, the write fan-out and the beat
bypass have no endpoint within 150 ps of failing. Sign-off's setup slack
(+28.3 ps) and the flow's (+28.8 ps) agree within 0.5 ps here.

Not checked here: the chip's own drop at 938 MHz, and the macros' power and
timing, which rest on typical views and the specification's scaled powers.
