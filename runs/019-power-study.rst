Run 019: power by part of release 3.0, and an estimate for revision 1.2
=======================================================================

Release 3.0 draws 132.1 mW at TT on the workload at ``clk`` 1.066 ns. Most
of it is spent on clock edges that change nothing: every macro and every
line-state flop is clocked in every cycle. Revision 1.2 gates each buffer
pair by its ``ce_in``, each shadow bank by its enable and each context's
``line_valid`` and ``line_error`` (512 flops) by the cycles that can update
them. We split release 3.0's sign-off power by part, measured how often the
new gates would open on the workload, and estimated revision 1.2 from the
two. Every release 3.0 figure here comes from run 017, the sign-off of
release 3.0 from a clean checkout of 247596e.

How sign-off counts a macro
---------------------------

The power run writes one row per leaf instance to ``power/instances.tsv``.
For a macro that row holds only what its Liberty states. In the macro
libraries of the power folder the ``clk`` pin costs 1.345 pJ on each rising
and each falling edge, whatever ``ce_in`` is, every other input 0.013 pJ a
toggle, and leakage is 128.9 uW. At 938 MHz that is 2.52 mW a macro on the
clock pin alone, 2.65 to 2.67 mW a row in all.

The specification's figures (2.35 mW a ``fakeram_256x64`` and 1.41 mW a
``fakeram7_256x34``, ``macro_mw`` in the limits file) are not in any row.
Sign-off adds them to the sum of the rows, so that every macro counts as
active whatever it does::

  instances.tsv, all rows             83.175 mW
  16 x 2.35 + 8 x 1.41                48.880 mW
  power_mw in report.json            132.055 mW
  macro_power_mw in report.json      112.693 mW  (48.880 + 63.813 in the macro rows)

So a release 3.0 buffer macro counts 2.35 mW plus 2.66 mW. Clock gating can
only reduce the second part.

Release 3.0 by part
-------------------

``flow/power_parts.py`` sums ``instances.tsv`` by part. It takes the power
folder, the final netlist and the limits file, and reads the workload's
activity and ``report.json`` next to the power folder. Flip-flops are
grouped by their register names. Clock buffers are the buffers and
inverters reached by tracing ``clk`` and ``cfg_clk`` through buffers and
clock gates in the netlist. A macro's clock pin power is its ``clk`` toggle
rate in the activity times the pin's energy in the macro's Liberty. The
script fails if the parts miss sign-off's total by more than 0.1 mW. In run
017's checkout::

  flow/power_parts.py build/signoff/tld_fast/power build/fast/flow/final/tld_final.v \
    signoff/tld_fast.limits.toml

==============================  =======  =========  =========  =======  ========
part (mW)                       count    internal   switching  leakage  total
==============================  =======  =========  =========  =======  ========
macros, specification figure    24                                      48.880
macros, clock pins                       60.563                         60.563
macros, leakage and other pins           0.024      0.132      3.094    3.250
flip-flops, line state          4,096    4.627      0.000      0.001    4.628
flip-flops, write buffer        1,104    0.077      0.000      0.000    0.078
flip-flops, prefetcher          1,488    1.559      0.015      0.001    1.575
flip-flops, aligner             1,211    1.469      0.073      0.001    1.543
flip-flops, decoder             993      1.193      0.128      0.000    1.322
flip-flops, shadow              1,116    1.231      0.003      0.000    1.234
flip-flops, configuration       325      0.324      0.001      0.000    0.326
flip-flops, other               8        0.009      0.000      0.000    0.009
clock buffers                   478      1.223      3.384      0.001    4.608
clock gates                     10       0.004      0.001      0.000    0.005
other cells                     132,200  1.206      2.751      0.078    4.034
total                                                                   132.055
==============================  =======  =========  =========  =======  ========

The flip-flops add up to 10.714 mW and the clock buffers and gates to
4.614 mW, which are sign-off's own sequential and clock groups to the last
digit. The write buffer is already behind its own gate in release 3.0, and
its 1,104 flops draw 0.08 mW. The 8 flops of ``other`` are the chunk
buffers' ``beat_held``. The line state is 40% of the flops and 43% of their
power.

The workload's macro accesses, as the fraction of cycles with ``ce_in``
high in sign-off's activity:

=================  =======================  ==================
macros             ``ce_in`` duty           accessed a cycle
=================  =======================  ==================
buffer macros      5.9% to 7.4% (each)      1.076 macros
shadow banks       10.6% to 11.5% (each)    0.871 macros
all 24                                      1.947 macros
=================  =======================  ==================

Line-state duty
---------------

Revision 1.2's line gate opens on reset, a beat for the context (the
chunk buffer's ``write_valid`` or ``beat_held``), ``buffer_full``, a slot
clear or a ring clear of the context. We simulated revision 1.1's RTL
(``make eco-source``) on the workload case as sign-off's activity run does
(``+case=workload +seed=1 +period_ns=1.066``, random seed 1), with a
counting module bound into every ``tld_chunk_buffer`` of a scratch build.
The RTL and the testbench were not changed, and the bench passed (3.41
indices a cycle). The run has 2,921 ``clk`` edges, 16 of them in reset,
the same window as sign-off's activity. The pairs' ``ce_in`` counts from
this run equal sign-off's activity duties to four digits (179 edges, 6.13%,
for pair 0).

A line is set or cleared in a cycle with a write to the pair or a slot or
ring clear, and the line state changes when one of its 512 bits does.

=======  ==========  ==========  ================  ==============  =========
context  gate open   without     a line set or     state changes   pair
                     reset       cleared                           ``ce_in``
=======  ==========  ==========  ================  ==============  =========
0        4.25%       3.70%       3.70%             3.39%           6.13%
1        4.86%       4.31%       4.28%             3.94%           7.22%
2        4.66%       4.11%       4.07%             3.73%           6.92%
3        5.00%       4.45%       4.42%             4.01%           7.39%
4        4.25%       3.70%       3.66%             3.29%           6.16%
5        3.97%       3.42%       3.42%             3.15%           5.92%
6        4.96%       4.42%       4.42%             4.01%           7.12%
7        4.79%       4.25%       4.25%             3.87%           6.92%
mean     4.59%       4.04%       4.03%             3.67%           6.72%
=======  ==========  ==========  ================  ==============  =========

Outside reset the gate is open at most one cycle more than the lines are
updated in each context. Every beat was written to its pair, ``beat_held``
was never high, and ``buffer_full`` was high in 0 to 2 cycles a context.
The 16 reset cycles are 0.55% of the run and make up the rest of the gap. Some clears hit lines that were already clear, so the
state changes less often than it is updated.

Estimate for revision 1.2
-------------------------

Revision 1.2 changes no register and behaves the same at every port, so we
kept every part that the gates do not reach and scaled the rest:

* A macro's clock pin power was multiplied by its own ``ce_in`` duty, since
  its gate passes one clock pulse in each cycle with ``ce_in`` high.
* A line-state flop's internal power was multiplied by its context's gate
  duty (reset included). Its switching is nil and its leakage stays.
* Each clock buffer's power was split over the sinks below it, weighted by
  their clock pin capacitance (0.48 fF a flop, 25 fF a macro, 2.19 fF a
  clock gate). The line-state and macro shares were scaled by the duty of
  the gate that will feed them. Weighted by sink count instead, the result
  is 0.21 mW higher.
* The 24 new gates were given about 1 uW each, as release 3.0's gates draw
  0.3 to 1.8 uW.

=================================  ===========  ============  =========
part (mW)                          release 3.0  revision 1.2  plan
=================================  ===========  ============  =========
macros, specification figure       48.880       48.880        48.9
macros, clock pins                 60.563       4.913         4.9
macros, leakage and other pins     3.250        3.250         3.2
flip-flops, line state             4.628        0.214
flip-flops, other groups           6.086        6.086
flip-flops                         10.714       6.300         about 6.4
clock buffers                      4.608        2.57 to 2.77  about 3.6
clock gates                        0.005        0.03
other cells                        4.034        4.034         4.0
total                              132.055      70.0 to 70.2  about 71
=================================  ===========  ============  =========

Of release 3.0's clock buffer power, 1.74 mW went to the line state, 0.41
mW to the macros and 2.45 mW to the other flops and the gates, by
capacitance. The estimate is 0.8 to 1.0 mW under the plan's, most of it in
the clock buffers, and 4.8 to 5.0 mW under the 75 mW limit of the gated
level. The specification's 48.9 mW is 70% of it.

Checks of the script
--------------------

``flow/power_parts.py`` was seen to fail, with a message and exit status 1,
on each of these inputs: a power folder without ``instances.tsv``, an
``instances.tsv`` with a row whose switching power is not a number, an
activity file with a rate that is not a number, a limits file giving a
buffer macro 2.0 mW (the parts then add up to 126.455 mW against 132.055
mW), release 2.0's netlist with release 3.0's powers, an ``instances.tsv``
missing one macro row, a ``report.json`` without a power figure, and a
netlist with an unbalanced connection list. On a copy of release 3.0's
netlist with one macro's clock behind an ``ICGx2`` named ``u_macro_gate``
and a buffer after it, it counted the gate among the clock gates and the
buffer among the clock buffers, as revision 1.2's layout will need.

Estimated or unchecked
----------------------

The revision 1.2 column is an estimate, since no layout of the gated level
has been signed off. Its clock trees will be built anew, with a subtree after
each of the 24 gates, so the buffer count and the split of tree power will
differ from release 3.0's, and the split by pin capacitance ignores wire.
The line-state flops' internal power was scaled as a whole, although a small
part of it comes from data edges, which gating does not remove. A gated
macro holds its read data where revision 1.1's model drove unknowns, and
the effect of that on the read-data nets and the context mux is not in the
estimate. The duties come from one run of the workload of 2,921 cycles at
seed 1. Power at SS and FF, glitch power and the specification's own macro
figure were not examined.
