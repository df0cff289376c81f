# tld: tile-list decoder

The tile-list decoder sits between binning and triangle setup in a phone
GPU's replay front end. For each tile it walks a linked list of 64-byte
chunks over an AXI4 read port, decodes one record a cycle and sends primitive
indices and changed draw state to the setup engine on two valid/ready links.
It is built for ASAP7 at 800 MHz with eight tile contexts, 16
`fakeram_256x64` chunk-buffer macros and 8 `fakeram7_256x34` shadow banks, on
the memory release that withdrew `fakeram_256x128`.

<img src="doc/tld_layout.png" width="420" alt="routed layout of tld">

The picture is the routed block of run 005, on the frozen RTL (commit
03d0cc2). The whole sign-off run gives SIGNOFF PASS on it (run 005).

## Targets and results

Figures come from the whole sign-off run of run 005 (`signoff run
signoff/tld.toml`), on the layout that `make final` builds from commit
033b1a0, unless the row says otherwise.

| target | limit | measured |
|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack at least 0 | +36.8 ps (clk), TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +25.3 ps at SS, +8.7 ps at FF |
| shift mode at 10 ns | slack at least 0 | +5.27 ns setup, +8.7 ps hold |
| indices a cycle on the sustained workload | at least 3.2 | 3.41 |
| branch decode to read request | at most 5 cycles | 5 |
| target beat to first decoded record | at most 6 cycles | 5 |
| cells | about 50,000, ceiling 100,000 | 51,881 synthesized, 63,321 placed |
| SLVT share | at most 32% of cells | 2.8% (`checks/slvt_share`) |
| starting utilization | 56% | 56.0%: core 222.9 x 171.45 um, die 227.2 x 175.8 um |
| static IR drop | at most 3% a rail | 2.97% VDD, 2.73% VSS (little margin, see run 005) |
| withdrawn 256x128 macro | no instance | none in any netlist, DEF or GDS (`checks/withdrawn_macro.sh`) |
| router and DRC markers | none | 0 and 0 |
| LVS, clock checks, electrical | pass | pass |
| coverage | 90% of lines and branches | 99.8% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 |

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
on this machine. `make model` runs the Murphi models, outside CI, and
`make handoff` writes the hand-off views into `build/handoff`.

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS counts), the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`,
OpenROAD for pictures and checks, Verilator, and Python 3. Nothing else is
downloaded. `build/` holds every result and is rebuilt by make from
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/`, `tests/cases/` | self-checking testbench and its generated cases |
| `model/` | reference model, case generator, Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement and later stages (Tcl) |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | run table and records |

## Status

The RTL is frozen at commit 03d0cc2. From there on an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage and
mutants on every landing.

`make signoff` rebuilds every stage from a clean checkout to GDS and the
hand-off views, runs the project's own checks on the final layout (scan
shift through all 16 chains, the four-state X check, SLVT share, floorplan
and utilization, clock balance and insertion, the withdrawn macro) and then
the whole sign-off run. Run 005 records the last such run. The flow is flat
(one level), so there is no flat-timing check across partitions.

Known weak points, each written up in `runs/` or `doc/`:

- The static IR drop is 2.97% against a 3% limit, so a chip grid that adds
  its own drop would take the block over.
- The macro views are typical only, so timing through the macros and their
  power are estimates.
- The record-length loop was estimated at 1.1 ns before repair in the unit
  synthesis, over the plan's 700 ps budget. The block meets 1.25 ns with
  +36.8 ps, so the budget, not the clock, is missed.
- Two mutants survive that no output can show (a reset write of one
  context's segment count that the next tile start overwrites, and a
  buffered write whose line is already invalid).
- Parity errors can't be injected from the ports, so the bench never
  exercises the shadow's parity path or the ``PARITY_ERRORS`` counter.
- Placed cells are 63,321 against the estimate of about 50,000. Six
  contexts would come nearer but would leave 20 macros where the
  requirements fix 24 (run 001).
