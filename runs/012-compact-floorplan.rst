Run 012: floorplan of the compact derivative, two trials and the drop study
==========================================================================

The compact derivative puts revision 1.1's RTL on a die of 35,858 um2
(core 210.924 x 162.270 um), against release 1.0's 39,941 um2. We measured
release 1.0's routed layout strip by strip with ``flow/strip_study.py`` (run
010's final DEF), sized each strip of the new outline from that (the
derivation is in the plan, Compact derivative), and ran the whole flow on
two settings. Both were judged at placement and global route before their
detailed routes. Each trial took about 3.5 minutes from synthesis to GDS on
eight threads.

Trial 1: the strips, grid centred
---------------------------------

Settings as committed in 49a905d: macro rows as in release 1.0, row channel
14.16 um, north strip 12.27 um, gap above the shadow row 9.84 um, west strip
27.43 um, south pins ending 5 um west of the shadow row, and the M9 and M7
straps at 6.16 um, centred on the core. Placement left +29.6 ps of flow slack
at SS (release 1.0: +14.4 ps at the same stage). Global routing had no
overflow in any layer (18.9% of the resources used). The detailed route had
no violation. A sign-off run of the trial (``--only`` slack, electrical,
clocks, ir, power, placement, routing and goals) gave::

  setup_slack_ns=0.028414  hold_slack_ns=0.007655  power_mw=112.84
  VDD: Percentage drop  : 1.20 %
  VSS: Percentage drop  : 1.53 %

The placer did what the derivation expected with the west strip. It kept
1,435 um2 of the 2,013 um2 that release 1.0 had there (53%), and the
south-west took the rest (45% against 27%). Every channel's busiest layer
stayed under three quarters of its tracks.

=================  ============================  ============================
strip              release 1.0 (run 010)         trial 1
=================  ============================  ============================
north strip        19.29 um, 29%, M4 223 / 402   12.27 um, 37%, M4 175 / 256
row channel        16.32 um, 46%, M4 247 / 340   14.16 um, 48%, M4 207 / 295
gap above shadows  9.84 um, 36%, M4 165 / 205    9.84 um, 39%, M4 138 / 205
west strip         39.42 um, 51%, M3 419 / 1095  27.43 um, 53%, M3 281 / 762
south-west         109.6 um, 27%                 97.6 um, 45%
pair channels      at most 53%, M5 189 / 250     at most 55%, M5 192 / 250
global routes      no overflow                   no overflow, 18.9% used
setup at SS        +41.4 ps (sign-off)           +28.4 ps (sign-off)
hold at SS, FF     +25.5, +7.4 ps                +26.3, +7.7 ps
drop VDD, VSS      1.22%, 1.14%                  1.20%, 1.53%
=================  ============================  ============================

For a strip, each entry gives the width, the share of the area that cells
fill, and the most wire segments along the strip at one cut on its busiest
layer against the tracks that its width offers.

The drop on VSS broke the block's share (1.14%). The worst node was shadow
bank 7 at x = 208.6 um, 10.7 mV, with banks 1 and 2 next at 8.1 mV. With
the pairs centred, the last VSS strap ran at x = 205.3 to 206.9 um, on bank
7's west edge. The east 6 um of the bank reached VSS only sideways through
its M5 straps and M6, while in release 1.0 the last VSS pair lay over the
bank's east half.

Drop study
----------

``flow/ir_study.tcl`` solves a grid with the powers of a sign-off drop run
(``flow/ir_powers.py`` on trial 1's ``ir/VDD.tcl``), fed over the M9 straps.
On trial 1 it gave 1.20% and 1.53% on both the final and the placed DEF, so
we judged grid offsets on placed layouts. The M9 pitch (21.6 um) and the
shadow-bank pitch (28.46 um a pair) never line up, so some bank is always
halfway between two pairs. The offsets we tried each put a pair on a named
bank. M7 always took the M9 offset (or that less 10.8 um), so that every
other M7 pair stays under an M9 pair.

=====================  ====================================  ======  ======
M9 offset              where the pairs fall                  VDD     VSS
=====================  ====================================  ======  ======
6.16 um (trial 1)      centred on the core                   1.20%   1.53%
12.32 um               last pair flush with the east edge    1.18%   1.16%
10.80 um               between those                         1.24%   1.10%
9.92 um                a pair centred on bank 7              1.24%   1.13%
7.82 um                a pair centred on banks 5 and 6       1.21%   1.13%
=====================  ====================================  ======  ======

At 7.82 um the worst nodes are spread over the banks (VDD 7.3 to 8.4 mV,
VSS 6.5 to 7.9 mV), with pairs on bank 0's west edge, bank 1, bank 4, banks
5 and 6, and bank 7. It is the only offset tried that is within both shares,
by 0.01% on each rail. The strap widths and pitches stay as in release 1.0,
so no offset can do much better.

Trial 2: the grid at 7.82 um
----------------------------

Only the grid moved. Flow figures at SS after routing: setup +27.4 ps
(trial 1: +28.3 ps), hold +26.5 ps at SS and +7.3 ps at FF, 63,381 placed
cells, 8,880 um2 of cell area, no overflow (18.9%), and no router or antenna
violation. The strips hold what they held in trial 1 within 3 um2. This is
the layout that ``flow/settings/compact.tcl`` gives from commit 03cefa7. Its sign-off
figures are in the next record.

Other changes in this run
-------------------------

The floorplan, grid and pin settings moved from the scripts into
``flow/settings/release.tcl``. A scratch build of release 1.0 with the new
scripts gave the same final DEF and netlist as run 010 (sha256 0f961019 and
a4b96674), and the ECO stage on it gave revision 1.1's (1bbab696 and
32814852). ``runs/released.sha256`` holds the four hashes, and ``make
signoff`` checks them.

The route and ECO stages now stop when the router leaves no report, where
they read its absence as no violations. The ECO stage was run once with a
wrapper that drops ``-output_drc`` from each ``detailed_route``, and stopped::

  Error: no_report.tcl, 10 the router wrote no report
  (.../flow/eco/tld_eco_route_drc.rpt)
