# tld: tile-list decoder

The tile-list decoder sits between binning and triangle setup in a phone
GPU's replay front end. For each tile it walks a linked list of 64-byte
chunks over an AXI4 read port, decodes one record a cycle and sends primitive
indices and changed draw state to the setup engine on two valid/ready links.
It is built for ASAP7 at 800 MHz with eight tile contexts, 16
`fakeram_256x64` chunk-buffer macros and 8 `fakeram7_256x34` shadow banks, on
the memory release that withdrew `fakeram_256x128`.

<img src="doc/tld_layout.png" width="420" alt="routed layout of tld, revision 1.1">

The picture is the routed block of revision 1.1 (run 010). **Release 1.1 is
commit 6aced97**, and **release 1.0 is commit c6fcb21**. Revision 1.1 adds the
`OUTPUT_STALLS` counter (offset 0x02C) and reads 0x544C4402 from `ID`. It was
made as a functional ECO on release 1.0's routed database, which `make` still
rebuilds bit for bit. `make signoff` from a clean checkout gives SIGNOFF PASS
for both configurations (run 010), and `signoff run signoff/tld_eco.toml
--release` on the release commit passes with nothing open (run 011).

## Targets and results

Release 1.0's figures come from run 007 (a clean checkout of commit 69934bc);
run 010 rebuilt the same layout and gave the same figures. Revision 1.1's come
from run 010 (`make signoff` from a clean checkout of commit 4a1abaf), whose
sign-off of `signoff/tld_eco.toml` holds the same locked limits.

| target | limit | release 1.0 (run 007) | release 1.1 (run 010) |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack at least 0 | +41.4 ps, TNS 0 | +41.3 ps, TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +25.5 ps at SS, +7.4 ps at FF | +25.5 ps at SS, +7.4 ps at FF |
| shift mode at 10 ns, `scan_en` timed | slack at least 0 | +4.76 ns setup | +4.76 ns setup |
| indices a cycle on the sustained workload | at least 3.2 | 3.41 | 3.41 |
| branch decode to read request | at most 5 cycles | 5 | 5 |
| target beat to first decoded record | at most 6 cycles | 5 | 5 |
| cells | about 50,000, ceiling 100,000 | 51,881 synthesized; 62,926 placed | 51,943 synthesized; 63,119 placed |
| SLVT share | at most 32% of cells | 5.6% | 5.6% |
| outline, fixed at RTL freeze | die at most 39,941 um2, 56% starting utilization | 227.232 x 175.770 um = 39,941 um2, 56.0% | the same outline and pins |
| static IR drop | at most 3% a rail | 1.22% VDD, 1.14% VSS | 1.22% VDD, 1.14% VSS |
| withdrawn 256x128 macro | no instance | none | none |
| router and DRC markers | none | 0 and 0 | 0 and 0 |
| LVS, clock checks, electrical | pass | pass | pass |
| coverage | 90% of lines and branches | 99.8% and 99.7% | 99.8% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |

Placed counts leave out 6,272 taps and the fill (89,352 cells in 1.0,
89,240 in 1.1). The block draws 113.0 mW at TT on the workload in 1.0 and
113.0 mW in 1.1, about 96.5 mW of it in the macros. The placed count is
over the estimate because eight contexts are needed for the 24 macros that the
requirements fix (run 001).

The ECO has targets of its own in `signoff/tld_eco.toml`, on the figures of
its `[frozen]` comparison with release 1.0's layout (run 010). Its estimate
is derived in run 010's record.

| ECO figure | goal | run 010 |
|---|---|---|
| start cells moved | 0 | 0 |
| cells added | at most 380 | 345 |
| cells removed (old read-mux gates, listed in the `[frozen]` table) | as listed | 152 |
| cells resized | (recorded) | 0 |
| nets rerouted | at most 1,000 | 797 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks of release 1.0 (`signoff/tld.toml`) and revision 1.1
(`signoff/tld_eco.toml`) side by side, the flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed
netlist against the RTL, `signoff run --early` on the placed DEF, the
four-state X check, the scan shift through every chain, the cases checks of
both revisions, and the project's floorplan, SLVT, constraint-log and
withdrawn-macro checks. On commit eef5d57 it took 11 minutes on this
machine from a clean clone, 304 s of it for the two configurations'
function checks side by side. `make model` runs the Murphi models, outside
CI.

`make signoff` rebuilds everything from a clean checkout and signs off both
configurations, one after the other: release 1.0's synthesis and layout to
GDS, its hand-off views and checks and its own checks (scan shift through all
16 chains, the four-state X check, SLVT share, floorplan with the frozen
outline, clock balance and insertion, the withdrawn macro); then revision
1.1's ECO with its views, checks, own checks and equivalence proof; then the
two sign-off runs. It took 88 minutes on eight threads in run 010.

Revision 1.1 is built as an ECO, the way a released block is changed.
Release 1.0's `rtl/`, `tb/`, `model/` and `tests/cases/` stay as released.

| step | make target | what it does |
|---|---|---|
| patched copy | `eco-source` | copies the sources to `build/eco/src` and applies `eco/rtl.patch` (the counter, `ID`) and `eco/bench.patch` (bench, model and generator, regenerated cases) |
| cases | `eco-cases-check` | regenerates the copy's cases and compares them with the patched ones |
| synthesis | `eco-synth` | synthesizes the copy with release 1.0's script |
| patch | `eco-patch` | `flow/eco_patch.py` finds, by simulated function, the registers whose next state changed and copies their new cones, cut where the layout already has the same function |
| ECO stage | `eco-layout` | `flow/eco.tcl` on release 1.0's routed database: the patch joined, old gates swept, fill out of the region, new cells placed with every start cell locked, new flops on clk leaves and a clk chain, repair at SS and FF on global routes, fill back, routes redone for the changed nets |
| final files, views | `eco-final`, `eco-handoff` | release 1.0's final stage and view scripts on the ECO's database, and the hand-off checks |
| checks | `eco-own-checks`, `eco-equiv` | the project's own checks of the ECO's layout, the `[frozen]` table against the change record, and the equivalence proof of the final netlist against the patched RTL (`tools/README.rst`) |

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), the synthesis, layout, simulation and equivalence
tools listed with their versions in `tools/README.rst`, OpenROAD and OpenSTA
for pictures and checks, Verilator, ImageMagick for the README's pictures,
and Python 3. Nothing else is downloaded. `build/` holds every result and is
rebuilt by make from committed files.

## Hand-off

`make handoff` builds release 1.0's views into `build/handoff`, and `make
eco-handoff` builds revision 1.1's into `build/eco/handoff`, each from its
routed database, and checks each view against its layout. The Integration
notes in `doc/` give the pins, supply, clocks, resets, halo and memory map,
and what revision 1.1 changes for the integrator: the register map and `ID`,
and the timing-model arcs that moved. Nothing changes at the pins.

| view | file | check |
|---|---|---|
| routed database, DEF | `tld.odb`, `tld.def` | the source of the others |
| GDS (macros as black boxes) | `tld.gds` | sign-off DRC and LVS |
| LEF abstract | `tld.lef` | `handoff-check-lef` |
| timing models, one a corner | `tld_SS.lib`, `tld_FF.lib`, `tld_TT.lib` | `handoff-check-timing`, `handoff-check-integration` |
| netlist without physical cells, final netlist | `tld.v`, `tld_final.v` | `handoff-check-netlist` |
| parasitics | `tld.spef` | `handoff-check-netlist` |
| constraints of each mode | `tld_func.sdc`, `tld_shift.sdc` | `handoff-check-netlist` |
| pin table | `doc/integration_pins.rst` (generated) | `pin-table-check`, on both revisions |

Every check of the project's own has a `[[fault]]` entry in
`signoff/tld.toml` or `signoff/tld_eco.toml` that plants its bad input; the
sign-off run's `faults` check sees each one fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module a file |
| `tb/`, `tests/cases/` | self-checking testbench, its memory models and its generated cases |
| `model/` | reference model, case generator, Murphi models |
| `eco/` | revision 1.1: the RTL and bench patches, and the ECO's make rules |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and later stages (Tcl), the ECO stage and its patch finder, drop study |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks, and those of the hand-off views |
| `tests/faults/` | bad inputs that each own check must catch |
| `signoff/` | sign-off configurations of both revisions, the generated `[frozen]` table, and the locked limits |
| `doc/` | interface, plan, review table, protocol models, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |

## Status

Release 1.1 (commit 6aced97) is signed off. Run 010, `make signoff` from a
clean checkout of commit 4a1abaf, rebuilt release 1.0 bit for bit and gave
SIGNOFF PASS for it (30 passed, record 20 of 20 against run 007), then built
the ECO and gave SIGNOFF PASS for `tld_eco` (30 passed, faults
3 of 3), with --record, whose figures `runs/signoff.csv` now holds.
Every own check and hand-off check of both passed. Run 011, the release run of
`tld_eco` on 6aced97, passed with nothing open. Nothing is listed as pending.

Closed with revision 1.1: the counter and `ID` as an ECO with patches in
`eco/`, its sign-off configuration with a `[frozen]` table and goals, the bench
cases for the counter from the bench's own port monitor, CI of both
configurations, the integration notes for 1.1, and review rows E1 to E5.

Open or weak, each written up in `runs/` or `doc/`:

- The macro views are typical only, so timing through the macros, their
  power and the drop are estimates. Sign-off derates the macros by 10%.
- The record-length loop was estimated at 1.1 ns before repair in the unit
  synthesis, over the plan's 700 ps budget. The block meets 1.25 ns, so the
  budget, not the clock, is missed.
- Two mutants survive that no output can show: a reset write of one
  context's segment count that the next tile start overwrites, and a held
  write of a main-ring line that the next tile start clears before any
  read.
- The kit has one set of RC rules, so the SS and FF views and sign-off's
  corners share one extraction.
- The abstract obstructs M8 and M9 over the whole die besides the supply
  pins, so the chip's grid must land on the block's straps (positions in the
  pin table).
- No case offers both output links in one cycle, and the bench never saw
  the block do so, so the rule that such a cycle counts once in
  `OUTPUT_STALLS` is not tested. The one mutant drawn in the new logic was
  caught.
- The ECO's timing before detailed routing mixes release 1.0's extracted
  parasitics with global-route estimates of the changed nets. Its hold repair
  added 8 buffers, one on the new chain link and seven on shift paths and
  the reset path that it judged short at FF, which sign-off passed in 1.0
  (run 009, "After trial E").
- Some timing arcs of the 1.1 models moved against 1.0, most by under 10 ps,
  the configuration read path by about 100 ps of its 2.5 ns. The chip must be
  timed again with the 1.1 models (integration notes).
