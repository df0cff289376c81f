Run 026: make signoff of five configurations, each timed
========================================================

``make signoff`` now makes the shared sources first, runs each
configuration as a stream that prints its build and sign-off minutes, and
checks the released layouts last. Before the spare level joined it, a fresh
clone of commit e1d4f92 (which already held the spare level's scripts and
the shared scripts' new hooks, but not in ``SIGNOFF_RUNS``) with an empty
build folder ran::

  make signoff SIGNOFF_JOBS=6 TOOL_THREADS=6 SIGNOFF_STREAMS=2

Six threads a tool were used rather than eight, since the spare level's
layouts were built beside it on the same machine; the minutes below are
therefore longer than on an idle machine, but they rank the
configurations.

=================  ===========  ============  =======
configuration      build, min   sign-off, min  total
=================  ===========  ============  =======
``tld_fast``       12           32            44
``tld_gated``      15           28            43
``tld_compact``    11           30            41
``tld``            4            25            29
``tld_eco``        6            23            29
=================  ===========  ============  =======

::

  SIGNOFF PASS tld: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
  SIGNOFF PASS tld_compact: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_gated: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
  build/gated/flow/final/tld_final.def: OK
  build/gated/flow/final/tld_final.v: OK
  signoff: 5 configurations in 115 min

All five passed, and the released check found the final DEFs and netlists
of releases 1.0 to 4.0 equal to ``runs/released.sha256``, which now holds
release 4.0's from run 022: the shared scripts' new hooks leave the older
builds as they were. The peak memory in use was 35.0 GB of 48 GB, with two
sign-off runs and a spare layout going; the load average was 14.6 over the
run. The clone lay outside the project's folder, so ``lock`` had nothing to
compare.

The streams now start longest first: the spare level (taken as about as
long as ``tld_gated``, since it runs the same steps and the spare checks
take under a minute), then ``tld_gated``, ``tld_fast``, ``tld_compact``,
``tld`` and ``tld_eco``. With two streams that puts the two longest side
by side, and by these figures the two streams end within a minute of each
other (86 and 87 minutes before the two shortest).
