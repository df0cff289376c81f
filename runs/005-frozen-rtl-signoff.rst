Run 005: the frozen RTL through the whole sign-off
==================================================

The RTL was frozen at commit 03d0cc2, after the aligner's preload fix, and
``make final handoff`` built the block from a clean stage chain: synthesis
(51,881 cells), floorplan, scan, placement, clock trees, routing, fill,
extraction and GDS, in four minutes on eight threads. The whole sign-off
run (``signoff run signoff/tld.toml -j 8 --record``) was then repeated
until it passed. Each whole run takes about 31 minutes.

First whole run
---------------

The first whole run read a final netlist in which the scan-enable buffers
had the same names as their nets, which Verilog does not allow::

  ERROR rtl          0 of 1 items passed, 27 s
          error run: yosys exited with 1: .../final.v:303738: ERROR: Cannot add
          cell `\scan_enable_0_0' because a signal with the same name was
          already created
  FAIL  parasitics   0 of 3 items passed, 379 s
          fail SS: 271 of 65170 loaded nets have no or partial parasitics

The same fault stopped equiv, structure, crossings, gatesim on the final
netlist, power and ir. ``flow/scan.tcl`` now names each buffer
``scan_enable_L_N_buffer`` and its net ``scan_enable_L_N``. Timing, layout
and the decks passed in that run already.

Second whole run
----------------

With the names fixed, 27 checks passed and structure failed on ports that
the RTL leaves constant or unread::

  FAIL  structure    5 of 7 items passed, 83 s
          fail constant_output: 4 constant outputs not listed ...:
          m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], m_axi_araddr[3]
          fail unread_input: 27 unread inputs not listed ...: s_axil_araddr[0],
          s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1], s_axil_wdata[10]
          and 22 more

Every burst starts on a 16-byte beat, registers are whole 32-bit words, and
no writable register has a bit above bit 8, so these are listed under
``[[allow]]`` with those reasons (commit 033b1a0). The design is unchanged.

Third whole run
---------------

The third run, on the same layout and commit 033b1a0, passed every check::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 59 s
  PASS  size         2 of 2 items passed, 69 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  structure    7 of 7 items passed, 83 s
  PASS  grid         7 of 7 items passed, 86 s
  PASS  crossings    2 of 2 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 300 s
  PASS  bench        16 of 16 items passed, 463 s
  PASS  lvs          7 of 7 items passed, 492 s
  PASS  parasitics   3 of 3 items passed, 556 s
  PASS  electrical   13 of 13 items passed, 556 s
  PASS  slack        36 of 36 items passed, 560 s
  PASS  corners      11 of 11 items passed, 560 s
  PASS  coverage     3 of 3 items passed, 598 s
  PASS  macros       11 of 11 items passed, 738 s
  PASS  power        4 of 4 items passed, 816 s
  PASS  routing      6 of 6 items passed, 1052 s
  PASS  ir           2 of 2 items passed, 1072 s
  PASS  gatesim      24 of 24 items passed, 1195 s
  PASS  rtl          7 of 7 items passed, 1353 s
  PASS  exceptions   3 of 3 items passed, 1552 s
  PASS  clocks       16 of 16 items passed, 1553 s
  PASS  constrained  19 of 19 items passed, 1553 s
  PASS  sdc          21 of 21 items passed, 1554 s
  PASS  drc          3 of 3 items passed, 1672 s
  PASS  mutants      2 of 2 items passed, 1779 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=============================  =================  ==========================
figure                         limit              run 005
=============================  =================  ==========================
setup slack, func, SS          0                  +36.8 ps
hold slack, func, SS / FF      0                  +25.3 ps / +8.7 ps
setup slack, shift, SS         0                  +5.27 ns
clock latency, skew            (report)           241.5 ps, 27.6 ps
port register skew, clk, SS    62.5 ps            17.6 ps
clock slew at TT               60 ps              31.0 ps
IR drop, VDD / VSS             3%                 2.97% / 2.73%
power, workload at TT          (report)           112.8 mW, 96.5 mW macros
router markers, DRC markers    0                  0, 0
cells placed, utilization      (report)           63,321, 60.9%
die                            (report)           227.2 x 175.8 um
=============================  =================  ==========================

The drop peaks at shadow bank 3 (163.7, 23.3 um), near the south edge,
where the shadow row draws 1.2 mW a bank under M9 straps that the chip's
grid feeds from above. At 2.97% it meets the limit with little to spare,
so a chip grid that drops more than its share on top of the block would
take it over. The macro views are typical only, so every figure that rests
on them (timing through the macros and their power) is an estimate.
