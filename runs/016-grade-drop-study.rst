Run 016: drop study and power grid of the 938 MHz grade
=======================================================

At 938 MHz the macros draw 2.35 mW a buffer macro and 1.41 mW a shadow bank
in sign-off's count, and the workload's cells about 17% more than at
800 MHz. We first took sign-off's drop of release 2.0's routed layout with
the grade's powers, then solved its grid with each layer nearly lossless in
turn, then built five grids. Drop studies use ``flow/ir_study.tcl`` (run with
OpenROAD, as in run 006) with the instance powers of a sign-off drop run
(``flow/ir_powers.py``), fed over the M9 straps. On every layout where both
were taken, the study's worst drop equalled sign-off's to 0.01%.

Release 2.0's grid at 938 MHz
-----------------------------

``signoff run signoff/tld_fast.toml --only ir -D layout=...`` on release
2.0's final layout (run 013's DEF), with the grade's design file, so the
workload ran at 1.066 ns::

  drop/VDD 1.412 % (at most 3), 9.88 mV at u_shadow.g_bank[5].u_bank.u_macro (180.127, 23.328)
  drop/VSS 1.3203 % (at most 3), 9.24 mV at u_shadow.g_bank[7].u_bank.u_macro (208.585, 22.944)

That is 131.9 mW, 112.7 mW of it in the macros, over the block's share of
1.22% on VDD and 1.14% on VSS. With release 2.0's placed layout and these
powers, each layer group made nearly lossless in turn gave:

===========================  ==========  ==========
case                         VDD         VSS
===========================  ==========  ==========
as drawn                     1.41%       1.32%
rails (M1, V1, M2)           1.41%       1.32%
stack (V2 to V4, M3, M4)     1.05%       0.97%
M5, V5                       1.07%       0.97%
M6, V6                       0.76%       0.78%
M7, V7                       1.03%       1.00%
M8, V8                       1.30%       1.29%
===========================  ==========  ==========

The worst nodes were all in the shadow banks (8.4 to 9.9 mV, against at
most 7.4 mV on a buffer macro). A bank's current leaves through its M4 bars
and the macro grid's M5 straps, and then runs sideways along M6 to the M7
straps. M7 is already at 0.544 um, the widest width that the kit allows on
M6 and M7, and its pitch is tied to M9's. M8 carries little of the drop.

Grids on release 2.0's netlist
------------------------------

Four grids were placed with release 2.0's netlist (so that instance names
matched the powers) and the grade's constraints, and judged by the study
on the placed layout.

====  ======================================================  ==========  ==========
grid  change against release 2.0                              VDD         VSS
====  ======================================================  ==========  ==========
1     macro grid M6 straps (0.288 um, pitch 10.8 um)          6.42%       5.79%
2     grid 1 and macro M5 at pitch 2.16 um                    not solved  not solved
3     macro M5 at pitch 2.16 um                               1.14%       1.21%
4     grid 3 and core M6 at 0.416 um                          1.01%       1.07%
====  ======================================================  ==========  ==========

M6 straps in the macro grid make the grid generator drop the core's M6 over
every macro and its halo, so a bank's M6 reaches only the M7 straps over it,
and banks 0, 1 and 5 have no M7 strap of one net over them (37 to 45 mV).
Grid 3 still left bank 7 at 1.21% on VSS, because its only VSS M7 strap
lies on its west edge. Grid 4 met both shares, but its detailed route left
3,640 V6 cut-spacing markers on the supply nets over the macros: a 0.416 um
M6 strap under a five-row V6 array leaves 36 nm at each edge, where the
macro grid puts a one-row array 2 nm from the main one. At 0.288 um and
0.544 um the edge is too narrow for a cut. Grids 3 and 4 routed with no
overflow (at 1.25 ns, since release 2.0's netlist misses 1.066 ns).

The grade's own layout
----------------------

Grid 5 is grid 3 with the core's M6 at 0.544 um, built by the grade's flow
(trial g5). It met timing (+18.8 ps in the flow, +22.7 ps setup and +8.8 ps
hold at FF at sign-off) and routed with no marker, but sign-off's drop was::

  drop/VDD 1.2601 % (at most 3), 8.82 mV at clkbuf_4_12__f_clk (47.79, 94.77)
  drop/VSS 1.2437 % (at most 3), 8.71 mV at _070400_ (93.825, 95.58)

The banks were no longer worst. The worst nodes were cells in the lower
row's pair channels at the row channel, led by a clock buffer. The study of
g5's final layout with its own powers:

===========================  ==========  ==========
case                         VDD         VSS
===========================  ==========  ==========
as drawn                     1.26%       1.24%
rails (M1, V1, M2)           0.94%       0.95%
stack (V2 to V4, M3, M4)     1.19%
M5, V5                       1.11%
M6, V6                       1.25%
M7, V7                       1.13%
M8, V8                       1.22%
===========================  ==========  ==========

The rails now carry the most. A cell in a 12 um pair channel reaches an M5
strap of the core grid (pitch 10.8 um) through up to about 10 um of 18 nm
rail. The same study on g5's placed layout read only 0.93%, because the
clock trees are not there yet, so this grid had to be judged on the final
layout. Grid 6 (trial g6) halves the core's M5 pitch to 5.4 um. Each M5
pair takes 10 of a pair channel's 250 M5 tracks, and the write bus uses up
to 192 of them in release 2.0. The study of g6's final layout, with g5's
powers (131 of 132 mW matched by name), gave 0.93% on VDD and 0.95% on VSS.
g6 also routed with no marker and no overflow, and met timing with
+28.8 ps setup and +10.8 ps hold at FF in the flow. It is the committed
grid, and ``make fast-final`` came out byte for byte equal to trial g6.

=======================  ================  ============  ============
grid                     release 2.0       g5            g6
=======================  ================  ============  ============
core M5                  0.12 um, 10.8 um  as 2.0        0.12, 5.4 um
core M6                  0.288 um          0.544 um      0.544 um
macro M5                 pitch 4.32 um     pitch 2.16    pitch 2.16
drop VDD, VSS            1.41%, 1.32%      1.26%, 1.24%  0.93%, 0.95%
setup, flow, SS          (1.25 ns)         +18.8 ps      +28.8 ps
hold, flow, FF                             +9.1 ps       +10.8 ps
=======================  ================  ============  ============

Sign-off's drop run on g6's final layout (the committed build)::

  drop/VDD 0.9341 % (at most 3), 6.54 mV at u_shadow.g_bank[5].u_bank.u_macro (180.127, 23.328)
  drop/VSS 0.9509 % (at most 3), 6.66 mV at u_shadow.g_bank[7].u_bank.u_macro (208.585, 22.944)

``checks/drop_share.py`` passes it: 0.29 points under the VDD share and
0.19 under the VSS share. The worst nodes are the shadow banks again.

Not checked: electromigration (the kit gives no limits), and the drop at
the chip's bumps, which the chip's grid adds on top of the block's.
