Run 018: release 3.0
====================

Release 3.0 is commit 357a67e. It differs from commit 247596e, which run 017
built from a clean checkout, only in documents, run records, the recorded
sign-off figures and the README's picture, so the release run used run 017's
build in the same clone::

  signoff run signoff/tld_fast.toml --release -j 8

It took 36 minutes and ended::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 379 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars hold: nothing is pending, every check passed or had
nothing to judge (frozen and rebuilt have no table, antenna has no rule in
the kit, and no macro is a hardened block for levels), and the record
check passed all 20 items against the figures that run 017 recorded in
``runs/signoff.csv``. The figures are run 017's: setup +28.3 ps at SS, hold
+32.6 ps at SS and +10.7 ps at FF, shift +4.74 ns, 132.1 mW at TT, drop
0.93% on VDD and 0.95% on VSS, 3.41 indices a cycle, branch 5 and target 5
cycles.

CI passed on a clean clone of 357a67e in 9 minutes 14 seconds (``make ci``
544 s, the function checks 412 s), with the grade's placement, the proof of
its placed netlist (52 s), its early run and its placed-layout checks as
the fourth job.

Not made: a release run on a second clean build of 357a67e.
