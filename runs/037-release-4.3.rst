Run 037: release 4.3
====================

Release 4.3 is commit c4f9f61 (tag v4.3). Its build is run 036's, made in
a clean clone of c97cbb3 beside the locked files. The commits from c97cbb3
to c4f9f61 add release 4.3's files to the released check (2f2a72a), give
the spare check's placed run an option that only CI's placed check of
this level uses (93d807e), and change records and documents; no stage's
inputs changed, and ``make released-check`` in that clone rebuilt nothing.
In that clone, moved to c4f9f61, the release run was::

  signoff run signoff/tld_repair.toml --release -j 8 --out build/signoff/release_repair

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 192 s
  PASS  slack        36 of 36 items passed, 206 s
  PASS  lvs          7 of 7 items passed, 290 s
  PASS  bench        16 of 16 items passed, 500 s
  PASS  coverage     3 of 3 items passed, 522 s
  PASS  rtl          7 of 7 items passed, 664 s
  PASS  gatesim      24 of 24 items passed, 699 s
  PASS  drc          3 of 3 items passed, 818 s
  PASS  ir           2 of 2 items passed, 860 s
  PASS  mutants      2 of 2 items passed, 929 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       20 of 20 items passed, 157 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld_repair: 30 passed; not applicable: frozen, antenna, rebuilt, levels

(an excerpt: the other 15 checks passed too). Its report gives release
true, verdict PASS and no check not run. It took 18 minutes (08:40 to
08:58) and left nothing open. Its figures equal runs 035 and 036: setup
+26.4 ps at SS, hold +9.4 ps at FF, 70.444 mW at TT, 48,176 cells
synthesized, cell area 8,995.8 um2, 3.41 indices a cycle; the final DEF it
read is 15d9a391, as in ``runs/released.sha256``.

Not done: a second clean build for the release run; it reused run 036's.
