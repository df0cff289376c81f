# tld: tile-list decoder

The tile-list decoder sits between binning and triangle setup in a phone
GPU's replay front end. For each tile it walks a linked list of 64-byte
chunks over an AXI4 read port, decodes one record a cycle and sends primitive
indices and changed draw state to the setup engine on two valid/ready links.
It is built for ASAP7 at 800 MHz with eight tile contexts, 16
`fakeram_256x64` chunk-buffer macros and 8 `fakeram7_256x34` shadow banks, on
the memory release that withdrew `fakeram_256x128`.

<img src="doc/tld_layout.png" width="420" alt="placed layout of tld">

The picture is the placed design (run 001). **The block is not signed off.**
Routing, the clock trees and the whole sign-off run are still open (see
Status).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| clock | 1.25 ns at SS, 5% OCV, 35 ps setup uncertainty | placed WNS +7.4 ps, TNS 0, ideal clocks | run 001, 43db425 |
| hold at SS and FF | 8 ps uncertainty | not yet run (no clock tree) | |
| indices a cycle, sustained workload | at least 3.2 | 3.38 | bench `case=workload`, 7e460bf |
| branch decode to read request | at most 5 cycles | 5 | bench `case=branch`, 7e460bf |
| target beat to first decoded record | at most 6 cycles | 5 | bench `case=branch`, 7e460bf |
| cells | about 50,000; ceiling 100,000 | 52,666 synthesized, 59,637 placed | run 001 |
| SLVT share | at most 32% | 4.9% placed | run 001 |
| starting utilization | 56% | 55.9% (core 223.2 x 171.7 um) | run 001 |
| static IR drop | at most 3% a rail | not yet run | |
| withdrawn macro | no instance | none in the netlist or placed DEF | `checks/withdrawn_macro.sh` |
| coverage | 90% of lines and branches | passed | sign-off `coverage` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `mutants` and
`coverage` checks, the flow through placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed DEF, the four-state X
check, and the project's floorplan, SLVT and withdrawn-macro checks.
`make model` runs the Murphi models, outside CI.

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

Closed: the specification and review table, the reference model, the full
RTL at eight contexts, the testbench with ten runs that all pass, the Murphi
models, the constraints by mode and the flow through scan and placement.

Open: clock trees, routing, GDS, the hand-off views and the whole sign-off
run. Each miss will stand in `signoff/pending` with its figure.
