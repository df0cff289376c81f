Run 015: timing study of the 938 MHz grade and its four trials
==============================================================

The grade runs revision 1.1's RTL at ``clk`` 1.066 ns with release 1.0's
port shares (``constraints/tld_fast_func.sdc``). Before choosing any lever we
timed release 2.0's routed layout with these constraints, and then ran the
release flow four times on release 2.0's outline and grid, changing one
thing a trial. Every figure on this page comes from the flow's own timing
(``make timing-study``, SS and FF, the flow's extraction) unless it says
sign-off.

Release 2.0's layout at 1.066 ns
--------------------------------

``make timing-study STUDY_BUILD=build/compact/flow STUDY_STAGE=final
FUNC_SDC=constraints/tld_fast_func.sdc`` on the final layout that run 013
built (DEF sha256 9abd477d). Setup at SS failed on 2,402 endpoints; hold
passed at SS (+26.5 ps) and FF (+7.3 ps)::

  group                  worst ps endpoints      TNS ps  logic  buf/inv  data ps  wire %
  line read                -102.6       310    -15544.0     13        0   1075.7     3.3
  record-length loop       -133.3       179     -4750.3     21        4   1105.0     0.6
  index accumulator        -156.6         6      -615.8     25        7   1132.9     0.2
  shadow compare                -         0           -
  write fan-out                 -         0           -
  beat bypass               -59.3        15      -311.1     12        4   1044.1     3.2
  read ID match             -49.8        74     -2712.0      9       10    488.5     5.9
  fetch select              -79.0      1558    -22628.6     17        6    891.8     3.4
  cfg_clk paths            -115.3         9      -559.8     33        4   1068.0     1.2
  port paths                -41.1         4      -100.2     31        2    622.1     1.8
  other internal           -111.4       247     -8231.5     23        6   1081.2     0.5
  total                    -156.6      2402    -55453.3

Logic and buf/inv count the cell stages of the group's worst path, and wire
is that path's net delay over its data-path delay. The same study with the
release's own constraints (1.25 ns) found no failing endpoint.

Wire is at most 6% of any worst path, so these misses come from logic that
was synthesized for 1.25 ns: the index accumulator is a ripple of full
adders, and the fetch select (the aligner's fetch slot to the buffers' line
state and clock-gate enables) has 17 stages. Only the read ID match has
more buffers than logic on its worst path, which points at distance rather
than logic. So the first lever was synthesis for the grade's clock, and the
second the placement of the read table.

Trials
------

Each trial ran from synthesis through the route stage (trial 3 to GDS) on
eight threads, about 4 minutes each.

Trial 0 synthesized at the release's medium effort with the grade's
constraints (52,212 cells). Timing-driven placement left -77.7 ps, and the
clock trees and repair -99.4 ps. On global routes after repair, -66.0 ps
and TNS -4,114 ps remained, and the route stage stopped before detailed
routing. The failing endpoints were all port paths: 64 ``entry_order``
registers of the read table from ``m_axi_rid`` (-68.0 ps), 8 bits of
``beat_line`` and ``beat_valid`` (-34.1 ps), and 4 bits of the state-beat
counter from ``state_ready`` (-28.8 ps). The index accumulator and the
other groups met timing, so synthesis at the grade's clock mended them.

Trial 1 synthesized at high effort: 48,775 cells, 6.6% fewer. Placement
gave -33.4 ps, the trees -50.4 ps, and global routes after repair -23.9 ps
(TNS -905 ps), on 65 endpoints, all but one in the read table. That is over
the stage's floor of 2% of the period (21.3 ps).

The read table was the problem. Its 320 registers were placed around
x = 51, y = 43 um, beside the decoder in the south-west, while the
``m_axi_rid`` pins are on the north edge at x = 165 to 168 um: 240 um of
wire, which repair drove through nine buffers and inverters on the worst
path. The R
register's data bits were already in the north strip.

Trial 2 kept the read table's registers, the beat line, ``beat_valid`` and
the unmatched-beat flag in a placement region in the north strip (x 118 to
205, y 151.0 to 162.3 um in the core). Placement then showed -156.0 ps from
the unmatched-beat flag to its counter in the configuration block, a
32-bit incrementer whose carry starts at the flag, now 180 um away. Global
routes after repair gave -14.9 ps.

Trial 3 left the unmatched-beat flag and ``beat_valid`` free, and kept the
read table (``u_prefetch.entry_*``) and the beat line in the region. This
is the committed setting (``flow/settings/fast.tcl``, a7ce99a).

===============================  ==========  ==========  ==========  ==========
stage, setup at SS (ps)          trial 0     trial 1     trial 2     trial 3
===============================  ==========  ==========  ==========  ==========
synthesis effort                 medium      high        high        high
read table region                none        none        with flags  entry_*, beat_line
placed                           -77.7       -33.4       -156.0      +3.2
clock trees, repaired            -99.4       -50.4       -29.3       +0.1
global routes, repaired          -66.0       -23.9       -14.9       +10.5
final, extracted                 stopped     stopped     not run     +17.4
hold at SS, FF (final)                                               +32.2, +9.4
===============================  ==========  ==========  ==========  ==========

Trial 3 routed with no overflow and no router violation. Timed by sign-off
(``--only timing`` with ``-D layout`` on the trial's folder), it passed all
36 slack items with setup +24.5 ps at SS and hold +29.6 ps at SS and
+7.6 ps at FF. The repository's own build of the committed settings
(``make fast-final``) came out byte for byte equal to trial 3.

The study of trial 3's final layout with a margin of 150 ps gives each
group's worst path::

  group                  worst ps endpoints  under      TNS ps  logic  buf/inv  data ps  wire %
  line read                  48.8         0    216         0.0     12        2    940.7     3.1
  record-length loop         53.8         0    195         0.0     17        6    921.6     0.4
  index accumulator             -         0      0           -
  beat bypass                66.6         0     12         0.0     12        5    909.8     3.5
  read ID match              17.4         0    111         0.0     12        6    425.8     2.7
  fetch select              101.3         0    587         0.0     13        5    873.7     3.3
  cfg_clk paths              78.1         0     10         0.0     23        2    874.7     1.3
  port paths                 35.0         0    503         0.0      6        7    394.3     1.7
  other internal             37.5         0    969         0.0     21        3    958.2     1.1

The index accumulator, the shadow compare and the write fan-out have no
endpoint within 150 ps of failing. SLVT is 10.1% of cells (the limit is
32%), chosen by synthesis and repair.

Hand-off timing check
---------------------

The hand-off timing check on trial 3's views failed on four
``s_axil_araddr`` inputs at SS and TT, by 0.1 to 0.2 ps over its bound::

  FAIL: SS: input s_axil_araddr[11] setup cfg_clk: model 869.4 ps, block 884.9 ps: -15.5 ps pessimistic, over 15.5 ps (32 endpoints 13.5 ps apart)

The check timed the flat block with OpenROAD and the model, which the
layout tool writes, with OpenSTA. We measured each endpoint's arrival and
required time for these inputs. The model is lower than even the latest
arrival against the earliest required time (884.9 ps), so it does not fold
endpoints. Timed by the layout tool, the same block gives 869.4 ps, equal to
the model, and over all inputs the model is within 0.3 ps of it. The two
timers differ on two complex cells of the worst path: OA332x1 B2 to Y
falling, 79.3 ps in OpenSTA and 89.2 ps in the layout tool, and AO332x1 A2 to
Y rising, 51.0 and 56.0 ps, with the same slew and load. OpenSTA follows
the worst conditional arc of the kit's tables, and the layout tool reads
5 to 10 ps more. The check now times the flat block with the layout tool,
so that it measures what the model loses, and the integration notes give
the pessimism against OpenSTA. It then passed at SS, FF and TT on trial 3
and on the committed build, and in run 017 on all four builds.

Levers not used
---------------

The read ID match now has 17.4 ps left, the least of any group, and its
worst path is still mostly buffers. Useful skew was not needed: the read
table's registers are port registers, and sign-off holds them within 53 ps
of the mean clock arrival. No RTL change was needed, so ``fast/`` holds only
the design file's generator.

Not checked here: the grid (these trials kept release 2.0's), the drop and
the power, which the drop study and the grade's sign-off runs cover.
