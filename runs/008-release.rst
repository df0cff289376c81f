Run 008: release 1.0
====================

Release 1.0 is commit c6fcb21. In the clone of run 007, whose ``build/``
``make signoff`` had rebuilt from an empty folder at commit 69934bc, the
checkout was moved to c6fcb21 and the release run was started::

  signoff run signoff/tld.toml --release -j 8

Between the two commits only the README, ``doc/``, ``runs/`` and the layout
picture differ, none of them an input of the flow, the views or a check, so
no stage was stale. The release run compared its figures with the
``runs/signoff.csv`` that run 007 recorded, and passed with nothing open::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       16 of 16 items passed, 402 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS tld: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal run 007's: setup +41.4 ps at SS, hold +25.5 ps at SS and
+7.4 ps at FF, shift +4.76 ns, drop 1.22% VDD and 1.14% VSS, 113.0 mW at TT,
51,881 cells synthesized and 62,926 placed. The checks that do not apply
are ``frozen`` (no ECO is configured), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view is compared with a built one) and
``levels`` (the block is flat).

The hand-off views of the release are those that ``make handoff`` built and
checked in run 007 (``build/handoff``): routed database and DEF, GDS, LEF
abstract, timing models for SS, FF and TT, netlist, SPEF and the SDC of
both modes, with the architecture's latencies and throughput (3.41 indices
a cycle, branch 5 cycles, target 5 cycles) measured by the same run.
