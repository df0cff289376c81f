Run 004: sign-off checks on the routed layout, and the lost port buffer
======================================================================

The final DEF and GDS of run 003 were put through sign-off's placement,
macros, grid, routing, slack, clocks and electrical checks, one group at
a time. Six groups passed. Electrical failed on one port::

  FAIL  electrical   12 of 13 items passed, 353 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: state_ready

Cause and fix
-------------

``buffer_ports`` in the placement stage gave ``state_ready`` a buffer,
but the setup repair that follows removed it again, so the port drove
two gates directly in every later stage. The clock-tree and routing
stages now check each switching port before they repair: a port whose
net reaches a gate other than a buffer or tie cell gets a BUFx4 back,
and every port buffer is set dont_touch so that no later repair takes
it out. The clock-tree stage put back one buffer (``state_ready``), and
the layout was routed again from there.

Sign-off figures
----------------

=====================  =================  =================
check                  run 003            this run
=====================  =================  =================
placement              pass (4 of 4)      not rerun
macros                 pass (11 of 11)    not rerun
grid                   pass (7 of 7)      not rerun
routing                pass (6 of 6)      not rerun
slack                  pass (36 of 36)    pass (36 of 36)
clocks                 pass (16 of 16)    not rerun
electrical             fail (12 of 13)    pass (13 of 13)
=====================  =================  =================

Sign-off slack was +24.0 ps for setup (func, SS) and +7.8 ps for hold
(func, FF) on run 003, and +35.3 ps and +7.7 ps on this run, against the
flow's own extracted +16.9/+7.7 ps and +40.9/+7.7 ps. The clocks check read a mean register arrival of
227.5 ps for clk and 236.4 ps for cfg_clk at SS (135.1 and 131.1 ps at
FF), a skew of 27.3 ps, a port skew of 13.9 ps and a clock slew of
28.7 ps at the registers.

=====================  ========  ========
flow figure            run 003   this run
=====================  ========  ========
setup WNS, SS (ps)     +16.9     +40.9
hold WNS, SS (ps)      +31.2     +31.5
hold WNS, FF (ps)      +7.7      +7.7
router violations      9         9
cells                  64,333    64,527
cell area (um2)        8,941     8,958
=====================  ========  ========

The nine router markers are the same M4 spacing gaps between abutted
macro pairs as in run 003. Placement, macros, grid, routing and clocks
were not run again on this layout, which differs from run 003 by one
buffer and its rerouted neighbourhood. The routing check ran for 502 s and clocks
for 1,171 s, most of it in the per-path audit at SS.
