# tld: tile-list decoder

The tile-list decoder sits between binning and triangle setup in a phone
GPU's replay front end. For each tile it walks a linked list of 64-byte
chunks over an AXI4 read port, decodes one record a cycle and sends primitive
indices and changed draw state to the setup engine on two valid/ready links.
It is built for ASAP7 at 800 MHz, and as a 938 MHz grade with and without
clock gating and with spare cells, with eight tile contexts, 16 `fakeram_256x64` chunk-buffer macros and 8 `fakeram7_256x34`
shadow banks, on the memory release that withdrew `fakeram_256x128`.

<img src="doc/tld_layout.png" width="420" alt="routed layout of tld, release 4.3">

The picture is the routed block of release 4.3 (`make repair-pictures`).
**Release 4.3 is commit c4f9f61** (level `tld_repair`): revision 1.4, revision 1.3 with three
faults mended. A line taken from the R register just after a buffer read
that a tile switch or a return dropped was merged with that read's data, a
tile whose last chunk ends with a call hung after the return, and the
configuration port took transfers at the first `cfg_clk` edge of
`cfg_rst_n` (interface specification, section Revisions). Each fault has a
test in the bench that fails on revision 1.3 and passes on 1.4 (`make
repair-cases-before`). The block is laid out afresh by release 4.1's flow,
settings and spare groups, with two small keep-outs in the core's
north-west corner, which no spare group reaches, so its outline, pins and
grid are release 4.1's. Run 036, `make signoff` from a clean checkout of
commit c97cbb3, gave SIGNOFF PASS for `tld_repair` (30 passed, lock 2 of
2, record 20 of 20) and for the other five configurations, and `signoff
run signoff/tld_repair.toml --release` on the release commit passed with
nothing open (run 037).

**Release 4.2 is commit 0e8ebd4**: revision 1.3 (`ID` 0x544C4403, `IRQ_ENABLE` reset
0x0C0) made in the metal and via layers of release 4.1's routed layout with
four of its spare cells (runs 029 to 034, `signoff/tld_metal.toml`, SIGNOFF
PASS with 31 passed in run 033's `make signoff` and with nothing open in
its release run). Its change is no longer built (see Building and testing).
**Release 4.1 is commit 39ce061.** It is release 4.0's
revision 1.2 laid out again on the same outline, pins and grid with 1,149
spare cells in 97 groups for metal-only changes, and with the line read's
setup margin won back (+67.4 ps in the flow's timing against release 4.0's
+3.8 ps); it replaces release 4.0 as the grade's base for the chip.
**Release 4.0 is commit 13940f6**: revision 1.2, release 3.0's function,
registers, latencies in cycles, ports, pins and outline at `clk` 1.066 ns,
with the clocks of the 24 memories and of the line state gated in the
cycles that cannot change them, so that it draws 70.0 mW at TT on the
sustained workload against release 3.0's 132.1 mW. **Release 3.0 is
commit 357a67e** (revision 1.1's function at 938 MHz, an LPDDR5X-7500
controller's DFI clock, on release 2.0's outline and pins), **release 2.0
is commit e950e04** (revision 1.1's function on a die a tenth smaller),
**release 1.1 is commit 6aced97** (the `OUTPUT_STALLS` counter at 0x02C and
`ID` 0x544C4402, made as a functional ECO on release 1.0's routed database),
and **release 1.0 is commit c6fcb21**. `make` still rebuilds releases 1.0,
2.0, 3.0, 4.0, 4.1 and 4.3 bit for bit (4.3 against run 036's build), and
`make signoff` checks that, and
`signoff run signoff/tld_spare.toml --release` on release 4.1's commit
passed with nothing open (run 028).

## Targets and results

Release 1.0's figures come from run 007 and revision 1.1's from run 010;
run 013 rebuilt both and gave the same figures. Release 2.0's come from run
013 (`make signoff` from a clean checkout of commit b7e190d), whose sign-off
of `signoff/tld_compact.toml` holds release 1.0's locked limits with the
die at most 35,946 um2. Release 3.0's come from run 017 (`make signoff`
from a clean checkout of commit 247596e), whose sign-off of
`signoff/tld_fast.toml` holds the grade's locked limits: `clk` at 1.066 ns,
`cfg_clk` at 2.132 ns, port budgets at release 1.0's shares of the period,
the macros' powers scaled to 938 MHz and the die of release 2.0. Run 017
rebuilt releases 1.0, 1.1 and 2.0 bit for bit and signed them off again with
the same figures. Release 4.0's come from run 022 (`make signoff` from a
clean checkout of commit 93ad89e), whose sign-off of
`signoff/tld_gated.toml` holds the grade's limits with power at most 75 mW
at TT on the workload at 1.066 ns. Run 022 rebuilt releases 1.0 to 3.0 bit
for bit and signed them off again with the same figures. Release 4.1's come
from run 027 (`make signoff` from a clean checkout of commit d71be9d), whose
sign-off of `signoff/tld_spare.toml` holds release 4.0's limits unchanged;
run 027 rebuilt releases 1.0 to 4.0 bit for bit. Release 4.3's come from
run 035, the first whole run of `signoff/tld_repair.toml`, which holds
release 4.1's limits unchanged; run 036 (`make signoff` from a clean
checkout of commit c97cbb3) gave the same figures, which its `record`
compares, and rebuilt releases 1.0, 2.0, 3.0, 4.0 and 4.1 bit for bit.

| target | limit | release 1.0 (run 007) | release 1.1 (run 010) | release 2.0 (run 013) | release 3.0 (run 017) | release 4.0 (run 022) | release 4.1 (run 027) | release 4.2 (runs 030 and 033) | release 4.3 (run 035) |
|---|---|---|---|---|---|---|---|---|---|
| `clk`, `cfg_clk` | as locked | 1.25, 2.5 ns | 1.25, 2.5 ns | 1.25, 2.5 ns | 1.066, 2.132 ns | 1.066, 2.132 ns | 1.066, 2.132 ns | 1.066, 2.132 ns | 1.066, 2.132 ns |
| setup at SS (0.63 V, 100 C), 5% OCV, 35 ps uncertainty | slack at least 0 | +41.4 ps, TNS 0 | +41.3 ps, TNS 0 | +35.1 ps, TNS 0 | +28.3 ps, TNS 0 | +12.0 ps, TNS 0 | +12.5 ps, TNS 0 | +12.5 ps, TNS 0 | +26.4 ps, TNS 0 |
| hold at SS and FF, 8 ps uncertainty | slack at least 0 | +25.5 ps at SS, +7.4 ps at FF | +25.5 ps at SS, +7.4 ps at FF | +25.7 ps at SS, +6.7 ps at FF | +32.6 ps at SS, +10.7 ps at FF | +28.5 ps at SS, +6.8 ps at FF | +21.5 ps at SS, +8.8 ps at FF | +21.5 ps at SS, +8.8 ps at FF | +33.2 ps at SS, +9.4 ps at FF |
| shift mode at 10 ns, `scan_en` timed | slack at least 0 | +4.76 ns setup | +4.76 ns setup | +5.05 ns setup | +4.74 ns setup | +4.65 ns setup | +4.61 ns setup | +4.61 ns setup | +1.85 ns setup |
| indices a cycle on the sustained workload (the bench's `workload` case: 8,088 indices in 2,375 cycles) | at least 3.2 | 3.41 | 3.41 | 3.41 | 3.41 | 3.41 | 3.41 | 3.41 | 3.41 |
| branch decode to read request | at most 5 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| target beat to first decoded record | at most 6 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| cells | about 50,000, ceiling 100,000 | 51,881 synthesized; 62,926 placed | 51,943 synthesized; 63,119 placed | 51,943 synthesized; 63,381 placed | 48,751 synthesized; 60,044 placed | 49,228 synthesized; 60,997 placed | 49,228 synthesized; 62,666 placed, 61,517 without the 1,149 spares | 48,991 synthesized (revision 1.3, for the proofs); 62,666 placed, 4 spares taken | 48,176 synthesized; 61,425 placed |
| SLVT share | at most 32% of cells | 5.6% | 5.6% | 3.9% | 10.2% | 8.3% | 10.8% | 10.8% | 12.9% |
| die | at most 39,941 um2 (2.0 to 4.3: 35,946 um2) | 227.232 x 175.770 um = 39,941 um2 | the same outline and pins | 215.244 x 166.590 um = 35,858 um2 | release 2.0's outline and pins | release 2.0's outline and pins | release 2.0's outline and pins | release 4.1's outline and pins | release 4.1's outline and pins |
| starting utilization | 56% (2.0 to 4.3: 62.5%), within a point | 56.0% | the same | 62.5% | 62.2% | 62.3% | 62.3%; 67.9% placed with spares, 67.5% without | release 4.1's | 62.2%; 67.9% placed with spares, 67.5% without |
| static IR drop | at most 3% a rail; the block's share 1.22% VDD, 1.14% VSS | 1.22% VDD, 1.14% VSS | 1.22% VDD, 1.14% VSS | 1.21% VDD, 1.13% VSS | 0.93% VDD, 0.95% VSS | 0.69% VDD, 0.65% VSS | 0.64% VDD, 0.61% VSS | 0.64% VDD, 0.61% VSS | 0.64% VDD, 0.64% VSS |
| withdrawn 256x128 macro | no instance | none | none | none | none | none | none | none | none |
| router and DRC markers | none | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| LVS, clock checks, electrical | pass | pass | pass | pass | pass | pass | pass | pass | pass |
| coverage | 90% of lines and branches | 99.8% and 99.7% | 99.8% and 99.7% | 99.8% and 99.7% | 99.8% and 99.7% | 99.8% and 99.7% | 99.8% and 99.7% | passed (3 of 3) | 99.8% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| power at TT on the workload | at most 75 mW (4.0 to 4.3) | 113.0 mW | 113.0 mW | 112.8 mW | 132.1 mW | 70.0 mW | 70.4 mW | 70.4 mW | 70.4 mW |
| spare cells | about 78 groups, some 1,000 cells, every cell within about 16 um | none | none | none | none | none | 97 groups, 1,149 cells, 135.2 um2 (1.50% of the cell area), every cell within 16.7 um | 4 taken (groups g012 and g013), 1,145 left | 97 groups, 1,149 cells as in release 4.1, every cell within 16.73 um |

Placed counts leave out taps and fill. The rate is that of the draw that
the bench's `workload` case holds (interface specification, section
Throughput and latency); 64 other draws of the case's generator give 3.17
to 3.38 indices a cycle, two of them below 3.2 (run 038). The block draws 113.0 mW at TT on
the workload in 1.0 and 1.1, and 112.8 mW in 2.0, about 96.5 mW of it in the
macros. Release 3.0 draws 132.1 mW at 938 MHz, 112.7 mW of it in the macros
at their scaled powers. Release 4.0 draws 70.0 mW, 57.0 mW of it in the
macros: sign-off counts the specification's 48.9 mW for the 24 macros
whatever they do, and the gates cut the macros' clock pins from 60.6 to
4.9 mW and the line state from 4.6 to 0.2 mW (integration notes, section
Release 4.0; run 019 for release 3.0's parts). Release 4.1 draws 70.4 mW:
its 81 spare flip-flops on the clock tree draw 0.09 mW and its clock
buffers 0.12 mW more than release 4.0's (integration notes, section
Release 4.1). The placed count is over the estimate because eight contexts are
needed for the 24 macros that the requirements fix (run 001).

The ECO of revision 1.1 has targets of its own in `signoff/tld_eco.toml`, on
the figures of its `[frozen]` comparison with release 1.0's layout (run 010).
Its estimate is derived in run 010's record.

| ECO figure | goal | run 010 |
|---|---|---|
| start cells moved | 0 | 0 |
| cells added | at most 380 | 345 |
| cells removed (old read-mux gates, listed in the `[frozen]` table) | as listed | 152 |
| cells resized | (recorded) | 0 |
| nets rerouted | at most 1,000 | 797 |

Release 4.2's `[frozen]` comparison starts from release 4.1's final DEF as
released; its goals in `signoff/tld_metal.toml` derive from the change
(run 029: 3 register inputs, 4 new nets, 3 taps and 2 tie nets).

| `[frozen]` figure | goal | run 030 | run 033 |
|---|---|---|---|
| cells added, removed, resized, moved | at most 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 |
| nets rerouted | at most 12 | 12 | 12 |
| kept: base layers, placement, clock tree, ports, pins, pin order, outline | no change | 7 of 7 | 7 of 7 |
| kept layers V4, M5 to M9 | no change | 10 of 10 | 10 of 10 |
| layers that differ (GDS comparison) | none below M1 | M2, M3, M4, V1, V2, V3 | M2, M3, M4, V1, V2, V3 |
| changed paths, setup at SS | at least 0 | +636.7, +635.4, +379.1 ps (run 029) | the same |
| changed paths, hold at FF | at least 0 | +63.0, +60.9, +32.0 ps (run 029) | the same |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs seven jobs side by side. The first is the sign-off command's `lock`,
`design`, `bench`, `mutants` and `coverage` checks of release 1.0
(`signoff/tld.toml`). The second is release 1.0's flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the placed
netlist against the RTL, `signoff run --early` on the placed DEF, the
four-state X check, the scan shift through every chain, the cases checks of
both revisions, and the project's floorplan, SLVT, constraint-log and
withdrawn-macro checks. The third is the same for the compact derivative:
its synthesis and placement, the proof of its placed netlist against
revision 1.1's RTL, its early run, and its floorplan, SLVT, constraint-log
and withdrawn-macro checks. The fourth does the same for the 938 MHz grade.
The fifth does it for the clock-gated grade (revision 1.2): its synthesis
and placement, the proof of its placed netlist against revision 1.2's RTL,
its early run, its placed-layout checks (floorplan, SLVT, constraint log,
withdrawn macro, and the clock-gate check, which fails on any clock gate
whose test enable is not `scan_en`), and its function: the sign-off
command's `lock`, `design` and `bench` on revision 1.2, the gating
assertions bound to revisions 1.1 and 1.2 with every case, the port trace
of every case compared cycle for cycle between the two revisions with its
fault, and the four-state workload run of revision 1.1. The sixth does it
for the spare-cell layout of revision 1.2: its synthesis and placement with
the spare groups, the proof of its placed netlist against revision 1.2's
RTL, its early run, its placed-layout checks (as the fifth's, with the spare
check and its five faults, the scan shift with the spare flip-flops listed
apart, and the check that the committed group list is the generator's).
The seventh does it for revision 1.4: sign-off's `lock`, `design`,
`bench`, `mutants` and `coverage` of `tld_repair`, its cases check, its
bench on revision 1.3's RTL (`repair-cases-before`: the three cases that
hold the new tests must fail there and the other nine pass) and the
four-state runs, then its synthesis and placement, the proof of the placed
netlist, its early run and its placed-layout checks with the spare check,
which lists the placed cells in the route stage's two blockages and leaves
them out of the reach (the final check, in `make signoff`, counts every
cell), and that check's fault, the boxes moved, which must fail on the
reach.
On commit 93d807e, `.ci/run` took 552 s from a clean clone with an empty
HOME on this machine, otherwise idle (`make ci` 549 s). `make model`
runs the Murphi models, outside CI.

`make signoff` rebuilds everything from a clean checkout and signs off the
six configurations, two at a time (`SIGNOFF_STREAMS`), each from its build
to its sign-off run, longest first, and each stream prints its build and
sign-off minutes: release 1.0's synthesis and layout to GDS, its hand-off
views and checks and its own checks (scan shift through all 16 chains, the
four-state X check, SLVT share, floorplan with the frozen outline, clock
balance and insertion, the withdrawn macro); the compact derivative and
the two 938 MHz grades, each with its views, checks, own checks,
equivalence proof and the drop share of each rail (`checks/drop_share.py`
on a sign-off drop run); for the clock-gated grade also the proof of
revision 1.2's RTL against revision 1.1's (`gated-equiv-rtl`), its function
checks as in CI and the clock-gate check of its three netlists; for the
spare-cell layout and for revision 1.4's layout their views, own checks
with the spare check, proof and drop share, and for revision 1.4 also its
function checks as in CI; and the check that releases 1.0, 2.0, 3.0, 4.0
and 4.1 come out with the final DEFs and netlists of runs 010, 013, 017,
022 and 027, and release 4.3 with run 036's (`runs/released.sha256`). Run
036 (`SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2`, 15 cores) took 100
minutes from an empty build folder at a peak of 37,571 MiB in use. Three at a time used
all 48 GB and lost one sign-off run for want of memory (run 021).

Revision 1.1's ECO (`eco/eco.mk`'s ECO flow, `flow/eco.tcl`,
`flow/eco_patch.py`, `signoff/tld_eco.toml`) and release 4.2's metal-only
change (`flow/metal.mk`, `flow/metal_eco.tcl`, `checks/metal_function.mk`,
`checks/metal_spare.mk`, `checks/gds_layers.mk`, `signoff/tld_metal.toml`)
are no longer made by `make signoff` or CI, since release 4.3 is laid out
afresh and needs neither. Their make rules stay in the Makefile's includes
and their scripts in the tree; they run at commit 60e0dcb, the last before they were taken out, whose CI
passed; `make signoff` built and signed off both with the same scripts in
runs 033 and 034. The
patches that revision 1.4's source is made from (`eco/rtl.patch`,
`eco/bench.patch`, `eco/metal_rtl.patch`, `eco/metal_bench.patch`) are
still applied.

### Revision 1.4

Release 4.3 is revision 1.4: revision 1.3's source with `repair/rtl.patch`
and `repair/bench.patch`, laid out by the release flow's scripts in
`build/repair/flow` with `flow/settings/repair.tcl`, which is release 4.1's
settings and spare groups with two small blockages in the core's north-west
corner, which no spare group reaches (made at the route stage's
legalisation). The plan's section Revision 1.4 (release 4.3) gives the
design.

| step | make target | what it does |
|---|---|---|
| source | `repair-design`, `repair-cases-check` | revision 1.3's source and bench copied to `build/repair/src` with the two patches, and the patched cases against the patched generator |
| function | `repair-function`, `repair-cases-before`, `repair-xcheck` | sign-off's `lock`, `design`, `bench`, `mutants` and `coverage`, the bench on revision 1.3's RTL (the cases `reset`, `errors` and `directed`, which hold the new tests, must fail and the rest pass), and the four-state runs of those three cases |
| placement, layout | `repair-place`, `repair-final` | synthesis, floorplan, placement with the spare groups, clock trees, routing, final files and GDS |
| views | `repair-handoff` | views in `build/repair/handoff`, checked as release 4.1's are, with the pin table `doc/integration_pins_repair.rst` |
| checks | `repair-own-checks`, `repair-equiv`, `repair-check-drop`, `repair-spare-check-fault`, `repair-plan-check` | release 4.1's own checks and spare check on this build, the proof of the final netlist against revision 1.4's RTL, drop shares, the spare check's five faults, and the group list from this level's floorplan against the committed one |
| CI | `ci-repair` | the function checks, then placement, the proof of the placed netlist, `--early` and the placed-layout checks; the placed spare check (`repair-spare-check-placed`) leaves out the cells in the route stage's blockages, and `repair-spare-check-blockage-fault` moves the boxes, which must fail on the reach |
| picture | `repair-pictures` | the README's layout |
| workload draws | `repair-workload-draws` | the sustained workload case made with 64 other seeds of its generator and run on the bench, one row a draw (run 038); a measurement, outside CI and `make signoff` |

### The spare-cell layout

Release 4.1 is revision 1.2 (release 4.0's source, design file and
constraints) laid out by the release flow's scripts in `build/spare/flow`
with `flow/settings/spare.tcl`: release 4.0's settings, the spare group
list `flow/settings/spare_groups.tcl` (generated by `flow/spare_plan.tcl`
from the floorplan), each pair gate behind a clock buffer of its own
(`pair_gate_target`), repair margins for the line read and the read table's
order registers (`repair_margins`), an SLVT buffer for a port whose buffer
the placement took out, and the constraints read again on the global
routes. `flow/spares.tcl` places the groups after the first global
placement, ties every spare input to its group's TIELO, leaves the outputs
open, clocks the spare flip-flops from `clk` ahead of the tree and sets
each cell FIRM at once. The shared scripts do all this only where a
build's settings ask, so releases 1.0 to 4.0 rebuild bit for bit. The
plan's section Spare cells for metal-only changes gives the design and run
025 the layouts A to G.

| step | make target | what it does |
|---|---|---|
| group list | `spare-plan`, `spare-plan-check` | the group list from the level's floorplan, and the check that the committed list is the generator's |
| placement | `spare-place` | release 4.0's synthesis, floorplan, placement with the spare groups |
| layout | `spare-final` | clock trees with the pair gates' own buffers, routing, final files and GDS |
| views | `spare-handoff` | views in `build/spare/handoff`, checked as release 4.0's are, with the pin table `doc/integration_pins_spare.rst` |
| spare check | `spare-check-placed`, `spare-check-final`, `spare-check-fault` | counts by kind and group against the list, no cell moved, resized or retyped since its legalization, inputs tied, outputs open, flip-flop clocks on ungated `clk` leaves, the reach, and five faults it must catch (`checks/spare_cells.mk`) |
| checks | `spare-own-checks`, `spare-equiv`, `spare-check-drop` | release 4.0's own checks with the spare check, the scan shift and floorplan checks listing the spare flip-flops apart, the proof of the final netlist against revision 1.2's RTL, and each rail's drop against its share |
| CI | `ci-spare-layout` | placement, the proof of the placed netlist, `--early`, the placed-layout checks and the spare check with its faults |
| pictures | `spare-pictures`, `spare-groups-picture` | the README's layout and the integration notes' spare groups |
| studies | `slack-gap`, `line-read-launch` | the flow's timing against sign-off's endpoint by endpoint on both extractions, and each buffer pair's clock arrival against the registers that capture the line (`flow/slack_gap.mk`) |

Release 4.2 (level `tld_metal`) is revision 1.3 made on release 4.1's final
layout in metal alone. The plan's section Metal-only change: revision 1.3
(release 4.2) gives the design and run 029 the change.

| step | make target | what it does |
|---|---|---|
| source | `metal-design`, `metal-cases-check` | revision 1.2's RTL and revision 1.1's bench copied to `build/metal/src` with `eco/metal_rtl.patch` and `eco/metal_bench.patch`, and the patched cases against the patched generator |
| function | `metal-port-compare`, `metal-port-compare-fault`, `metal-xcheck` | every case's port trace against revision 1.2's, passing only where the change predicts, its held-read fault, and the four-state runs |
| synthesis and proof | `metal-synth`, `metal-equiv-synth` | revision 1.3 synthesized with release 4.1's settings, for the proofs only, and the proof of that netlist |
| final proof | `metal-equiv`, `metal-equiv-fault` | the proof of the synthesized netlist, then the final netlist against it register by register (run 032), and its fault (an XNOR2 for the XOR2 of `IRQ_ENABLE` bit 6) |
| change | `metal-start-check`, `metal-layout`, `metal-final` | release 4.1's final DEF and netlist against `runs/released.sha256`, the change stage with its change record and layer check, then release 4.1's final stage and GDS |
| views | `metal-handoff` | views in `build/metal/handoff`, checked as release 4.1's are, with release 4.1's pin table |
| checks | `metal-own-checks`, `metal-check-drop`, `metal-check-layers-fault`, `metal-spare-check-fault`, `metal-gds-compare-fault` | the layer check, the spare check with the change record, the GDS comparison, release 4.1's other own checks, drop shares, and the faults of the new checks |
| CI | `ci-metal` | sign-off's `lock`, `design`, `bench`, `mutants` and `coverage` of `tld_metal`, the function checks and the proof of the synthesized netlist |
| picture | `metal-picture` | the changed nets near the configuration unit, `doc/tld_metal_change.png` |

### The clock-gated grade

Release 4.0 is revision 1.2, made by `gated/rtl.patch` on revision 1.1's
source (the patched copy of `eco-source`), applied by make to a copy in
`build/gated/src`. It adds one `tld_clock_gate` for each context's pair of
buffer macros, each shadow bank and each context's line state, with
`scan_en` on every gate's test enable (interface specification, section
Clock gating). It is built by the release flow's scripts in
`build/gated/flow`, with `flow/settings/gated.tcl` (release 3.0's settings,
LVT gate stages, and the read table's order registers clocked 20 ps late)
and release 3.0's constraints; its design file `build/gated/design.json` is
the grade's with revision 1.2's source (`gated/design_json.py`). The plan's
section Macro clock gating gives the design, run 019 the power study made
on release 3.0, and run 020 the layouts A to E.

| step | make target | what it does |
|---|---|---|
| design file | `gated-design` | the patched copy and its design file |
| placement | `gated-place` | synthesis of revision 1.2 with the grade's script and constraints, floorplan, placement |
| layout | `gated-final` | clock trees with the gate stages placed beside their macros, routing, final files and GDS |
| views | `gated-handoff` | views in `build/gated/handoff`, checked as release 3.0's are, with the pin table `doc/integration_pins_gated.rst` |
| checks | `gated-own-checks`, `gated-equiv`, `gated-check-drop`, `gated-check-clock-gates` | own checks of the final layout, the proof of the final netlist against revision 1.2's RTL, each rail's drop against its share, and every clock gate's test enable in the synthesized, placed and final netlists |
| function | `gated-function` | the locked bench on revision 1.2, then `gate-assertions`, `port-compare`, `port-compare-fault` and `xcheck-workload-r11` (`checks/gate_function.mk`) |
| RTL proof | `gated-equiv-rtl` | revision 1.2's RTL against revision 1.1's, where the equivalence checker can state it (`tools/README.rst` names what it lets off) |
| CI | `ci-gated-layout` | placement, the proof of the placed netlist, `--early` and the placed-layout checks, and `gated-function` |
| power | `flow/power_parts.py` | sign-off's power by part of the block (run 019) |

### The 938 MHz grade

Release 3.0 is built by the release flow's own scripts from revision 1.1's
source, in `build/fast/flow`, with its settings in `flow/settings/fast.tcl`
(release 2.0's outline, rows and pins, a placement region for the read
table, and its power grid) and its functional constraints in
`constraints/tld_fast_func.sdc`, which the flow reads through `FUNC_SDC`.
Its design file, `build/fast/design.json`, is revision 1.1's with the
grade's clocks (`fast/design_json.py`), so that sign-off runs the bench and
the power workload at 1.066 ns. The plan's section 938 MHz grade derives the
budgets, the placement region and the grid, run 015 records the timing
study and the trials, and run 016 the drop study and the grids.

| step | make target | what it does |
|---|---|---|
| design file | `fast-design` | revision 1.1's design file with `clk` at 1.066 ns and `cfg_clk` at 2.132 ns |
| placement | `fast-place` | synthesis of the patched copy at high effort with the grade's constraints, floorplan, placement |
| layout | `fast-final` | clock trees, routing, final files and GDS |
| views | `fast-handoff` | views in `build/fast/handoff`, checked as release 1.0's are, with the pin table `doc/integration_pins_fast.rst` |
| checks | `fast-own-checks`, `fast-equiv`, `fast-check-drop` | the project's own checks of the final layout, the proof of the final netlist against revision 1.1's RTL, and each rail's drop against its share |
| CI | `fast-ci-checks`, `fast-equiv-placed`, `fast-early` | the checks, the proof and `--early` on the placed layout |
| study | `timing-study` | failing or near endpoints of a stage's database by path group (`flow/timing_study.tcl`) |

### The compact derivative

Release 2.0 is built by the release flow's own scripts from revision 1.1's
source (the patched copy that `eco-source` makes), in `build/compact/flow`.
Its outline, macro rows, pin stretches and grid offsets are in
`flow/settings/compact.tcl`, release 1.0's in `flow/settings/release.tcl`,
and the flow reads the file that `FLOW_SETTINGS` names. The plan's section
Compact derivative derives each strip of the floorplan from what release
1.0's layout holds there (`flow/strip_study.py`), and run 012 records the
two trials and the drop study that set the grid offset.

| step | make target | what it does |
|---|---|---|
| placement | `compact-place` | synthesis of the patched copy with the release's script, floorplan, placement |
| layout | `compact-final` | clock trees, routing, final files and GDS |
| views | `compact-handoff` | views in `build/compact/handoff`, checked as release 1.0's are, with the pin table `doc/integration_pins_compact.rst` |
| checks | `compact-own-checks`, `compact-equiv` | the project's own checks of the final layout, and the proof of the final netlist against revision 1.1's RTL |
| CI | `compact-ci-checks`, `compact-equiv-placed`, `compact-early` | the checks, the proof and `--early` on the placed layout |

### Revision 1.1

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

`make handoff` builds release 1.0's views into `build/handoff`, `make
eco-handoff` revision 1.1's into `build/eco/handoff`, `make compact-handoff`
release 2.0's into `build/compact/handoff`, `make fast-handoff` release
3.0's into `build/fast/handoff`, `make gated-handoff` release 4.0's
into `build/gated/handoff`, `make spare-handoff` release 4.1's into
`build/spare/handoff`, and `make repair-handoff` release 4.3's into
`build/repair/handoff`, each from its routed database, and checks
each view against its layout. The timing check times the flat block with
the layout tool that writes the models (run 015). The Integration notes in
`doc/` give the pins, supply, clocks, resets, halo and memory map, and what
each later release changes for the integrator: for 1.1 the register map,
`ID` and the arcs that moved, for 2.0 the outline, pin positions, straps,
drop and arcs, for 3.0 the clocks, port budgets, power, drop, straps and
arcs, for 4.0 the power by part, drop, clock insertion at the macros, the arcs
that moved and the trace of the tile commands' worst port, and for 4.1 the
spare cells by kind and place, how a metal-only change uses them, and the
timing, power, drop and arcs against 4.0. Two
studies read a build's hand-off session: `make handoff-port-path
PATH_PORT=...` gives the worst path through one port for each clock, stage
by stage, and `make handoff-macro-clock` the clock arrival at each macro
(pass the build's `BUILD_DIR`).

| view | file | check |
|---|---|---|
| routed database, DEF | `tld.odb`, `tld.def` | the source of the others |
| GDS (macros as black boxes) | `tld.gds` | sign-off DRC and LVS |
| LEF abstract | `tld.lef` | `handoff-check-lef` |
| timing models, one a corner | `tld_SS.lib`, `tld_FF.lib`, `tld_TT.lib` | `handoff-check-timing`, `handoff-check-integration` |
| netlist without physical cells, final netlist | `tld.v`, `tld_final.v` | `handoff-check-netlist` |
| parasitics | `tld.spef` | `handoff-check-netlist` |
| constraints of each mode | `tld_func.sdc`, `tld_shift.sdc` | `handoff-check-netlist` |
| pin table | `doc/integration_pins.rst` (1.0 and 1.1), `doc/integration_pins_compact.rst` (2.0), `doc/integration_pins_fast.rst` (3.0), `doc/integration_pins_gated.rst` (4.0), `doc/integration_pins_spare.rst` (4.1 and 4.2), `doc/integration_pins_repair.rst` (4.3), all generated | `pin-table-check`, `compact-pin-table-check`, `fast-pin-table-check`, `gated-pin-table-check`, `spare-pin-table-check`, `repair-pin-table-check` |

Every check of the project's own has a `[[fault]]` entry in
`signoff/tld.toml`, `signoff/tld_eco.toml`, `signoff/tld_compact.toml`,
`signoff/tld_fast.toml`, `signoff/tld_gated.toml`, `signoff/tld_spare.toml`,
`signoff/tld_metal.toml` or `signoff/tld_repair.toml` that plants its bad input; the sign-off run's
`faults` check sees each one fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module a file |
| `tb/`, `tests/cases/` | self-checking testbench, its memory models and its generated cases |
| `model/` | reference model, case generator, Murphi models, other draws of the workload case |
| `eco/` | revision 1.1: the RTL and bench patches, and the ECO's make rules |
| `fast/` | the 938 MHz grade's design file generator |
| `gated/` | revision 1.2: the RTL patch and the design file generator |
| `repair/` | revision 1.4: the RTL and bench patches, the design file generator and the source's make rules |
| `constraints/` | SDC for the `func` and `shift` modes, and the grade's `func` SDC |
| `flow/` | floorplan, power grid, scan, placement and later stages (Tcl), floorplan settings of each build (`flow/settings/`), the make rules of each later level, the spare placement and its group list generator, the ECO stage and its patch finder, strip, drop, timing and slack-gap studies |
| `tools/` | everything that names the team's tools |
| `checks/` | the project's own checks, and those of the hand-off views |
| `tests/faults/` | bad inputs that each own check must catch |
| `signoff/` | sign-off configurations of the eight levels, the generated `[frozen]` table, and the locked limits |
| `doc/` | interface, plan, review table, protocol models, integration notes, pin tables |
| `runs/` | run table, run records, the recorded sign-off figures and the released layouts' hashes |

## Status

Release 4.3 (revision 1.4, level `tld_repair`) is commit c4f9f61 and is
signed off; its release run (run 037, `--release` on run 036's build)
passed with nothing open (30 passed, lock 2 of 2, record 20 of 20, faults
20 of 20, goals 6 of 6). The commits after c4f9f61 change records and
documents, and add the workload draws of run 038 (`model/workload_draws.py`
and its make rule), which no stage, check or sign-off run reads. Run 035, the
level's first whole run with `--record` on its build of commit ab80657,
gave SIGNOFF PASS (29 passed, faults 20 of 20, goals 6 of 6) with setup
+26.4 ps at SS, hold +33.2 ps at SS and +9.4 ps at FF, 70.4 mW and drops of
0.643% and 0.639%. Run 036, `make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8
SIGNOFF_STREAMS=2` from a clean checkout of commit c97cbb3 beside the
locked files, built and signed off the six configurations in 100 minutes
at a peak of 37,571 MiB: SIGNOFF PASS for `tld_repair` (30 passed, lock 2
of 2, record 20 of 20, faults 20 of 20, goals 6 of 6; built in 19 min,
signed off in 23) and for `tld_spare`, `tld_gated`, `tld_fast`,
`tld_compact` and `tld` (30 passed each), with every own check, spare
check, proof, drop-share and hand-off check passing and releases 1.0,
2.0, 3.0, 4.0 and 4.1 bit for bit. Its final DEF and netlist of release
4.3 joined `runs/released.sha256`. Run 035's build was on a machine that
is gone, so run 036's layout was compared with it by the recorded
figures only, not byte for byte.

Release 4.2 (revision 1.3 as a metal-only change on release 4.1) is
commit 0e8ebd4 and is signed off; its release run (run 034, `--release` on
run 033's build) passed with nothing open (31 passed, lock 2 of 2, record
20 of 20, frozen 17 of 17, faults 9 of 9, goals 11 of 11). The figures of
release 4.2 come from runs 029, 030, 033 and 034; the commits after
0e8ebd4 change records and documents only. Run 029 made the change (4 spares taken, 12 nets changed on M1 to M4,
sign-off's `frozen` 17 of 17), and run 030, the level's first whole run
with `--record` on the commits up to d168442, gave SIGNOFF PASS for
`tld_metal` (30 passed, faults 9 of 9, goals 11 of 11). Run 032 proved the
final netlist against revision 1.3's RTL in two steps (`metal-equiv`: the
RTL against revision 1.3's synthesized netlist, then that netlist against
the final one register by register), where five jobs that prove it
straight from the RTL end with no answer; its fault is caught. Run 033,
`make signoff SIGNOFF_JOBS=8 TOOL_THREADS=8 SIGNOFF_STREAMS=2` from a clean
checkout of bb71174 beside the locked files, gave SIGNOFF PASS for six
configurations in 78 minutes at a peak of 36.9 GB and stopped in
`tld_metal`'s stream, whose layer-check fault had run beside the change
stage on the empty build; after the fix (1d573e3, make order only) the same
clone ran that stream (built in 12 min, signed off in 14) and the released
check in 27 minutes: SIGNOFF PASS `tld_metal` (31 passed, lock 2 of 2,
record 20 of 20, faults 9 of 9, goals 11 of 11, frozen 17 of 17), every own
check passing, releases 1.0 to 4.1 bit for bit. So the seven configurations
passed from one clean clone in two passes, not in one uninterrupted run.
Revision 1.3's RTL against revision 1.2's where the change does not reach
was not run: the checker takes no list of registers to leave out.

Release 4.1 is signed off. Run 025's first whole run of `tld_spare` with
--record gave SIGNOFF PASS (29 passed, faults 19 of 19, goals 6 of 6), whose
figures `runs/signoff.csv` now holds. Run 027, `make signoff` from a clean
checkout of commit d71be9d beside the locked files, built all six
configurations in 86 minutes and gave SIGNOFF PASS for `tld_spare` (30
passed, lock 3 of 3, record 20 of 20, faults 19 of 19, goals 6 of 6) and
for the other five (30 passed each, 31 for `tld_eco`), with every own check, spare check,
drop-share check, proof and hand-off check passing, and releases 1.0 to
4.0 rebuilt bit for bit. Run 028, the release run of `tld_spare` on 39ce061 (`signoff run
signoff/tld_spare.toml --release`), passed with nothing open (30 passed,
lock 3 of 3, record 20 of 20, faults 19 of 19, goals 6 of 6). Nothing is
listed as pending. The figures in this README come from runs 025, 027 and
028 on commits 1ee58da, d71be9d and 39ce061; the commits between d71be9d
and 39ce061 change documents only.

Closed with release 4.1: the lock with `signoff/tld_spare.limits.toml`;
release 4.0's slack into the macros recorded before any layout change (run
024), with its line read launch and the 8.2 ps to sign-off traced and the
4.0 records corrected; the spare groups, their placement and their check
with five faults (and `spare_moved` in sign-off's `faults`); the pair gates'
own clock buffers and the repair margins; the constraints read on the
parasitics, which was the cause of most of the flow's disagreement with
sign-off on port paths; review rows H1 to H5; the level's settings, make
rules, layouts (run 025), sign-off configuration, pin table, views, own
checks and proofs; its CI job; release 4.0 in `runs/released.sha256`;
`make signoff` timed stream by stream and ordered by the times (run 026);
the integration notes for 4.1.

Open or weak, each written up in `runs/` or `doc/`:

- The 3.41 indices a cycle hold for the draw that the bench's `workload`
  case holds, which has more bitmask records (168) than the proportions
  give (about 141) and so 5.7 indices a record against about 5.3. Of 64
  other draws of the case's generator, two give less than the 3.2 required
  (3.166 and 3.197) and the bench fails them on the rate alone; the
  median is 3.28 (run 038). Where the cycles of those draws go was not
  traced.
- The dropped-read test hits each of its two windows at one chunk latency
  of its sweep (59 for the tile switch, 134 for the return), with about
  7 cycles to spare on either side for the switch and 6 to 10 for the
  return. A later change that moves the block's timing further would leave
  the test passing on faulty RTL; only `repair-cases-before`, which runs
  it on revision 1.3, would show that (run 035).
- Revision 1.4 keeps revision 1.3's `ID`, so software cannot tell the two
  apart; software written for 1.3 runs unchanged on 1.4.
- The path from `cfg_rst_n` to the three ready signals is new: the chip
  must bring `cfg_rst_n` within its budget, the models carry it as
  combinational arcs, and it is now the shift mode's worst path (+1.85 ns
  against +4.61 ns in release 4.1). The hand-off timing check did not
  follow such arcs through a model until commit 0972be9.
- The north-west corner's blockages are made at the route stage, so the
  placement and clock tree stages see the cells that stand there and the
  route stage's legalisation moves them after the trees are built. CI
  checks the placed layout only, so its spare check leaves out the three
  cells that stand in the boxes after placement (one of them 17.14 um from
  the nearest group); that they end within the reach is checked on the
  final layout by `make signoff` alone (16.73 um in run 036).
- A `CLEAR_SHADOW` in a sweep's last cycle starts a new sweep. The
  interface states it; the RTL was not changed.
- Revision 1.1's ECO and release 4.2's metal-only change are no longer
  built by `make signoff` or CI, and release 1.1's lines in
  `runs/released.sha256` are no longer compared; they run at commit
  60e0dcb.
- Release 4.2's change was routed in the router's incremental session,
  not in a scratch session with every other net held as special wiring;
  that every other net stayed as released is shown by the stage's layer
  check and sign-off's `frozen`, not guaranteed by the router (run 029).
- The interrupt-enable forms are XOR2 cells with an inverted reset copy
  (the only reset copies on M1 to M4 near the registers are inverted), not
  the plan's XNOR2 with `cfg_rst_n`, and the spares come from the groups
  g012 and g013 (11 to 13 um away), not the unit's group g077 (16 to 20 um).
- The port comparison of revisions 1.2 and 1.3 cannot see `ERROR`, so
  inside the predicted window it accepts `cfg_irq` higher in 1.3 where bits
  6 and 7 are clear; the bench checks those levels.
- The proof of release 4.2's final netlist rests on two steps, and its
  second step lets registers hold their partner's complement and leaves
  crossings to sign-off (`tools/README.rst`).
- The changed-nets picture draws every net, so it is busy; the main
  picture is release 4.3's.
- `checks/spare_cells.py` stopped with a Python error instead of its FAIL
  line if a layout had other than three macro rows (a name out of scope).
  Mended after release 4.2's commit; called by hand on a layout with no
  macros it prints its FAIL line and exits 1, and on run 033's build its
  report for release 4.2 is unchanged. No fault of `spare-check-fault`
  covers that line.
- The proof of revision 1.2's RTL against revision 1.1's is narrower than
  register for register: registers are free and matched one way (each
  power-up of 1.2 acts as some power-up of 1.1), the macros' gated clocks
  rest on a script's check of each gate and on the macro being a box, and
  the read word that a gated macro holds is covered by the bound
  assertions and the port comparison, not by the checker (`tools/README.rst`).
- The power study (run 019) was committed after revision 1.2's patch
  (commits 11b2977 and 00f2ee2), although it was meant to come first. The
  patch follows the plan's gates, which the study then confirmed.
- Release 4.1's setup margin is +12.5 ps at sign-off, 0.5 ps over the aim
  of release 4.0's +12.0 ps, at the read ID match (+15.2 ps in the flow's
  timing; the 2.7 ps between the two was not traced). The group rests on
  the read table's placement region, on its order registers clocked 20 ps
  after the registers' mean on purpose (port skew 36.2 ps of the 53.3 ps
  allowed) and on a repair margin of its own. Layouts C to E missed it in
  the flow, and a narrower region (layout R) brought its logic next to its
  registers but was withdrawn before the constraints were fixed and not
  tried again (run 025).
- The line read's margin (+67.4 ps) came mostly from its repair margin:
  the pair pins now lie 5.4 to 23.1 ps after the capturing registers' mean,
  not the plan's 30 ps, and the write fan-out lost 33 ps (run 025).
- The spares are more than the plan's estimate (97 groups and 1,149 cells
  against about 78 and 1,000; 1.50% of the cell area against 1.4%): one
  group at mid-height in each pair channel and a square group only where a
  square had 64 um2 of rows left cells 21.4 um from a group, so each channel
  has two groups and a square one from 48 um2. The spare check's reach limit
  is 17 um ("about 16 um"), and the farthest cell is 16.71 um from a group.
- A spare flip-flop that a change takes stays off the scan chains, so that
  register is not tested by scan.
- Port budgets count from a register that the constraints pick when they are
  read; the flow now reads them again on the parasitics for its reports
  and, on the spare level only, on the global routes. Releases 1.0 to 4.0
  keep their flows, so their stage reports judge port paths against
  registers picked before any wire (run 025).
- Every timing-model arc of 4.1 moved against 4.0: the tile commands lost
  up to 99 ps and the state link up to 70 ps at SS, counted from the clock
  ports. The chip must be timed again with the 4.1 models (integration
  notes).
- Run 026's minutes were measured at six threads a tool with other work on
  the machine, so they rank the configurations rather than time them.
- Release 4.0 had less setup margin than 3.0 (+12.0 ps at sign-off), with
  the line read at +3.8 ps in the flow's timing; run 024 traced the line
  read's later launch (21 ps) and slower logic (51 ps), and the 8.2 ps to
  sign-off, most of it the flow's extraction.
- The power goal is met on sign-off's model: the specification's 48.9 mW of
  the macros counts in every cycle, the macro views are typical only, and
  a workload that opens more gates draws more, up to release 3.0's figure.
- Every timing-model arc of 4.0 moved against 3.0. `m_axi_rready` from
  `cfg_clk` lost 52 ps and the scan pins in `func` 39 ps; the tile
  commands gained 86 ps, since this synthesis takes `tile_cmd_ready` from
  the third level of the reset tree, not the fifth as 3.0 did. Nothing
  holds that structure, so a later synthesis may move it. The chip must be
  timed again with the 4.0 models (integration notes).


- The grade's read ID match has the least setup margin of any path group
  (+28.8 ps in the flow's timing, run 017), and its worst path still has
  five buffers and inverters from the north pins. It rests on the placement region of the read
  table (run 015).
- The grade's timing models are pessimistic against OpenSTA by up to
  15.7 ps on a few `s_axil_araddr` inputs, because the layout tool, which
  writes them, reads two complex cells slower than the kit's tables. The
  hand-off timing check times the block with the layout tool (run 015).
- The grade's drop was judged on the final layout: the placed layout, which
  has no clock trees, read 0.93% where the final read 1.26% on one grid
  (run 016).
- Every timing-model arc of 3.0 moved against 2.0. Beyond the change of
  period and budgets, the tile commands' worst port (`tile_cmd_ready`, not
  `tile_cmd_tile[5]` as the 3.0 notes first said) lost 60 ps in setup at
  SS; its path is now traced (integration notes, section Release 4.0).
- The X check of the grade runs revision 1.1's bench on the RTL at the
  bench's own period. The RTL is the same, and the check is of cycles, not
  of time.
- The derivative's drop is within the block's share by 0.01% on each rail
  (1.21% of 1.22% on VDD, 1.13% of 1.14% on VSS). The grid's widths and
  pitches are release 1.0's, and of the five M9 offsets studied only the
  one taken is within both shares (run 012).
- The derivative has less setup margin than release 1.0 (+35.1 against
  +41.4 ps at SS) and less hold margin at FF (+6.7 against +7.4 ps).
- Every timing-model arc of 2.0 moved against 1.1, single ports by up to
  139 ps, and `m_axi_arvalid`'s worst path now starts at the prefetcher's
  read-issue flop through small inverters that repair left, since they meet
  the budget. The chip must be timed again with the 2.0 models (integration
  notes).
- Release 1.0 keeps five `state_*` pins within the span of shadow bank 0.
  The floorplan check allows exactly those five for releases 1.0 and 1.1.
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
  pin tables).
- No case offers both output links in one cycle, and the bench never saw
  the block do so, so the rule that such a cycle counts once in
  `OUTPUT_STALLS` is not tested. The bench is locked for release 2.0, so this
  stays open.
- The ECO's timing before detailed routing mixes release 1.0's extracted
  parasitics with global-route estimates of the changed nets. Its hold repair
  added 8 buffers, one on the new chain link and seven on shift paths and
  the reset path that it judged short at FF, which sign-off passed in 1.0
  (run 009, "After trial E").
- No second clean build was made for a release run; each release run
  reused the build of the run before it.
