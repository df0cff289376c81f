# tld: tile-list decoder

The tile-list decoder sits between binning and triangle setup in a phone
GPU's replay front end. For each tile it walks a linked list of 64-byte
chunks over an AXI4 read port, decodes one record a cycle and sends primitive
indices and changed draw state to the setup engine on two valid/ready links.
It is built for ASAP7 at 800 MHz with eight tile contexts, 16
`fakeram_256x64` chunk-buffer macros and 8 `fakeram7_256x34` shadow banks, on
the memory release that withdrew `fakeram_256x128`.

<img src="doc/tld_layout.png" width="420" alt="routed layout of tld">

The picture is the routed block of run 007. **Release 1.0 is commit
c6fcb21**: `make signoff` from a clean checkout gives SIGNOFF PASS on this
layout (run 007), and so does `signoff run signoff/tld.toml --release` on
the release commit, with nothing open (run 008).

## Targets and results

Figures come from the whole sign-off run of run 007 (`make signoff`, from a
clean checkout of commit 69934bc); the release run (run 008, commit c6fcb21)
gave the same figures. The RTL has been frozen since commit 03d0cc2.

| target | limit | measured (run 007) |
|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack at least 0 | +41.4 ps, TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +25.5 ps at SS, +7.4 ps at FF |
| shift mode at 10 ns, `scan_en` timed | slack at least 0 | +4.76 ns setup, on the path from `scan_en` to a clock gate's test enable |
| indices a cycle on the sustained workload | at least 3.2 | 3.41 |
| branch decode to read request | at most 5 cycles | 5 |
| target beat to first decoded record | at most 6 cycles | 5 |
| cells | about 50,000, ceiling 100,000 | 51,881 synthesized; 62,926 logic cells placed (6,272 taps and 89,352 fill cells not counted) |
| SLVT share | at most 32% of cells | 5.6% (`checks/slvt_share`) |
| outline, fixed at RTL freeze | die at most 39,941 um2, 56% starting utilization | die 227.232 x 175.770 um = 39,941 um2, core 222.912 x 171.450 um, 56.0% |
| static IR drop | at most 3% a rail | 1.22% VDD, 1.14% VSS |
| withdrawn 256x128 macro | no instance | none in any netlist, DEF or GDS (`checks/withdrawn_macro.sh`) |
| router and DRC markers | none | 0 and 0 |
| LVS, clock checks, electrical | pass | pass |
| coverage | 90% of lines and branches | 99.8% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 |

The block draws 113.0 mW at TT on the workload, 96.5 mW of it in the
macros. The placed count is over the estimate because eight contexts are
needed for the 24 macros that the requirements fix (run 001).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks, the flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF, the four-state X
check, the scan shift through every chain, and the project's floorplan,
SLVT, constraint-log and withdrawn-macro checks. It takes about ten minutes
on this machine. `make model` runs the Murphi models, outside CI.

`make signoff` rebuilds everything from a clean checkout: synthesis, the
layout to GDS, the hand-off views with their checks, the project's own
checks on the final layout (scan shift through all 16 chains, the
four-state X check, SLVT share, floorplan with the frozen outline, clock
balance and insertion, the withdrawn macro), and then the whole sign-off
run. It takes about an hour on eight threads.

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`,
OpenROAD and OpenSTA for pictures and checks, Verilator, and Python 3.
Nothing else is downloaded. `build/` holds every result and is rebuilt by
make from committed files.

## Hand-off

`make handoff` builds these views into `build/handoff` from the routed
database, and checks each against the layout. The Integration notes in
`doc/` give the pins, supply, clocks, resets, halo and memory map for the
engineer who places the block.

| view | file | check |
|---|---|---|
| routed database, DEF | `tld.odb`, `tld.def` | the source of the others |
| GDS (macros as black boxes) | `tld.gds` | sign-off DRC and LVS |
| LEF abstract | `tld.lef` | `handoff-check-lef` |
| timing models, one a corner | `tld_SS.lib`, `tld_FF.lib`, `tld_TT.lib` | `handoff-check-timing`, `handoff-check-integration` |
| netlist without physical cells, final netlist | `tld.v`, `tld_final.v` | `handoff-check-netlist` |
| parasitics | `tld.spef` | `handoff-check-netlist` |
| constraints of each mode | `tld_func.sdc`, `tld_shift.sdc` | `handoff-check-netlist` |
| pin table | `doc/integration_pins.rst` (generated) | `pin-table-check` |

Every check of the project's own, in `make handoff` and `make signoff`, has
a `[[fault]]` entry in `signoff/tld.toml` that plants its bad input; the
sign-off run's `faults` check sees each one fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `tests/cases/` | self-checking testbench, its memory models and its generated cases |
| `model/` | reference model, case generator, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and later stages (Tcl), drop study |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks, and those of the hand-off views |
| `tests/faults/` | bad inputs that each own check must catch |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | interface, plan, review table, protocol models, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |

## Status

The block is signed off and released as 1.0 (commit c6fcb21). Run 007,
`make signoff` from a clean checkout of commit 69934bc, gave SIGNOFF PASS
with every check of the project's own and every hand-off check passing,
and recorded its figures in `runs/signoff.csv`. Run 008, the release run
on c6fcb21, passed the release bars with nothing open and its figures
within the record. The outline has been fixed since RTL freeze, and the
floorplan check holds every layout to it. Nothing is listed as pending.

Closed since run 005: the fixed outline and its check, the drop (2.97% to
1.22% VDD, run 006), `scan_en` timed in the shift mode, the parity path
under test, the cell count without taps and fill, and the hand-off views
with their checks and the integration notes (review rows T1 to T5).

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
