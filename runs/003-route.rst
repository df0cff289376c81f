Run 003: global and detailed routing to the first GDS
=====================================================

The clock-tree database of run 002 was routed on M2 to M7 (clocks on M4
to M7), repaired on the global routes at SS and FF, filled and routed in
detail, then extracted with the kit's rules for the final timing. It is
the first layout of the block with wires, fill and a GDS.

Global routes
-------------

The first routes were short of tracks on 2,941 gcell edges; two extra
rounds cleared them, and no overflow is left::

  [INFO GRT-9038] Overflow of the first routes: 4891 tracks on 2941 gcell edges
  [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges
  [INFO GRT-9011] Tightest area (117.4, 3.4) (119.7, 5.7) um: 118% of what
                  detailed routing can fill; 1.4% of the die is above 100%.

The tightest spots are the mouths of the shadow-bank channels and the
gaps between the buffer-macro pairs. On routed estimates setup fell to
-31.3 ps at SS and FF hold to -0.3 ps. Repair on the global routes (two
endpoints for setup, 1,577 hold buffers for a 5 ps margin at FF) gave
+12.6 ps and +9.4 ps, and the stage went on to detailed routing.

Fill
----

The first try stopped in ``filler_placement`` with ``DPL-0050 No fillers
found for SLVTN``: every threshold's cells need fill of their own
implant beside them. Decaps and fillers of all three flavours are now
given. Fill goes in before detailed routing, because the decaps hold M1
shapes that earlier wires could run into.

Detailed routes
---------------

The router finished in 39 s on 8 threads, with nine markers left::

  violation type: Metal Spacing
    srcs: inst:g_buffer\[4\].u_buffer.u_low.u_macro inst:g_buffer\[5\].u_buffer.u_high.u_macro
    bbox = (88.9720, 54.0000) - (88.9920, 96.0000) on Layer M4

All nine lie in the 0.02 um gap where two macro pairs abut back to back
(the macro width rounded up to whole sites), along the full 42 um height.
They belong to the floorplan, not to the wires: sign-off's routing check
passed (6 of 6 items). ASAP7's LEF has no antenna rules, so
``check_antennas`` finds nothing to repair.

Figures
-------

==========================  ===============  ==============  ==================
figure                      global routes    after repair    extracted, final
==========================  ===============  ==============  ==================
setup WNS, SS (ps)          -31.3            +12.6           +16.9
setup TNS, SS (ps)          -36.5            0               0
hold WNS, SS (ps)           +30.9            +32.4           +31.2
hold WNS, FF (ps)           -0.3             +9.4            +7.7
overflow                    0                0               \-
router violations           \-               \-              9
cells                       62,707           64,333          64,333
cell area (um2)             8,773            8,941           8,941
==========================  ===============  ==============  ==================

The worst setup path on the extracted layout runs inside the decoder
(``u_decoder.previous[1]`` to ``previous[31]``, +16.9 ps), ahead of the
read-ID path into ``u_prefetch.entry_order`` (+42 ps). The worst hold
path at FF enters ``u_csr.write_address_saved`` from an ``s_axil_awaddr``
port (+7.7 ps). Utilization is 61% of the core with taps and macros.

Run times on 8 threads: clock trees and repair 75 s, global routing with
its repair 35 s, detailed routing 39 s, extraction and final files 45 s,
GDS merge 10 s. Not checked here: KLayout DRC and LVS of the GDS, IR
drop and power, which are left to the full sign-off.
