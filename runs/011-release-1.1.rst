Run 011: release 1.1
====================

``signoff run signoff/tld_eco.toml --release -j 8`` ran on commit 6aced97,
in the clone and build folder of run 010. Between run 010's commit
(4a1abaf) and 6aced97 only the recorded figures, the run records, the
integration notes with their arc comparison (``checks/liberty_diff.py``),
and the picture script and its make targets were added; no input of the
flow, the ECO or a check changed, so the build of run 010 is the build of
6aced97. The run took 39 minutes with a CI run on the same
machine::

  PASS  frozen       7 of 7 items passed
  PASS  goals        7 of 7 items passed
  PASS  faults       3 of 3 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS tld_eco: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open: no pending list exists, and the release bars passed. The
record check compared the run's figures with the 18 that run 010 wrote for
``tld_eco``, and all lay within 2% (the slacks within 2% of the period).
Release 1.1 is commit 6aced97, the ECO on release 1.0 (commit c6fcb21).

The figures equal run 010's: setup +41.3 ps and hold +25.5 ps at SS, hold
+7.4 ps at FF, drop 1.22% on VDD and 1.14% on VSS, 113.0 mW at TT, 51,943
cells synthesized and 63,119 placed, mutants 29 of 30 and 19 of 20 with the
survivors of release 1.0 (12 and 96), coverage 99.8% of lines and 99.7% of
branches.

A release run on a second clean build of 6aced97 was not made.
