Integration notes
=================

The tile-list decoder is a hard block on ASAP7 for the GPU's replay front
end. It has one clock domain at 800 MHz (``clk``) and one at 400 MHz
(``cfg_clk``), divided from ``clk`` outside the block with rising edges
aligned. The chip has one such block. Ports and registers are specified in
``doc/interface.rst``, and the block's construction in ``doc/plan.rst``.

Memory map
----------

The memory release withdrew ``fakeram_256x128``. Each context's 4 KB chunk
buffer, which was one such macro, is now a pair of ``fakeram_256x64`` macros
that are read together as one 128-bit line. The shadow banks are unchanged.

.. list-table::
   :header-rows: 1

   * - use
     - before the release
     - after the release
     - size (um)
   * - chunk buffer, context c (0 to 7)
     - one ``fakeram_256x128``
     - two ``fakeram_256x64``: bits 63:0 and bits 127:64 of a line
     - 16.72 x 84.0 before, 2 x (16.72 x 42.0) after
   * - shadow bank b (0 to 7)
     - one ``fakeram7_256x34``
     - one ``fakeram7_256x34``
     - 8.93 x 42.0
   * - total
     - 8 + 8 = 16 macros
     - 16 + 8 = 24 macros
     - 14,236 um2 after

No netlist or layout of the block holds ``fakeram_256x128``. The flow's setup
step builds its library lists without that macro's views, and
``checks/withdrawn_macro.sh`` fails on any instance of it.

Clocks and resets
-----------------

Both clocks enter on the west edge and are declared on the block's ports.
The chip must deliver ``cfg_clk`` with its rising edges aligned to those of
``clk``, because paths between the domains are timed as synchronous with
1.25 ns. Both resets are synchronous and active low, and must be held for at
least two cycles of their clock. ``rst_n`` must reset the fabric port's
interconnect at the same time.

Hand-off views
--------------

``make handoff`` writes the routed database, GDS, LEF abstract, Liberty
timing views for each corner, the final netlist, SPEF and the SDC of each
mode into ``build/handoff``. The macro views are typical only, so timing that
rests on them is an estimate.
