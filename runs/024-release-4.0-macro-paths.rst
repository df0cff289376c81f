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
