Run 021: make signoff with three streams, and the gated level's first whole run
===============================================================================

Release 3.0's ``make signoff`` ran two configurations side by side and
often left the machine far from full (run 017). With five configurations we
tried three streams on this machine (15 cores, 48,330 MB of memory), with a
sampler writing the memory in use and the load average every 5 s.

A fresh clone of commit 950f3a8 with an empty build folder ran::

  make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=3 GATED_SIGNOFF_FLAGS=--record

An earlier clone of 74ac08c stopped after one minute in
``gated-equiv-rtl``: its job changed into a folder that make had looked up
before the recipe made it, so the job ran in the home folder and found
no input. Commit 950f3a8 looks the folder up when the job runs.

What happened
-------------

The three layouts of the first streams (releases 2.0, 3.0 and revision 1.2)
were built in 11 minutes. Revision 1.2's final DEF came out with sha256
55cdcdb5, the DEF of run 020's layout E, and release 3.0's with d475b33c,
as recorded in ``runs/released.sha256``. Memory stayed under 13 GB while
the streams built layouts and views.

From 20:48 the three sign-off runs of ``tld_compact``, ``tld_gated`` and
``tld_fast`` ran side by side, each with eight jobs. Memory in use rose to
47,555 MB at 20:54, with routing audits of 6.8 GB and a netlist reader of
6.3 GB among the jobs, and the kernel stopped ``tld_fast``'s sign-off
process (7.3 GB resident) for want of memory. Make then let the two running
sign-off runs finish and stopped without starting releases 1.0 and 1.1,
33 minutes after the start.

====================================  =====================  ==============
time (sampled every 5 s)              sign-off runs going    memory in use
====================================  =====================  ==============
20:37 to 20:47 (layouts and views)    none or one partial    1.3 to 12.6 GB
20:48 to 20:54                        three                  25.8 to 47.6 GB
20:55 to 21:04                        two                    20.3 to 26.4 GB
====================================  =====================  ==============

So two sign-off runs of eight jobs fit in this machine's memory with about
20 GB to spare, and three do not. ``make signoff`` keeps two streams (run
022).

Results
-------

::

  SIGNOFF PASS tld_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_gated: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  make[1]: *** [Makefile:132: signoff-tld_fast] Killed

The ``lock`` check is not applicable in a clone outside the project's own
folder, which has no lock to compare with; the release run compares it (run
023).

This was ``tld_gated``'s first whole run, with --record, so its 18 figures
went to ``runs/signoff.csv`` (commit 93ad89e) and its ``record`` check had
nothing to compare with. Its faults check caught all 18 faults, the new
``clock_gate_test_enable`` among them, and its goals passed 6 of 6
(``power_mw`` at most 75). Every own check, hand-off check, proof and
drop-share check of the level passed in the streams before it.

===============================  =====================================
figure (sign-off's report)       revision 1.2
===============================  =====================================
setup at SS, TT, FF              +12.0, +159.1, +226.3 ps
hold at SS, TT, FF               +28.5, +16.0, +6.8 ps
shift setup at SS                +4.65 ns
clock arrival clk, SS and FF     229.9, 132.5 ps
clock arrival cfg_clk            230.4, 128.0 ps
clock skew, port skew            66.5, 48.7 ps
power at TT                      70.015 mW (57.0 mW macros)
drop VDD, VSS                    0.69%, 0.65% (drop-share run)
cells                            49,228 synthesized, 60,997 placed
die                              35,857.5 um2, 67.8% filled
indices a cycle, branch, target  3.41, 5 and 5 cycles
coverage, mutants                99.8% lines, 99.7% branches,
                                 29 of 30, 19 of 20
===============================  =====================================

Clock and port skew are about twice release 3.0's (31.2 and 19.3 ps): the
macro pins now sit on their own gated stages, placed where they meet their
registers' arrival, and the read table's order registers are clocked 20 ps
late on purpose (run 020). Sign-off's clock checks pass (16 of 16).

Not done in this run
--------------------

Releases 1.0 and 1.1 were not built and ``released-check`` did not run;
``tld_fast``'s sign-off was cut off. Run 022 repeats the whole with two
streams.
