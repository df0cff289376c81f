Run 030: first whole sign-off of tld_metal
==========================================

``signoff run signoff/tld_metal.toml --record -j 6`` on the build of the
commits up to d168442 (change stage of run 029, release 4.1's final stage,
views, own checks, drop run and picture made first), 16 minutes.

.. code-block:: text

   PASS  frozen, goals 11 of 11, equiv 6 of 6, rtl 7 of 7, bench 16 of 16,
         coverage 3 of 3, mutants 2 of 2, gatesim 24 of 24, drc 3 of 3,
         ir 2 of 2, faults 9 of 9, slack, corners, clocks, sdc, ...
   SIGNOFF PASS tld_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

==========================  ==================  ==================
figure                      release 4.1 (027)   release 4.2 (030)
==========================  ==================  ==================
setup at SS                 +12.5 ps            +12.5 ps (12.506)
hold at SS, FF              +21.5, +8.8 ps      +21.5, +8.8 ps
shift setup at SS           +4.61 ns            +4.61 ns
power at TT                 70.42 mW            70.415 mW
drop VDD, VSS               0.643%, 0.614%      0.643%, 0.614%
port skew, clock skew       36.2, 49.2 ps       36.2, 49.2 ps
cells added/removed/        n/a                 0, 0, 0, 0
resized/moved
nets rerouted               n/a                 12 (goal at most 12)
mutants                     29 of 30, 19 of 20  29 of 30, 19 of 20
==========================  ==================  ==================

Setup, hold, power and drop are within the targets' 1 ps, 0.1 mW and a
hundredth of a point of release 4.1's; the changed paths are in run 029.
The two surviving mutants are release 4.1's two, in clk-domain logic that
revision 1.3 does not touch (the prefetcher's ``segment_reserved`` address
bit 2, context 5's ``ring_clear_main``). The faults check ran the nine
faults of ``signoff/tld_metal.toml`` (layer check, spare check, floorplan,
scan shift, clock tree, LEF, SPEF, pin table, drop share); the port
comparison's, the spare check's other three and the GDS comparison's two
faults run in ``make`` targets (CI and ``make signoff``).

Not run: ``make signoff`` of all seven configurations from a clean checkout,
so releases 1.0 to 4.1 were not rebuilt in this run, and the level was
built on the build folder in which release 4.1 had been made in run 027.

Release run (run 031)
---------------------

``signoff run signoff/tld_metal.toml --release -j 6`` on the same build
after ``runs/signoff.csv`` gained the record (commit d7bc53e) gave SIGNOFF
PASS with 31 passed and nothing open: lock 2 of 2, record 20 of 20, frozen
17 of 17, faults 9 of 9, goals 11 of 11. It did not rebuild anything, so it
is not the clean-checkout release run that the other releases had.
