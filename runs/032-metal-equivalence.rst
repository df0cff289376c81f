Run 032: the project's own proof of release 4.2's final netlist
================================================================

The final netlist of ``tld_metal``, made in this run by the change stage
of run 029 in an empty build folder on commit 1bbff8e, after release 4.1's
final DEF and netlist were rebuilt equal to ``runs/released.sha256``,
against
revision 1.3's RTL. Run 029 had left this proof without an answer; this
run tried five jobs that prove it directly and one that proves it in two
steps. Each job ran in ``build/metal/flow`` with the equivalence checker
on the SS libraries, ``scan_en`` held low, both clocks named, registers
free (mode replace), ``golden_x`` dont_care, as ``tools/equiv.yaml.in``
gives, with these differences:

==  ===============================================  =======  ==========================================
    hints and settings                               threads  end
==  ===============================================  =======  ==========================================
1   revision 1.3's synthesis stages (the committed   4        exit 2 after 642 s: no relation between
    job)                                                      the registers was found
2   release 4.1's synthesis stages (revision 1.2)    4        exit 2 after 608 s: the stages' register
                                                              ladder left 3 compare points undecided,
                                                              ``irq_enable[6]``, ``irq_enable[7]``,
                                                              ``s_axil_rdata[0]``
3   as 2, with revision 1.3's change made in the     8        exit 2 after 616 s, the same 3 points
    three guide netlists (cells, adders, mapped)
4   as 3, with the reset named (``cfg_rst_n`` and    8        exit 2 after 872 s: the search for a
    ``rst_n`` low for 2 cycles)                               relation used up its share
5   as 3, with a wall budget of 3,600 s              6        exit 2 after 643 s: the ladder's share
                                                              does not grow with the wall budget
6a  revision 1.3's RTL against its synthesized       4        exit 0 (``metal-equiv-synth``, as in CI)
    netlist
6b  that synthesized netlist against the final       4        exit 0 after 3 s
    netlist, registers paired one to one
==  ===============================================  =======  ==========================================

Cause. The final netlist is revision 1.2's synthesis (release 4.1) with
four spare cells rewired. Revision 1.3's own synthesis shares no internal
names with it, and release 4.1's stages, which guide the proof of release
4.1 in 13 s (``spare-equiv`` in this build), describe revision 1.2: at the
three changed registers every stage from the first word-level one on
differs from revision 1.3's RTL, so their ladder cannot relate them, and
making the change in the three guide netlists alone (job 3) did not help.
The copies of jobs 3 to 5 were made by a script kept outside the project,
since none of them served.

Taken: job 6, in ``metal-equiv`` (``flow/metal.mk``). Step a is the proof
that CI runs; step b (``equiv-pair`` in ``tools/equiv.mk``) compares two
netlists of the same revision register by register, with registers
allowed to hold the complement of their partner (``QN`` flops) and plain
controls, so crossings of the two clocks are left to sign-off's timing and
crossing checks, as in every proof of this project. The two steps together
say that each power-up of the final netlist acts as one of revision 1.3's
RTL with ``scan_en`` low.

Fault. ``metal-equiv-fault`` takes an XNOR2 for ``spare_g013_xor2`` (the
XOR2 that gives ``IRQ_ENABLE`` bit 6 its reset value) in a copy of the
final netlist. Step b then ends with exit 2 after 23 s, its verdict naming
``u_csr.irq_enable[6]`` as the register whose data differs, and the fault
target passes only on that. Run once by hand on the good netlist, the fault
target failed, since the proof passed.

The copies of both netlists that the jobs read are byte for byte those
that run 033 made from a clean checkout (final netlist sha256 c6252789,
synthesized netlist f7642705). The build folder of this run was then
overwritten by a hand-made call that rebuilt its synthesis and final stage
without the level's settings, so its own files were not kept.

Not run: revision 1.3's RTL against revision 1.2's where the change does
not reach. The checker takes no list of registers to leave out, so it
cannot be told where the change reaches.
