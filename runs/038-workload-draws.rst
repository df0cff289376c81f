Run 038: other draws of the sustained workload
==============================================

The requirements ask for at least 3.2 indices a cycle on the sustained
workload, and every release gives 3.41 on the bench's ``workload`` case.
That case is one draw of ``make_workload()`` in ``model/gen_cases.py``,
whose generator is seeded with 11. This run made the same case with 64
other seeds, so that everything the case leaves to chance is drawn again
(record kinds, delta and base widths, values, tile start offsets, which
tiles call which segment and where), and ran revision 1.4's bench on each.
Nothing in the RTL, the bench or the case changed.

What was run
------------

On commit 33f4a3b, in the main checkout, with revision 1.4's source made
by ``make repair-design``::

  make repair-workload-draws

This builds revision 1.4's bench with Verilator to read its cases from
``cases/`` and calls ``model/workload_draws.py`` with revision 1.4's
``gen_cases.py``, seed 11 (the case's own draw) and seeds 1001 to 1064. Each
draw is run with ``+case=workload +seed=1 +period_ns=1.066``. The table is
``build/repair/draws/draws.txt``; it took 12 s. The same 65 draws with
revision 1.0's generator and bench (``make -f tb/bench.mk bench-build``,
the script called by hand with ``model`` and that binary) gave the same
table line for line.

The case's own draw
-------------------

::

  seed  four bitmask state short pad records indices cycles  rate   bench
  11    1104     168    76    47  25    1420    8088   2375  3.4055  PASS

1,420 records: 36 tiles of 8, 16, 24, 32 and then 40 records (1,360) and
the two segments' 60. The 23rd and 24th tiles (0 and 1 being the first two)
each call the second segment drawn, after their second record; no tile
calls the first. The mix's proportions (80 four-delta, 10 bitmask with 14
to 28 set bits, 3 short delta, 6 state, 2 pad, out of 101) give about
536 / 101 = 5.3 indices a record; this draw has 8,088 / 1,420 = 5.7, with
168 bitmask records where the proportions give about 141.

The other draws
---------------

64 draws: 3.1662 to 3.3812 indices a cycle, median 3.2788. Two are below
3.2, and the bench fails them on its rate check alone (no other
``BENCH FAIL`` line)::

  1041  1141     120    87    53  19    1420    7257   2292  3.1662  FAIL: indices_per_cycle 3.17 is below 3.20 (cycle 2638)
  1029  1111     149    86    45  29    1420    7706   2410  3.1975  FAIL: indices_per_cycle 3.20 is below 3.20 (cycle 2752)
  1030  1087     147   101    56  29    1420    7399   2309  3.2044  PASS
  ...
  1034  1135     132    87    44  22    1420    7442   2201  3.3812  PASS

Over the 64 draws the bitmask records run from 119 to 168, the indices from
7,155 to 8,028 and the cycles from 2,187 to 2,423. The rate follows the
indices only loosely (correlation 0.40 over the 64; the cycles follow the
indices at 0.86). Where the cycles of the two slow draws go (ring filling,
calls, bank conflicts of state records) was not traced.

What it changed
---------------

The interface specification (section Throughput and latency) now gives the
case's counts, its calling tiles, the widths that the generator draws and
this run's range; the README's 3.41 names the case and lists the two draws
below 3.2 as a weakness. The requirement's 3.2 is met on the case that
sign-off runs; it is not met on every draw of the same proportions.
