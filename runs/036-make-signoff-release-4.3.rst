Run 036: make signoff of six configurations from a clean checkout
=================================================================

``make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2`` in a clean
clone of commit c97cbb3, with the locked limits beside the clone so that
``lock`` compared them, on a 15-core machine with 48 GB, nothing else
running. The build folder started empty. Memory in use was sampled every
30 s (``free``), and the run went under ``/usr/bin/time -v``.

It took 99 minutes 58 seconds (06:10 to 07:50) and ended with exit 0;
peak memory in use was 37,571 MiB (36.7 GiB, by ``free -m``; minute 86,
two sign-off runs side by side). All six configurations gave SIGNOFF PASS, each stream printing its
minutes:

================  ========  ===========  ==========================================
configuration     built in  signed off   sign-off
================  ========  ===========  ==========================================
``tld_spare``     15 min    22 min       30 passed, lock 3/3, record 20/20,
                                         faults 19/19, goals 6/6
``tld_repair``    19 min    23 min       30 passed, lock 2/2, record 20/20,
                                         faults 20/20, goals 6/6
``tld_gated``     11 min    20 min       30 passed, lock 3/3, record 20/20,
                                         faults 18/18, goals 6/6
``tld_fast``      11 min    19 min       30 passed, lock 3/3, record 20/20,
                                         faults 17/17, goals 5/5
``tld_compact``   10 min    16 min       30 passed, lock 3/3, record 20/20,
                                         faults 17/17, goals 5/5
``tld``           3 min     16 min       30 passed, lock 3/3, record 20/20,
                                         faults 16/16, goals 4/4
================  ========  ===========  ==========================================

``tld_repair``'s ``record`` compared its 20 figures with run 035's (written
with ``--record`` on ab80657's build) and found them within the limits'
tolerance; the figures it printed are run 035's: setup +26.4 ps at SS,
hold +9.4 ps at FF, 70.444 mW at TT, 48,176 cells synthesized, cell area
8,995.8 um2, wire 631,860 um, 3.41 indices a cycle. Run 035's build was on
a machine that is gone, so its final DEF was not compared with this one
byte for byte.

Every own check, hand-off check, proof and drop-share check of the six
passed, among them for ``tld_repair``: the pin table equal to a fresh run
on the final DEF, the LEF abstract, the hand-off netlist and constraints,
the timing models, the proof of the final netlist against revision 1.4's
RTL (eqcheck exit 0 after 20 s), the scan shift through every chain, the
spare check (1,149 spares in 97 groups as planned, none moved, resized or
retyped, reach 16.73 um against 17.0, 99th percentile 14.22 um;
utilization 67.88% with spares, 67.48% without), the cases check,
``repair-cases-before`` (on revision 1.3 the cases ``reset``, ``errors``
and ``directed`` fail and the other nine pass) and the four-state runs.

The released check compared releases 1.0, 2.0, 3.0, 4.0 and 4.1's final
DEFs and netlists with ``runs/released.sha256``: all equal. Release 4.1's
(``build/spare``) DEF is 6790db8c as released.

Release 4.3's files from this build::

  15d9a391c774b723886306c71eeed0ac848de638546ca023d4fc2a77488bd396  build/repair/flow/final/tld_final.def
  369fa43e7c0708f172fbbb2eaa8989aff30c44946eb175f6c7a6cf264fb835df  build/repair/flow/final/tld_final.v

Commit 2f2a72a adds them to ``runs/released.sha256`` and makes the
released check build and compare ``build/repair`` too; ``make
released-check`` in the same clone, pulled to 2f2a72a, rebuilt nothing and
found all twelve files equal (4 s). The README's layout picture was made
from this build (``make repair-pictures``).

CI's placed-layout spare check of ``tld_repair`` (not part of ``make
signoff``) failed afterwards on a clean clone of 2f2a72a, at 17.14 um for
a cell that stands in the route stage's north-west blockage after
placement; commit 93d807e lists such cells and leaves them out of the
placed check's reach (3 cells; 16.73 um), with a fault that moves the
boxes and must fail on the reach. The final check is unchanged: run on this
build with 93d807e's script it prints run 036's report line for line.
Local ``.ci/run`` on a clean clone of 93d807e with an empty HOME then
passed in 552 s.

Not run here: revision 1.1's ECO (``tld_eco``) and release 4.2's metal-only
change (``tld_metal``), which ``make signoff`` no longer builds; they run
at commit 60e0dcb and were last signed off in runs 033 and 034. Their
lines of ``runs/released.sha256`` (revision 1.1's final DEF and netlist)
are not compared.
