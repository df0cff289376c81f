Run 024: release 4.0's slack into the buffer macros, before the spare layout
============================================================================

Release 4.1 moves the buffer pairs' clock pins earlier to give the line
read back its margin, and the same pins capture every path into the
macros. Before any layout change we timed release 4.0's final layout (run
022's build, final DEF sha256 55cdcdb5) with two more groups in the timing
study: the write fan-out now starts at the write buffer's registers as well
as the R register (``g_buffer*.u_buffer.buffer_*`` beside
``u_prefetch.beat_*``), and the fetch select is split at the buffer macros'
pins (``fetch select at macros``, ``addr_in`` and ``ce_in``). The study
ran as::

  make timing-study STUDY_BUILD=build/gated/flow STUDY_STAGE=final \
    STUDY_MARGIN_PS=400 FUNC_SDC=constraints/tld_fast_func.sdc

with the flow's extraction, setup at SS and hold at SS and FF. The margin
was raised from 150 to 400 ps, since the write fan-out has no endpoint
within 150 ps.

========================  ========  =========  =========  ==============================
group                     setup SS  hold SS    hold FF    worst setup endpoint
========================  ========  =========  =========  ==============================
line read                 +3.8      over 400   over 400   u_aligner.queue[77]
write fan-out             +180.3    +78.3      +17.4      u_low.u_macro/wd_in[14], pair 6
fetch select at macros    +97.8     +128.4     over 400   u_low.u_macro/addr_in[4], pair 7
clock-gate enable         +76.9     +252.1     +121.2     pair 3's gate, ENA
fetch select (the rest)   +99.0     +57.8      +25.3      u_aligner.fetch_slot[1]
read ID match             +11.9     +53.5      +22.2
whole block               +3.8      +29.4      +6.8
========================  ========  =========  =========  ==============================

The worst write fan-out path starts at pair 6's ``buffer_full`` register,
not at the data: 804.8 ps of data path, one logic stage and eight buffers
to the write enable fan-out. Moving a pair's clock pins earlier by some
32 ps, as the plan intends, leaves about +148 ps there, about +66 ps at the
fetch select into the macros and about +45 ps at the gates' enables, since
each gate's clock pin moves with its pair. Hold into the macros gains what
setup loses. None of these three limits the move, so the line read can be
given some 30 ps without a new miss elsewhere.

Not checked here: sign-off's own timing of these groups. Sign-off reads
release 4.0 at +12.0 ps against the flow's +3.8 ps.

Line read launch and the gap to sign-off
----------------------------------------

The records disagreed on the line read's launch, and sign-off read the
layout 8.2 ps better than the flow, where release 3.0's two figures had
agreed within 0.5 ps. Two studies were added and run on the final layouts
of releases 3.0 and 4.0 (OpenROAD on the final DEF, 4 threads)::

  make line-read-launch LAUNCH_BUILD=build/gated/flow LAUNCH_STAGE=final
  make slack-gap GAP_BUILD=build/gated/flow GAP_SIGNOFF=build/signoff/tld_gated/timing/func/SS

The first gives each buffer pair's clock arrival against the mean of the
1,059 aligner queue and preload registers that capture the line (SS, late,
the flow's extraction):

=======================================  ===============  ===============
figure                                   release 3.0      release 4.0
=======================================  ===============  ===============
buffer macro pins against the mean       -8.6 to +11.7    -38.8 to +18.1
gate stage, CLK to macro pin             no gates         90 to 100
gate clock slew                          no gates         28 to 106
worst path                               pair 3 low to    pair 6 high to
                                         ``queue[53]``    ``queue[77]``
launch at the macro pin                  265.0            286.2
logic after the macro output             668.5            719.9
capture at the register (early)          218.1            223.7
pessimism removal                        8.9              14.5
slack                                    +64.2            +5.0
=======================================  ===============  ===============

The final layout's line read launches 21.2 ps later than release 3.0's and
its logic is 51.4 ps slower; the later capture, more pessimism removal and
a shorter setup time give 13.3 ps back. Run 022 had carried run 020's
statement about the first layout after the clock stage (265.2 ps in both)
over to the final layout, which was wrong. Run 020's "62 ps after the queue
register" is a true sum, but it takes the early, derated capture from the
late launch; against the capturing registers' mean, pair 6's pins come
16.8 and 18.1 ps late. Both records and the integration notes are
corrected.

The second study times the worst endpoints with the flow's extraction and
with sign-off's. Both timers find ``u_aligner.queue[77]`` worst. The flow
reads +3.8 ps from pair 6, sign-off +12.0 ps from pair 4. Along pair 6's
path the 8.2 ps split as follows:

==========================================================  =======
part                                                        ps
==========================================================  =======
the flow's timer against OpenROAD, same DEF and extraction  +1.2
sign-off's extraction in place of the flow's                +7.2
sign-off's worst moves to pair 4's path                     -0.2
==========================================================  =======

The flow's extraction gives the data nets more capacitance (``_077368_/Y``
7.09 against 6.59 fF), which costs pair 6's short wires 9.1 ps in cells;
sign-off's gives the wires more resistance, 1.4 ps back. Pair 4's path has
two long wires that lose with that resistance what they gain on
capacitance, so it becomes sign-off's worst. The clocks, the 35 ps of
uncertainty, the derates and the pessimism removal agree within 0.5 ps. In
release 3.0 the two extractions also moved single line read endpoints by
-4.3 to +3.9 ps; the 0.5 ps agreement there was at a port path of the read
ID match with little wire, and the worst line reads of the two timers
happened to land within 0.6 ps.

Not checked here: the clock tree stage of either layout, hold, and every
group but the line read. The first spare-cell layouts later showed a second
cause of disagreement, which run 025 traces: the port budgets' reference
register is picked when the constraints are read.
