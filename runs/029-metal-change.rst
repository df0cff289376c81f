Run 029: metal-only change, revision 1.3 on release 4.1
=======================================================

The change stage (``flow/metal_eco.tcl``) was run on release 4.1's final
DEF, checked first against ``runs/released.sha256``, with
``make metal-layout`` and then release 4.1's final stage
(``make metal-final``). It takes 17 s at four threads; the final stage and
GDS take about two minutes.

Taps and spares
---------------

``flow/metal_taps.py`` found six nets with the function of ``cfg_rst_n``
(three of them inverted), one inverted word-0 decode (``_014248_``) and five
copies of the read load (three inverted). The stage passed over the reset
copies ``_014311_`` and ``net6391`` and the load copy ``net2552``, because
their released wires use M5, and never tapped the port net itself.

=====================  =====  =====  ====================================
spare                  group  kind   pins after the change
=====================  =====  =====  ====================================
``spare_g013_xor2``    g013   XOR2   A ``_021955_``, B ``net8709``,
                                     Y ``metal_irq_enable_6_d``
``spare_g012_xor2``    g012   XOR2   A ``_021956_``, B ``net8709``,
                                     Y ``metal_irq_enable_7_d``
``spare_g012_inv``     g012   INV    A ``_021938_``,
                                     Y ``metal_rdata_0_hold_n``
``spare_g012_oai21``   g012   OAI21  A1 ``net2554``, A2 ``_014248_``,
                                     B ``metal_rdata_0_hold_n``,
                                     Y ``metal_rdata_0_d``
=====================  =====  =====  ====================================

The configuration unit's own group (g077) stands beside the centre of the
unit's register cluster, 16 to 20 um from the three changed registers.
The square groups g012 and g013 are 11 to 13 um away, so the stage took
their cells, which keeps each new route short (J1). The two
``IRQ_ENABLE`` bits take one cell each, so no group needs two inverters
(J3).

Routes and layers
-----------------

Twelve nets changed: three register inputs lost their register pin, four
nets are new, three taps gained a pin and two tie nets lost eight pins.
The router left every other net as released, with 0 violations. From
``build/metal/flow/eco/tld_metal_layers.txt``:

.. code-block:: text

   net  kept  taken_off  added  added_layers  added_um
   _014248_  61  1  8  M1,M2,M3  11.20
   _021938_  8  2  9  M1,M2,M3,M4  4.84
   _021955_  3  2  8  M1,M2,M3,M4  11.11
   _021956_  1  4  8  M2,M3,M4  13.32
   metal_irq_enable_6_d  0  0  13  M1,M2,M3,M4  12.64
   metal_irq_enable_7_d  0  0  9  M1,M2,M3,M4  13.34
   metal_rdata_0_d  0  0  10  M1,M2,M3,M4  6.03
   metal_rdata_0_hold_n  0  0  7  M1,M2,M3  1.21
   net2554  57  0  4  M1,M2,M3  3.28
   net8709  105  1  16  M1,M2,M3,M4  18.16
   spare_g012_low  29  46  24  M1,M2,M3  2.72
   spare_g013_low  43  32  32  M1,M2,M3  3.67
   metal_layers: 12 nets changed, every other net, cell, pin and special net as at the start, no shape on V4 or above changed

A tapped net's "taken off" segments are the pieces that reached the
register pin it no longer drives, and segments split where a branch joins.
Sign-off's ``frozen`` check (``--only frozen``) passed 17 of 17 items:
cells added, removed, resized and moved 0, nets rerouted 12. The GDS
comparison (``checks/gds_layers.py``) found M2, M3, M4, V1, V2 and V3
changed, inside (4.7, 16.6) to (26.4, 26.9) um, and every other layer the
same. The final stage's summary equals release 4.1's to the last digit
(setup +15.17 ps, hold +17.88 ps SS and +9.43 ps FF in the flow's timing).

Changed paths
-------------

Slack on extracted wires in the stage (ps):

===========================  ======  ======  =======  =======
register                     SS      SS      FF       FF
                             setup   hold    setup    hold
===========================  ======  ======  =======  =======
``irq_enable[6]``            +636.7  +143.1  +900.6   +63.0
``irq_enable[7]``            +635.4  +141.0  +900.3   +60.9
``s_axil_rdata[0]``          +379.1  +87.3   +697.6   +32.0
===========================  ======  ======  =======  =======

Release 4.1 had +713.1, +713.8 and +434.6 ps of setup and +42.3, +37.0 and
+34.7 ps of hold at FF on the same registers. No path came within the 5 ps
hold margin, so no spare buffer was taken. The buffer branch of the stage
was run once with a margin of 70 ps forced (``METAL_HOLD_MARGIN=70``, in a
scratch folder): it took five spare BUFx2 in two rounds and the layer check
passed on 20 changed nets, which shows that the branch works; that layout
is not used.

Proofs
------

Sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7) passed on the final
netlist against revision 1.3's resynthesized netlist and its RTL
(``--only equiv,rtl,structure``; ``rtl`` rests on random runs for six
decoder points, as on every level). The project's own equivalence run of
the final netlist against revision 1.3's RTL did not reach a verdict
(exit 2, inconclusive) with the resynthesized netlist's hints, with release
4.1's hints (three compare points left open, the changed registers
``irq_enable[6]``, ``irq_enable[7]`` and ``s_axil_rdata[0]``) and with no
hints. It stays a listed miss.
