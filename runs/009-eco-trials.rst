Run 009: the revision 1.1 ECO, first trials
===========================================

Revision 1.1 adds ``OUTPUT_STALLS`` and changes ``ID`` by a functional ECO
on release 1.0's routed database (run 007's layout, rebuilt by ``make`` from
commit 133911a). The patched RTL is synthesized with the release script, and
``flow/eco_patch.py`` compares its netlist with release 1.0's synthesis by
simulated function. It finds 32 new registers (the counter) and 32 registers
whose next state changed (``s_axil_rdata``, where the read mux gains 0x02C
and ``ID`` its new value). Their cones are copied from the new netlist, cut
wherever the layout already has a net of the same function. ``flow/eco.tcl``
joins them to the database, sweeps the gates that only fed the old read-data
inputs, places the new cells in freed sites with every start cell locked,
repairs, and routes again only the nets whose pins changed.

Five trials decided the stage as it stands. Each ran on eight threads in
about two minutes, and ``flow/finish.tcl`` extracted the result.

=====  ===========================================  ==============================  ====================================
trial  setting                                      result                          decision
=====  ===========================================  ==============================  ====================================
A      RTL counter as written, global-route         -577 ps at SS before repair,    RTL: the stall selects between two
       estimates for every net                      -6.5 ps after, with 138 slew    counts made from registers
                                                    or capacitance misses and 558
                                                    repair cells
B      as A, with the released parasitics read      -557 ps before repair, -174 ps  (as A)
       after the edit                               after, stopped before routing
C      late-select counter, released parasitics     extracted: -13.1 ps at SS,      leave out the parasitics of every
       read after the edit                          slew 354 ps on a 320 ps limit   net whose pins the change moved
D      as C, changed nets estimated                 extracted: +46.8 ps, 468 cells  hold repaired to 0, not 5 ps
                                                    added, 129 of them hold
                                                    buffers on shift paths
E      as D, hold margin 0                          extracted: +46.9 ps SS setup,   kept
                                                    +23.9 / +7.2 ps hold SS / FF,
                                                    346 cells added, 152 removed
=====  ===========================================  ==============================  ====================================

Trials A and B: the counter's carry chain
-----------------------------------------

The RTL of the counter read ``(clear ? 0 : count) + stall``, like the other
counters, and synthesis made it a carry chain that starts at the stall. The
stall comes from ``state_ready`` and ``idx_ready``, whose budget leaves
about 60% of the cycle, so the chain missed by far. Synthesis itself
reported the path at -217 ps (``synth_timing.rpt``)::

  Startpoint: state_ready (input port clocked by clk)
  Endpoint: u_csr.output_stalls[29]$_SDFF_PP0_
       450.0  689.7 ^ input external delay
        48.8  745.9 ^ port_buffer8370/Y (BUFx4_ASAP7_75t_R)
        48.5  794.3 v eco__069650_/Y (OAI22x1_ASAP7_75t_R)
       ... 26 gates of the chain ...
        41.8 1935.9 ^ eco__073476_/Y (AND3x1_ASAP7_75t_SL)
                            -556.8   slack (VIOLATED)

The RTL patch now forms the count and the count plus one from registers and
lets the stall select between them (``output_stall ? base + 1 : base``), so
the late input passes two gates. The count is the same in every cycle, and
the bench and the equivalence proof run on this RTL.

Trial A also showed that global-route estimates are the wrong reference
for a routed block: untouched paths read -6.5 ps and 140 slew misses,
against +46.9 ps and none in the extraction of the same wires, and repair
added 558 cells to chase them.

Trials C and D: parasitics of the changed nets
----------------------------------------------

Reading release 1.0's extracted parasitics for every net hid the new loads:
the parasitics of a net that gained pins still described its old wire, and
OpenSTA warned that 701 loads of 259 nets were not joined to their drivers.
The clear pulse (``_054560_``, 36 loads) and ``u_shadow.sweeping`` (the
status bit that the read mux now also reads) looked fine to repair and
missed after extraction::

  Startpoint: u_csr.command[1]$_SDFF_PP0_ (cfg_clk)
  Endpoint: u_csr.indices[31]$_SDFF_PP0_ (clk)
      36   28.8  159.7   81.3  453.9 ^ _054560_/Y (AND2x2_ASAP7_75t_SL)
                             -13.1   slack (VIOLATED)
  u_shadow.sweeping$_SDFFE_PP1P_/QN     320.00  354.75  -34.75 (VIOLATED)

``flow/spef_without.py`` now writes the released parasitics without the
269 nets whose pins the change moved, and those nets are estimated from
their global routes. Repair then buffered both nets (19 setup and 3 slew
buffers) and the extracted setup slack came back to +46.8 ps.

Trial D: hold margin
--------------------

With a 5 ps hold margin, repair put 129 buffers on shift paths across the
die (scan inputs of chunk-buffer flops, among others). Those paths pass
sign-off in release 1.0 and the change does not touch them. The release
flow's margin is meant for global-route estimates; here the kept nets
carry extracted parasitics, so the ECO repairs hold to 0. Trial E added 7
hold buffers, all on paths of the change.

Result of trial E
-----------------

================================  ===============  =================
figure                            release 1.0      trial E
================================  ===============  =================
setup WNS at SS, extracted        +46.9 ps         +46.9 ps
hold WNS at SS and FF, extracted  +23.9, +7.2 ps   +23.9, +7.2 ps
logic cells                       62,926           63,120
cells added, removed, moved       (start)          346, 152, 0
nets routed again                 (start)          623
fill taken out, put back          (start)          14,241, 14,125
router and antenna violations     0                0
================================  ===============  =================

These are the flow's own figures (``tld_final_summary.txt``), with the
functional constraints and without sign-off's OCV. The cells added are the
317 of the patch (285 gates, 32 flops and 2 of them inverters on port
buffer inner nets), 19 setup and 3 slew buffers, and 7 hold buffers. The
152 removed cells are the old read-mux gates, 4 of them repair buffers of
release 1.0. The equivalence proof showed the final netlist equal to the patched RTL in
32 s (``make eco-equiv``).

Two smaller faults were found on the way. Sign-off's netlist reader
refused a cell and a net of the same name (the port inverters), so the
inverter cells are now named ``eco_inverter_*``. The first ``[frozen]``
table excepted fill by name, which sign-off does not count as a change, and
missed the 152 removed cells and the 32 added flops; the table is now
written from the ECO's change record (``flow/eco_frozen.py``) and checked
against it (``make eco-frozen-check``).

After trial E
-------------

Sign-off and the hand-off checks on trial E's layout found three more
faults, each fixed in the ECO stage before run 010:

- Sign-off's parasitics, power and drop checks could not join 68 nets to
  the layout. The new flops had been created with bare brackets in their
  names, which the DEF reads as bus bits, where the released names carry
  escaped brackets. The ECO stage now escapes them.
- The SS timing model of ``tile_cmd_tile[4]`` came out 3.9 ps optimistic
  against the block (the check allows 2 ps). Each new flop had gone to its
  nearest clk leaf, so one leaf of 23 sinks took 25 of them and the
  arrival at its own registers moved. A leaf now takes new flops only up to
  32 sinks, the most that the tree builder gave any leaf, which spreads
  them over seven leaves; the model check then passed.
- The inverters that give the stall gate ``idx_valid`` and ``state_valid``
  sat half way to the counter, so the outputs' inner nets grew long stubs:
  ``state_valid``'s clock-to-output rose by 42 ps at SS and ``idx_valid``'s
  by 18 ps. They now start at the port buffers, and the rises are 9 and
  13 ps.

The last trial added 8 hold buffers: one on the new chain link (from
``u_decoder.tile_done`` into the first new flop), one on the path from
``rst_n`` to ``u_csr.lite_hold``, and six on shift paths between
chunk-buffer flops. The ECO's timing, with the changed nets estimated,
judged those paths short at FF, while sign-off had passed them in release
1.0. They cost 8 cells and move the ``rst_n`` arcs of the timing model by
about 25 ps (integration notes).
