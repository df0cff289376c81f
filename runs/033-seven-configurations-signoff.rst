Run 033: make signoff of seven configurations from a clean checkout
===================================================================

``make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2`` in a clean
clone of commit bb71174, with the locked limits beside the clone so that
``lock`` compared them, on a 15-core machine with 48 GB, nothing else
running. Memory in use was sampled every 10 s.

First pass (bb71174)
--------------------

78 minutes, peak 36.9 GB in use (minute 63, two sign-off runs side by
side). Six configurations gave SIGNOFF PASS, each stream printing its
minutes:

===============  ========  ===========  ==========================================
configuration    built in  signed off   sign-off
===============  ========  ===========  ==========================================
``tld_spare``    11 min    17 min       30 passed, lock 3/3, record 20/20,
                                        faults 19/19, goals 6/6
``tld_gated``    15 min    17 min       30 passed, lock 3/3, record 20/20,
                                        faults 18/18, goals 6/6
``tld_fast``     10 min    17 min       30 passed, lock 3/3, record 20/20,
                                        faults 17/17, goals 5/5
``tld_compact``  8 min     16 min       30 passed, lock 3/3, record 20/20,
                                        faults 17/17, goals 5/5
``tld``          3 min     17 min       30 passed, lock 3/3, record 20/20,
                                        faults 16/16, goals 4/4
``tld_eco``      3 min     16 min       31 passed, lock 2/2, record 20/20,
                                        faults 3/3, goals 7/7, frozen 7/7
===============  ========  ===========  ==========================================

Every own check, hand-off check, proof and drop-share check of those six
passed. The seventh stream, ``tld_metal``, failed after revision 1.3's
synthesis: the stream's checks and faults ran side by side under make's
job server, and the layer check's fault (``metal-check-layers-fault``),
which makes nothing, ran before the change stage had written its change
record (``FileNotFoundError`` on ``tld_metal_change.txt``). make then
stopped, so the check of the released layouts did not run in this pass.

Fix and second pass (1d573e3)
-----------------------------

Commit 1d573e3 makes the level's final layout first and its checks and
faults after it (``metal-signoff-build``), and gives the layer fault a
report of its own, since it had shared the real check's; 675ee90 keeps
the proof fault's inner make from rebuilding either netlist. In the same
clone, pulled to 1d573e3, ``make signoff-sources``, ``make
signoff-tld_metal SIGNOFF_JOBS=8 TOOL_THREADS=8`` and ``make
released-check`` took 27 minutes:

- ``signoff-tld_metal: built in 12 min, signed off in 14 min``;
  SIGNOFF PASS ``tld_metal``, 31 passed, lock 2/2, record 20/20, faults
  9/9, goals 11/11, frozen 17/17 (cells added, removed, resized and moved
  0, nets rerouted 12).
- The change record equals run 029's: the same four spares (g013 XOR2,
  g012 XOR2, INV and OAI21) on the same nets; the changed paths' slack is
  run 029's (setup at SS +636.7, +635.4 and +379.1 ps; hold at FF +63.0,
  +60.9 and +32.0 ps).
- Own checks of the level all passed: layer check, spare check with the
  change record and its 4 faults, GDS comparison (M2, M3, M4, V1, V2, V3
  differ, no layer below M1) and its 2 faults, floorplan, scan shift,
  clock tree, clock gates, four-state runs, drop shares, hand-off views
  with release 4.1's pin table, the proof in two steps (``metal-equiv``,
  exit 0 after 12 s and 3 s) and its fault (exit 2 naming
  ``u_csr.irq_enable[6]``).
- ``released-check``: the final DEF and netlist of releases 1.0 to 4.1
  (``build/flow``, ``eco``, ``compact``, ``fast``, ``gated``, ``spare``)
  equal ``runs/released.sha256``.
- Release 4.2's final DEF sha256 f1fd3b6f, netlist c6252789; revision
  1.3's synthesized netlist f7642705. ``doc/tld_metal_change.png`` came out
  equal to the committed picture.

Sign-off figures of ``tld_metal`` (equal to runs 030 and 031 and to release
4.1's): setup +12.5 ps at SS, hold +8.8 ps at FF, 70.415 mW, drop 0.643%
of VDD, die 35,857 um2, 48,991 cells synthesized, 3.41 indices a cycle,
branch 5 cycles, target 5 cycles.

What this run does not show: one uninterrupted ``make signoff`` of all
seven configurations. The six configurations of the first pass and the
seventh of the second ran from the same clean clone, and the commits
between bb71174 and 1d573e3 change only the order of the level's make
targets and the proof fault's make call; they change no setting, script,
constraint or source of any configuration.
