Run 023: release 4.0
====================

Release 4.0 is commit 13940f6 (tag ``v4.0`` in the project's own
repository). It differs from commit 93ad89e, which run 022 built from a
clean checkout, only in documents, run records, the README's picture and
the Makefile's comments, so the release run used run 022's build. That
clone was moved beside the project's folder, where sign-off finds the lock,
and brought to 13940f6 by a fast-forward pull; ``git status`` was clean.
It ran::

  signoff run signoff/tld_gated.toml --release -j 8

It took 15 minutes 26 seconds and ended::

  PASS  lock         3 of 3 items passed, 0 s
  ...
  PASS  mutants      2 of 2 items passed, 781 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       18 of 18 items passed, 132 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld_gated: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars hold: nothing is pending, the lock equals the one it was
copied from (3 of 3), every check passed or had nothing to judge (frozen
and rebuilt have no table, antenna has no rule in the kit, and no macro is
a hardened block for levels), and the record check passed all 20 items
against the figures that run 021 recorded in ``runs/signoff.csv``. All 105
figures of the report equal run 022's except the bench's own simulation
time: setup +12.0 ps at SS, hold +28.5 ps at SS and +6.8 ps at FF, shift
+4.65 ns, 70.015 mW at TT (goal at most 75 mW), drop 0.69% (sign-off's
``ir``), 3.41 indices a cycle, branch 5 and target 5 cycles, 49,228 cells
synthesized, 60,997 placed.

Notes of sign-off that stand as written, as in release 3.0: the ``rtl``
check compares with ``scan_en`` at 0 and leaves the 16 ``scan_out`` pins
out, and 6 of its 32,995 compare points (``u_decoder.s1_beats``) rest on
20,000 random cycles rather than a proof; the macros' timing views are
typical only; glitch power is left out; the DRC deck ran on 75 of the
die's 374 windows. The two surviving mutants are the ones listed in the
README since release 1.0 (survivors 12 and 96).

CI passed on a clean clone of 025fe9d in 5 minutes 23 seconds (``make ci``
320 s), with the gated level's placement, the proof of its placed netlist
(20 s), its early run, its placed-layout checks and its function checks as
the fifth job; the commits after it up to 13940f6 change documents only.

Not made: a release run on a second clean build of 13940f6.
