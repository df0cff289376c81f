Run 034: release 4.2
====================

Release 4.2 is commit 0e8ebd4 (tag v4.2). Its build is run 033's, made in
a clean clone beside the locked files (six configurations from bb71174,
``tld_metal`` and the released check after 1d573e3); the commits from
1d573e3 to 0e8ebd4 change records and documents only, so no stage's inputs
changed. In that clone, moved to 0e8ebd4, the release run was::

  signoff run signoff/tld_metal.toml --release -j 8 --out build/signoff/release_metal

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       17 of 17 items passed, 169 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  rtl          7 of 7 items passed, 637 s
  PASS  goals        11 of 11 items passed, 0 s
  PASS  faults       9 of 9 items passed, 64 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld_metal: 31 passed; not applicable: antenna, rebuilt, levels

It took 14 minutes and left nothing open. Its figures equal runs 030 and
033 and release 4.1's: setup +12.5 ps, hold +8.8 ps at FF, 70.415 mW,
drop 0.643% VDD, 48,991 cells synthesized (revision 1.3, for the proofs),
cells added, removed, resized and moved 0, nets rerouted 12.

Not done: a second clean build for the release run; it reused run 033's.
