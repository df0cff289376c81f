Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each of them worked
concrete cases through it, and each fault below comes with its failing case.
A second set of cases (S1 to S5) was found later by reading the plan against
the requirements, with nothing run, and a third (T1 to T5) by reading the
signed-off block of run 005, its scripts and records. The table keeps the result, and the last
column names the test or run that covers each row. Bench runs are named as in
``design.json`` (``case=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The call target's beat is written one cycle after it arrives, and the
       burst's other three beats then hold the pair's single port, so the
       target line reaches the aligner six cycles after the beat and the first
       record decodes at seven or eight.
     - high
     - The R register is a leg of the context mux, so the awaited beat
       reaches the aligner as it is written. Aligner reads have priority on a
       pair, and a colliding beat waits in a one-line write buffer.
     - ``case=branch`` prints ``target_record_cycles`` (limit 6) with targets
       in each of the four beats. ``case=directed`` lands beats in the
       active pair while it decodes.
   * - R2
     - A call to payload byte 46 whose first record is 18 bytes long needs
       the next chunk, which is requested only when this chunk's tail lands,
       so the record waits a round trip.
     - high
     - Pad records and the rule that the record at a call target ends in its
       own chunk's payload. A target that breaks it ends the tile with error
       ``TARGET``.
     - ``case=errors`` (target crossing the tail), ``case=branch`` (targets
       at the last legal offsets).
   * - R3
     - An end record at payload byte 40 of the last chunk leaves 16 bytes
       after it, so a decoder that waits for a full window never decodes it
       and every later tile hangs.
     - high
     - The decoder takes a record as soon as its own bytes are present, and
       the aligner reports when the chain's last chunk is in. A chain that
       ends short of a record ends the tile with ``CHAIN_END``.
     - ``case=directed`` (end record in the last bytes), ``case=errors``
       (no end record, chain ending mid-record).
   * - R4
     - With one state write a beat, a state record of four changed registers
       holds twelve indices for four cycles, so the link falls to 1.7
       indices a cycle.
     - high
     - A state beat carries a whole record: base address, change mask and
       four words.
     - ``case=workload`` (records with several changed registers, prints
       ``indices_per_cycle``), ``case=directed`` (back-to-back records on one
       bank).
   * - R5
     - A called segment's chain goes on past the return. The segment ring
       fills and a second call hangs, or a late beat of the old segment lands
       in the new one.
     - high
     - Returns and tile ends are reported to the prefetcher, which marks the
       ring's reads stale and empties the ring. Stale beats are accepted and
       dropped, and launch nothing.
     - Read protocol model (``make model``), ``case=directed`` (two calls
       into segments whose chains run past the return).
   * - R6
     - An error response on tile 3's second chunk launches a request from a
       bad address and frees the context early, so tile 11 overwrites good
       chunks that the decoder is about to read.
     - high
     - An error beat poisons its line and launches nothing. Only the decoder
       ends a tile, and a context is free only after that and after all its
       reads have returned.
     - ``case=errors`` (error responses in mid-traffic, later tiles checked),
       read protocol model.
   * - R7
     - A tile switch costs two or three cycles, so short tiles of eight
       four-index records give 2.9 indices a cycle.
     - medium
     - A second line set in the aligner is loaded with the next context's
       first lines while the mux is free.
     - ``case=workload``, ``case=switch`` prints ``tile_switch_cycles``.
   * - R8
     - One line a cycle can't feed 17- and 18-byte records at one a cycle:
       four-register state records decode at 0.78 records a cycle.
     - high
     - None to the format, which keeps four writes a record so the shadow's
       four compares are used. The interface specification states both
       rates.
     - ``case=linebound`` prints ``line_bound_records_per_cycle``.
   * - R9
     - At a 100-cycle memory latency prefetch brings 4.4 bytes a cycle, about
       1.9 indices a cycle with 2-byte deltas.
     - medium
     - The 3.2 figure is for resident chunks, as the requirement words it.
       The fetch-bound figure is stated too.
     - ``case=workload`` (goal 3.2) and ``case=slow`` prints
       ``slow_indices_per_cycle``.
   * - R10
     - 208 to 220 pins on a 169 um west edge at 0.8 um pitch do not fit.
     - medium
     - Scan ports move to the north edge, and pins alternate between two
       layers on every edge.
     - Floorplan check in CI (pin sides) and the placed design.
   * - R11
     - Four parity errors in one ``clk`` cycle count once in a ``cfg_clk``
       counter. With ``rst_n`` low and ``cfg_rst_n`` high a clear command is
       taken and lost.
     - medium
     - Counters live in the ``clk`` domain and are read over timed paths.
       The AXI4-Lite port holds its ready signals low while the ``clk``
       domain is in reset and for one cycle after.
     - ``case=reset`` (each reset alone, both ``cfg_clk`` phases, access in
       the first cycle after), ``case=directed`` (several counter events in
       one cycle).
   * - S1
     - A single generation bit repeats after call, return, call, so a late
       read of the first segment's chain passes as the second's and its
       records are decoded as the new segment's.
     - high
     - A stale bit in each read table entry replaces the generation bit. A
       call or stop sets it on every entry of that ring, and drops a request
       still waiting for AR.
     - Read protocol model (the generation-bit variant fails as expected),
       ``case=directed``.
   * - S2
     - A main slot whose last line the aligner has read is refilled during a
       call's round trip, so the return decodes the new chunk's bytes.
     - high
     - A slot is released only when the decoder has taken the last payload
       byte of its chunk, so the slot holding the return point stays
       reserved during a call.
     - ``case=directed`` (a tile over 48 chunks with a call whose return
       point is in an early slot).
   * - S3
     - Three one-register state records change registers 0, 8 and 16 in
       successive cycles. The second write finds bank 0's write-back buffer
       full and has nowhere to go.
     - high
     - A full buffer's write takes the bank and the next record waits one
       cycle. The interface specification states the cost.
     - Shadow pipeline model (the variant without the stall fails as
       expected), ``case=directed``.
   * - S4
     - The previous index after a bitmask record is undefined, so a decoder
       and its model can agree and still differ from the binner.
     - medium
     - The stream format now says that the base becomes the previous index,
       also for an empty mask.
     - ``case=directed`` (bitmask then delta, empty mask), reference model.
   * - S5
     - With ``rst_n`` falling in the odd ``cfg_clk`` phase, a ``cfg_clk``
       register still shows ready and a command is taken while the ``clk``
       domain is in reset. Gating ready combinationally from the reset does
       not meet timing.
     - high
     - The ready signals fall from a ``cfg_clk`` register first, and the
       ``clk`` domain enters reset one ``clk`` edge after that register has
       seen the request. Short ``rst_n`` pulses are stretched.
     - ``case=reset`` (both phases, a one-cycle pulse, a write in the last
       ``cfg_clk`` cycle before the reset).
   * - T1
     - The floorplan sized the core from the netlist it read, so a new
       synthesis or an ECO netlist moved the die, and the floorplan check
       agreed with whatever it got.
     - medium
     - The frozen core (222.912 x 171.450 um) and die are written into the
       floorplan script. The floorplan check holds the layout to them and
       the netlist's starting utilization to 56% within a point.
     - ``make floorplan-check`` in CI and in ``make signoff``, and the
       ``outline_grown`` fault (a die one step wider fails).
   * - T2
     - Static drop of 2.97% on VDD (run 005) left no margin for an ECO or
       the chip. The macros' current ran sideways on M6 and M7 to straps
       21.6 um apart.
     - high
     - M7 and M8 at a 10.8 um pitch, every other M7 VDD strap under an M9
       VDD strap, and M9 straps from both core edges. M5 and M6 unchanged.
     - Run 006 (drop study), and the sign-off drop check of run 007 (1.22%
       VDD, 1.14% VSS).
   * - T3
     - ``scan_en`` was held by case analysis in both modes, so its tree to
       10,309 scan flops and the clock gates' test enables was timed in
       none.
     - medium
     - The shift mode leaves ``scan_en`` free with its 4.0 ns budget at
       10 ns.
     - Sign-off slack in the shift mode of run 007 (+4.76 ns, worst path
       from ``scan_en`` to a clock gate's test enable).
   * - T4
     - No test reached the shadow's parity check or ``PARITY_ERRORS``,
       since no port can corrupt a stored word.
     - medium
     - The shadow bank's simulation model takes bit flips that the bench
       requests, and sign-off compiles that model.
     - ``case=errors`` (twelve flips in all eight banks, with the interrupt
       on and off) and the mutant runs.
   * - T5
     - The placed cell count (63,321) did not say whether taps and fill
       were counted.
     - low
     - The stage summary counts logic cells (taps and fill excluded), taps,
       fill and macros apart.
     - Each stage's summary, and the README's figures.

Revision 1.1 change
-------------------

The plan of revision 1.1 (``OUTPUT_STALLS``, added by a functional ECO on
release 1.0's routed database) was reviewed in the same way, by working cases
through it with the requirements, the released interface specification and
configuration unit, and the ECO plan. Five faults were shown, and the plan
was fixed before the ECO was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - Release 1.0's database holds 89,352 fill and decap cells, so a
       legalizer with every start cell locked has nowhere to put the new
       cells. Fill added after detailed routing meets wires already on M1,
       and no repair runs although hold at FF has 7.4 ps.
     - medium
     - The ECO stage takes fill out of the tiles around the new cells,
       places them with every start cell locked, runs the release flow's
       repair at SS and FF on global routes, and puts fill back in all
       three thresholds before detailed routing.
     - The ECO runs of run 009 and the sign-off of run 010: placement and
       DRC pass, 0 cells moved, hold at SS and FF.
   * - E2
     - ``idx_ready``, ``state_ready``, ``idx_valid`` and ``state_valid`` each
       pass a dont_touch buffer next to the pin. A script that joins the net
       named after the port puts the stall gate on the pin's net, and the
       electrical check fails as in run 004.
     - medium
     - The patch reads each port at its buffer's inner net, found from the
       port, and the ECO stage stops if a new cell input lands on a net that
       carries a port.
     - Sign-off's electrical check and the timing model comparison of
       run 010.
   * - E3
     - The released ``clear`` case reads ``ID`` expecting 0x544C4401 and
       0x02C expecting 0 after holding the index link for 400 cycles, so the
       patched RTL fails the bench and gate simulation.
     - medium
     - The bench patch checks ``ID`` against 0x544C4402 and every read of
       0x02C against the bench's own monitor of the ports. The cases are
       regenerated in the patched copy and compared there.
     - ``case=clear`` in the revision 1.1 bench and gate simulation, and
       ``make eco-cases-check``.
   * - E4
     - A counter wrongly cleared by ``cfg_rst_n`` passes every listed case,
       no read of 0x02C comes in the first cycle after either reset, and the
       ECO's CI runs no mutants or coverage.
     - low
     - ``case=reset`` pulses ``cfg_rst_n`` during a stall and checks the read
       after it, and holds reads of 0x02C through both resets so that they
       are taken at the first ready. CI runs mutants and coverage of the
       revision 1.1 configuration.
     - ``case=reset`` of the revision 1.1 bench (a counter cleared by
       ``cfg_rst_n`` fails it), and the configuration's mutants and
       coverage in CI.
   * - E5
     - ``runs/signoff.csv`` holds figures for ``tld`` only, so the record
       check of a configuration with another name can't run and
       ``--release`` can't pass.
     - low
     - The first whole sign-off of ``tld_eco`` runs with ``--record`` and the
       file is committed before the release run.
     - Runs 010 and 011.

Compact derivative (release 2.0)
--------------------------------

The plan of the compact derivative (revision 1.1's function on a tenth less
die, with a fresh synthesis and layout) was reviewed by working cases through
it with the requirements, the whole plan and release 1.0's documents and
scripts. The outline, the 62.5% and 67.5% utilizations and the 27.4 um west
strip were recomputed and hold. Five faults were shown, and the plan was
fixed before the derivative was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - With release 1.0's M9 offset (2.0 um) and pitch (21.6 um) on a
       210.924 um core, the last VDD strap ends near 199 um, so the east
       12 to 15 um over the east macros of pairs 3 and 7 and bank 7 has no
       M9 strap. Run 006 measured such a grid at 2.01%, while release 1.0's
       integration notes leave the block 1.22% on VDD and 1.14% on VSS.
     - high
     - The derivative's settings put the M9 and M7 straps at 7.82 um, found
       by the drop study: ten M9 pairs, one centred on the abutted banks 5
       and 6 and one over bank 7, 4.5 um from the east edge, and every other
       M7 pair under an M9 pair. The drop must stay within release 1.0's
       share.
     - The drop study on the derivative's placed layout and sign-off's
       ``ir`` (runs 012 and 013), and the integration notes.
   * - C2
     - The flow puts views in ``$(BUILD_DIR)/../handoff``. With the
       derivative's stages in ``build/compact``, its views would land in
       ``build/handoff`` and release 1.0's pin-table and timing-model faults
       would then run on them.
     - medium
     - The derivative builds in ``build/compact/flow``, so its views go to
       ``build/compact/handoff``, and it has a pin table of its own
       (``doc/integration_pins_compact.rst``).
     - ``make signoff`` from a clean checkout with all three configurations
       passing (run 013).
   * - C3
     - The shadow row starts near x = 99.8 um on the compact die. Pins kept
       over the west 110 um would put 22 to 37 state pins under bank 0,
       where only M5 and M7 over the macro or the 2.16 um margin can reach
       them.
     - medium
     - The south pins end 5 um west of the shadow row, ``state_*`` nearest
       it. The floorplan check fails on a pin within the build's pin halo of
       a macro along its edge, unless the build's settings list it (release
       1.0 lists its five).
     - The floorplan check, seen to fail on ``state_valid`` moved under bank
       0 (the ``pin_under_macro`` fault), and the derivative's routing.
   * - C4
     - The floorplan check holds every DEF to the 222.912 x 171.450 um core
       and 56%, so the derivative at 210.924 x 162.270 um and 62.5% fails
       three rules in CI on its first landing.
     - medium
     - The check reads the frozen core, die and utilization from each
       build's floorplan settings. Release 1.0's values are unchanged.
     - The floorplan check on all three builds in ``make signoff`` and in CI
       on the two placed ones.
   * - C5
     - CI proves only release 1.0's placed netlist, so a synthesis, scan or
       repair fault in the derivative would land unproved.
     - low
     - CI proves the derivative's placed netlist against revision 1.1's RTL.
     - CI (``make compact-equiv-placed``).

938 MHz grade (release 3.0)
---------------------------

The plan of the grade (revision 1.1's function at ``clk`` 1.066 ns on
release 2.0's outline) was reviewed by working cases through it with the
requirements, the whole plan, the draft limits, the run records, the
constraints and the macros' Liberty. The period and share arithmetic, the
2:1 clock ratio, shift mode, the die goal and the port-register window
(53 ps at 1,066 ps) were recomputed and hold. Five faults were shown, and the
plan was fixed before the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - Release 2.0's two worst paths at SS were the index accumulator
       (``s2_total`` to ``previous``, +35.1 ps) and the read ID match
       (``m_axi_rid`` to the beat line, +39.5 ps). At 1,066 ps they become
       about -149 and -53 ps, and neither was budgeted. The accumulator is a
       one-cycle loop that the record rate rests on.
     - high
     - Release 2.0's routed layout is timed with the grade's constraints
       first and its failing endpoints listed by group. The budget table
       adds both paths, and the accumulator, the record-length loop and the
       line read stay single-cycle.
     - The timing study of run 015, and sign-off ``timing`` of the grade.
   * - F2
     - The drop must fall from about 1.42% to 1.22% on VDD and from 1.32%
       to 1.14% on VSS, and sign-off feeds each net at its M9 straps, so M9's
       width gains nothing. The plan left M5 and M6 out, and the drop goal
       tests only the worse rail against 1.22%, so VSS at 1.20% would pass.
     - high
     - A layer-by-layer study on release 2.0's placed layout with the
       grade's powers comes first, then a grid designed from it. A check of
       the project's own holds each rail to its share for releases 2.0 and
       3.0.
     - The drop study of run 016, sign-off ``ir``, and ``checks/drop_share.py``
       with its fault ``drop_share_vss``.
   * - F3
     - The locked design file states ``clk`` at 1.25 ns and sign-off runs the
       bench at the first clock's period. Its power run must match the SDC's
       period within 1%, so the grade's ``power`` check fails, and a drop
       taken from a 1.25 ns workload reads about 9% low.
     - medium
     - The grade's design file is a generated copy with ``clk`` at 1.066 ns
       and ``cfg_clk`` at 2.132 ns (``fast/design_json.py``), and the drop
       study takes its powers from a run with it.
     - Sign-off ``power`` and ``ir`` of the grade.
   * - F4
     - A macro's clock-to-output with the derate is 240 ps and its setup
       50 ps, so the line read's logic and wire must shrink from 360 to
       270 ps and the shadow compare's from 410 to 310 ps. A buffer macro's
       clock pin launches the line read and captures the write fan-out, so
       skew there trades one for the other.
     - low
     - Budgets are stated as the macro's fixed part plus the scaled logic,
       and useful skew is only for paths with a flop at one end. The grade
       used none.
     - The timing study of run 015 and sign-off ``timing``.
   * - F5
     - ``scan_in[15]`` and ``scan_out[15]`` are timed on ``cfg_clk``, and the
       limits' default is 50% of the delay's own clock, 1,066 ps. An SDC with
       the plan's 533 ps fails sign-off's ``sdc`` item.
     - low
     - The plan and ``constraints/tld_fast_func.sdc`` give chain 15's pins
       1,066 ps and the other scan pins 533 ps.
     - Sign-off ``sdc`` of the grade.

Macro clock gating (release 4.0)
--------------------------------

The plan of revision 1.2 (the grade with each buffer pair, shadow bank and
context's line state behind a clock gate) was reviewed by working cases
through it with the requirements, the whole plan and the kit's Liberty: a
beat write, a line read, a state write and its compare, a tile switch, the
sweep, a clear, a poisoned line, a full write buffer, a reset of ``clk``
alone in mid-traffic, and shift. The power arithmetic (60.6 mW of macro
clock pins, 4.9 mW once gated, about 71 mW in all) was recomputed and
holds, and the drop can only fall. Three faults were shown, and the plan was
fixed before the level was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - A pair's two clock pins put 50 fF on an ICGx1, over its 46 fF limit,
       with an output slew far over the 60 ps that sign-off allows at a
       clock pin. A buffer after the gate makes a stage of about 100 ps at
       SS (76 ps in LVT). With the macro pins balanced to the registers the
       gate's clock pin comes that much earlier, so the fetch select path,
       +99.4 ps at the macros' ``ce_in`` in release 3.0, would end at about
       -11 ps at an RVT gate. Skewing the macro pins only moves the loss to
       the line read, and widening the enable costs about 4.7 mW.
     - high
     - Each gate is an LVT stage beside the pins that it drives (the ICG,
       and a BUFx6f at each macro pin), hung on the register tree where the
       macro pins meet their registers' mean arrival. The line-state gates
       take their enables from registers. A clock-gate enable group is read
       on the first layout with clock trees.
     - The timing study by group on the first layout with trees (run 020),
       and sign-off ``timing``, ``clocks`` and ``electrical`` of
       ``tld_gated``.
   * - G2
     - A gate that synthesis infers ties its test enable off, since the flow
       adds no scan connections to it. In shift its enable comes from flops
       that hold shifted data, so those flops hold and the chain breaks. The
       equivalence proof runs with ``scan_en`` at 0 and does not see it.
     - medium
     - No inferred gates: every gate is a ``tld_clock_gate`` in the patch,
       and ``checks/clock_gates.py`` fails on any clock gate whose test
       enable is not ``scan_en`` in the synthesized, placed or final
       netlist.
     - The scan shift simulation through every chain of ``tld_gated``, and
       the gate check with its fault ``clock_gate_test_enable``.
   * - G3
     - The macro model gives an unknown read after a cycle with ``ce_in``
       low, and the bench runs in two states. A register that loaded it
       unseen would get 0 on revision 1.1 and the last word read on
       revision 1.2, and only a case that carries it to a port would show
       it.
     - low
     - Assertions bound to both revisions check that every register that
       loads a macro's read data does so only in the cycle after that
       macro's ``ce_in`` was high, with every case, and revision 1.1 runs
       the sustained workload in four states with them.
     - ``make gate-assertions``, ``make xcheck-workload-r11`` and the port
       comparison of revision 1.2 against revision 1.1 (``make
       port-compare``).

Spare cells and margin (release 4.1)
------------------------------------

The plan of release 4.1 (revision 1.2 laid out again with spare cells, and
the line read's margin won back) was reviewed by working cases through it
with the requirements, the whole plan, the kit's Liberty and LEF and the
sign-off command's notes: the flow from global placement to the final layout
with spares in it, sign-off's setup check on the placed database, a later
metal change that takes a spare flip-flop, a group's area from the kit's
cells, the reach inside a pair channel, and the pair pins' move against
every path that ends at them. Power, drop, the SLVT share, the cell ceiling,
hold at FF, scan and the proofs were found unaffected. Five faults were
shown, and the plan was fixed before the level was built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - Some 75 spare flip-flops with their clock pins on a tie cell. The
       timer reports every register clock pin that no clock reaches, so
       sign-off's ``constrained`` item fails on the placed layout already,
       in CI's early run.
     - high
     - Each spare flip-flop's clock pin joins ``clk`` ahead of the tree, on
       no gate, with D, SI and SE tied low, and the flip-flops are left free
       for the tree builder.
     - ``signoff run --early`` on the level's placed layout in CI, sign-off
       ``timing`` of ``tld_spare``, and the spare check's clock rule
       (fault ``gated`` of ``make spare-check-fault``).
   * - H2
     - Release 4.0's pair pins arrive 62 ps after the capturing aligner
       register, through a 107 ps gate stage. The same pins capture the
       fetch select at ``addr_in`` and ``ce_in`` and the write fan-out from
       the R register to the 16 macros' data inputs, which the plan had not
       read, so any of those under the move fails.
     - high
     - Release 4.0's slack into the macros is recorded first; the pins aim
       about 30 ps after the capturing registers' mean, each gate behind a
       clock buffer of its own; the four groups are read on the first
       layout with trees; the attachment and the line read's repair margin
       sit behind the level's settings.
     - Run 024 (release 4.0's groups before any change), the timing study
       by group on each layout of run 025, and sign-off ``timing`` of
       ``tld_spare``.
   * - H3
     - The tree and every repair after it add buffers and legalize again,
       which shifts the row neighbours of each new buffer. Leaf buffers
       land at register clusters, where the plan puts a group for each
       unit, so a spare moves on every full build and a later
       ``base_layers`` comparison starts from a moving base.
     - high
     - Each spare and tie cell is set FIRM as soon as the script has put it
       on its sites, and the check compares from that database.
     - ``make spare-check-final`` on the final layout of ``tld_spare``
       (fault ``spare_moved`` in sign-off ``faults``).
   * - H4
     - A thirteen-cell group of the listed kinds at x1 RVT is about 1.57
       um2 in the kit, so the plan's 180 um2 and half a point of
       utilization did not follow from the cells.
     - low
     - The area, count and utilization are derived from the committed
       group list and the kit's LEF sizes.
     - The spare check's counts by kind and area, and the floorplan
       check's utilization with and without spares.
   * - H5
     - A 16 um square is 16 um across along the routing grid, and a 12 um
       pair channel with macro pins on both 42 um sides got no group, so
       the write data buffers and read mux legs there were over 20 um from
       a spare; the read table's region got none either.
     - low
     - Each pair channel holds small groups, the north strip's groups in
       the read table's region are made its members, and the reach is a
       grid distance checked on every cell. One group at mid-height left
       the channels' ends 21 um away (run 025), so each channel has two, at
       a quarter and three quarters of its height.
     - The spare check's reach on the placed and final layouts of
       ``tld_spare`` (17 um at most).

Metal-only change (release 4.2)
-------------------------------

The plan of release 4.2 (revision 1.3 made in the metal and via layers of
release 4.1's routed layout with its spare cells) was reviewed with the
requirements, the whole plan, the released configuration unit, the spare
script and settings and the sign-off command's notes and ``[frozen]`` check.
The unit was synthesized alone to see the nets that the change taps.
Register values, each reset alone, power-up with both resets, the first
access after each reset, the setup of the tapped paths, scan and the kept
items other than layers were found sound. Three faults were shown, and the
plan was fixed before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - J1
     - A gate that takes ``cfg_rst_n`` joins a net with about 25 reset
       terms. Release 1.1's change stage destroys the whole wire of a net
       whose pins change and routes it again on M2 to M7, so a released
       shape of that net on V4 or M5 to M7 goes, or a new one appears, and
       ``[frozen]`` fails on the kept layers. The word-0 decode net is the
       same.
     - high
     - A tapped net keeps its released wires and gains only a branch,
       routed with the changed nets held to M2 to M4. Taps come from nets
       whose released wires lie on M1 to M4 (the stage passes over three
       reset and read-load copies with M5 wires). The stage fails if any
       changed net's shapes on V4 or above, or any other net, cell, pin or
       special net, differ from release 4.1's.
     - ``flow/metal_layers.py`` in the change stage and
       ``make metal-check-layers`` on the final DEF (fault
       ``metal_upper_via``), and sign-off's ``frozen`` check of
       ``tld_metal`` with V4 and M5 to M9 kept (run 029).
   * - J2
     - The read data register holds through its D logic, since ASAP7 has no
       enable flip-flop. Joined as D OR word 0, bit 0 turns to 1 while a
       response to a read of ``ERROR`` with bit 0 clear is held by
       ``s_axil_rready`` low and a read of 0x000 waits with ``arready`` low.
     - medium
     - The term is D OR (read load AND word 0). The netlist has the word
       decode and the read load only inverted, so it is one OAI21 of the
       inverted load, the inverted decode and D through a spare inverter.
     - The bench's held-response case, the port comparison with revision
       1.2 and its fault ``metal_held_read``, and sign-off's ``equiv`` and
       ``rtl`` of ``tld_metal``.
   * - J3
     - A full group holds one inverter, one NAND2 and one NOR2, so an
       inverter with a NAND2 for each ``IRQ_ENABLE`` bit takes a cell from
       a second group, up to 16 um further away, which lengthens the new
       routes of J1.
     - low
     - Each bit's D logic is 0 while ``cfg_rst_n`` is low, so one cell
       serves: an XOR2 of D and the inverted reset copy that the stage taps
       (an XNOR2 with a true copy). The stage takes the free spare of each
       kind nearest to the pins it joins.
     - The change record and the spare check of ``tld_metal``, and its
       equivalence proofs (runs 029 and 032).
