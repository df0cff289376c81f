Run 006: where the grid drops, and a denser M7 and M8
=====================================================

Run 005 signed off with a static drop of 2.97% on VDD and 2.73% on VSS
against the 3% limit, which left nothing for an ECO or for the chip. Its
worst node was shadow bank 3 near the south edge::

  u_shadow.g_bank[3].u_bank.u_macro  VDD  (163.657, 23.328) um  0.679207 V

The 24 macros draw 96.5 mW of the 112.8 mW (3.48 mW a shadow bank, 4.29 mW
a buffer macro), so the drop follows the macros' current.

Study
-----

``flow/ir_study.tcl`` solves the grid of a routed layout with the powers
that the sign-off drop run assigned to each instance
(``flow/ir_powers.py``), fed over the M9 straps, and reproduced the
sign-off figure of 2.97% on run 005. It then made one group of layers
nearly lossless at a time (resistance times 0.001):

============================  ==============  ===========
lossless                      worst VDD drop  share (pts)
============================  ==============  ===========
nothing (as drawn)            2.97%           
M1, V1, M2 (rails)            2.95%           0.02
V2 to V4 with M3, M4 (stack)  2.80%           0.17
M5, V5                        2.50%           0.47
M6, V6                        1.71%           1.26
M7, V7                        1.97%           1.00
M8, V8                        2.49%           0.48
============================  ==============  ===========

The rails and the via stack are not the cause. The macros' current climbs
their M5 straps to M6, runs sideways along M6 to the nearest M7 strap
(21.6 um pitch), then along M7 to the nearest M8 strap (also 21.6 um), and
along M8 to an M9 strap 4 um away. The largest currents in the sign-off
run's current map were 2.8 mA on such M8 pieces and 2.0 mA on M7
segments next to the shadow row.

Fix
---

M7 and M8 now have a pitch of 10.8 um, which halves both sideways runs. A
first try (M9 at the old 6.0 um offset) gave 2.01%, with the worst node
moved to shadow bank 7 at the east edge, which had no M9 VDD strap within
15 um, so the M9 straps now start 2.0 um into the core and eleven pairs
reach both edges. That layout, built from commit 8e0aa05, gave 1.25% VDD
and 1.16% VSS in the study and the same in a sign-off drop run. Its
comment claimed that M7 VDD straps lay under the M9 VDD straps, but only
the VSS straps did: pdngen puts the ground strap first and measures the
offset to a strap's centre, and the M7 pair stood 0.672 um apart against
M9's 2.6 um. In the last layout every other M7 pair has M9's offset and a
spacing of 2.056 um, so each net's M7 strap lies under its own M9 strap
and the current climbs straight up. M5 and M6, where the signal routes
are densest (93 and 130 mm in run 005), keep their straps. The M7 straps
now take about 11% of M7, which carried 42 mm of signal wire in run 005.

=====================  ========  =========================  ========================
layout                 worst     VDD peak                   VSS peak
=====================  ========  =========================  ========================
run 005 (before)       2.97% /   shadow bank 3, 20.8 mV     shadow bank 3, 19.1 mV
                       2.73%
M7, M8 at 10.8 um      2.01% /   shadow bank 7 (east        shadow bank 2, 7.9 mV
                       1.12%     edge), 14.1 mV
and M9 from 2 um       1.25% /   shadow bank 4, 8.8 mV      shadow bank 4, 8.1 mV
(commit 8e0aa05)       1.16%
and M7 pairs under M9  1.22% /   shadow bank 3, 8.6 mV      shadow bank 4, 8.0 mV
                       1.14%
=====================  ========  =========================  ========================

The new layouts were built with ``make -f flow/flow.mk final`` in build
folders of their own and solved with sign-off's instance powers (run 005's
for the first two, those of the sign-off drop run on commit 8e0aa05 for
the last). Timing and routing stayed clean: setup +47.2, +25.3 and
+46.9 ps at SS, hold +9.1, +8.1 and +7.2 ps at FF (flow estimates), 0
router violations and no overflow in each.

Commands, from the repository root::

  flow/ir_powers.py build/signoff/tld/ir/VDD.tcl > powers.txt
  env FLOW_BUILD=build/flow FLOW_THREADS=4 STUDY_NET=VDD STUDY_CASE=m6 \
    STUDY_LAYOUT=build/flow/final/tld_final.def STUDY_POWER=powers.txt STUDY_OUT=study \
    openroad -no_init -exit flow/ir_study.tcl

Not checked here: electromigration limits (the kit gives none), and the
drop at the chip's bumps, which the chip's own grid adds on top.
