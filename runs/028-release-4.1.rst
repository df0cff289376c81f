Run 028: release 4.1
====================

Release 4.1 is commit 39ce061 (tag v4.1). Its build is run 027's, made
from a clean checkout of d71be9d beside the locked files; the commits
between change documents only, so no stage's inputs changed. In that
checkout, moved to 39ce061, the release run was::

  signoff run signoff/tld_spare.toml --release -j 8

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  clocks       16 of 16 items passed, 709 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       19 of 19 items passed, 170 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 18 min 13 s and left nothing open. Its figures equal run 027's:
setup +12.5 ps, hold +8.8 ps at FF, 70.4 mW, 49,228 cells synthesized.

Not done: a second clean build for the release run; it reused run 027's.
