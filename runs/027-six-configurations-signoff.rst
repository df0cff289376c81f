Run 027: make signoff of all six configurations from a clean checkout
=====================================================================

A fresh clone of commit d71be9d, beside the locked files so that ``lock``
was compared, with an empty build folder ran::

  make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2

The streams started longest first, as run 026 ranked them. A sampler wrote
the memory in use and the load average every 5 s; nothing else ran on the
machine.

=======================  ===============================================
figure                   run 027
=======================  ===============================================
wall time                86 min (``signoff: 6 configurations in 86
                         min``), make's exit status 0
memory in use, peak      35.8 GB of 48 GB, two sign-off runs side by side
load average             12.3 on 15 cores over the run
=======================  ===============================================

=================  ===========  =============
configuration      build, min   sign-off, min
=================  ===========  =============
``tld_spare``      12           19
``tld_gated``      16           19
``tld_fast``       11           18
``tld_compact``    10           17
``tld``            3            18
``tld_eco``        4            17
=================  ===========  =============

::

  SIGNOFF PASS tld_spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_gated: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS tld_eco: 31 passed; not applicable: antenna, rebuilt, levels
  build/gated/flow/final/tld_final.def: OK
  build/gated/flow/final/tld_final.v: OK
  signoff: 6 configurations in 86 min

Every configuration passed with ``lock`` compared (3 of 3) and ``record``
20 of 20; ``tld_spare`` had faults 19 of 19 and goals 6 of 6. Every own
check, spare check, drop-share check, proof and hand-off check ran as a
prerequisite and passed. Releases 1.0 to 4.0 came out with the final DEFs
and netlists of ``runs/released.sha256``. ``tld_spare``'s final DEF and
netlist (sha256 6790db8c and 32818072, first eight digits) equal those of
run 025's layout G, built in the project's own build folder, so the layout
repeats from a clean checkout.

Figures of ``tld_spare``: setup +12.5 ps at SS, hold +21.5 ps at SS and
+8.8 ps at FF, shift +4.61 ns, 70.4 mW at TT on the workload, drop 0.64% on
VDD and 0.61% on VSS, SLVT 6,764 of 62,666 cells (10.8%), 49,228 cells
synthesized, port skew 36.2 ps, clock skew 49.2 ps, 3.41 indices a cycle,
branch 5 and target 5 cycles, coverage 99.8% and 99.7%, mutants 29 of 30
and 19 of 20.
