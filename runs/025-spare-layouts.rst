Run 025: the spare-cell level's layouts A to G
==============================================

The level ``tld_spare`` is revision 1.2 laid out again on release 4.0's
outline, pins and grid, with spare groups placed after the first global
placement, each pair gate behind a clock buffer of its own, and a repair
margin for the line read (``flow/settings/spare.tcl``). Every layout was
built at eight threads from release 4.0's synthesis and judged at the clock
stage and on global routes before detailed routing; the last three were
timed by sign-off as well (``signoff run signoff/tld_spare.toml --only
timing,clocks``). Figures are setup slack at SS in ps.

=======  =====================================  ===========  ==========  ==========  =============
layout   change                                 global       final,      sign-off    result
                                                routes       flow
=======  =====================================  ===========  ==========  ==========  =============
A        82 groups, one per pair channel at     -27.3        not routed  -           read ID match
         mid-height                                                                  misses
B        put-back port buffers a BUFx6f SLVT    -            +17.5       -           reach 21.4 um
C        97 groups, two per pair channel        -14.9        -4.3        -           read ID match
D        read ID margin in the same repair      -37.3        not routed  -           repair gave up
E        margins in a second repair             -18.6        -10.2       +17.4       flow and
                                                                                     sign-off 27 ps
                                                                                     apart
R        read table region cut to x 140-200     -27.4        not routed  -           withdrawn
F        constraints read again on the routes   +8.0         +8.8        +10.4       under the aim
G        read ID margin of 15 ps in the         +13.3        +15.2       +12.5       taken
         second repair
=======  =====================================  ===========  ==========  ==========  =============

Layout A
--------

The placement's repair had taken ``m_axi_rid[2]``'s port buffer out, and
the clock stage put it back as an RVT BUFx4, which is kept from resizing:
55.7 ps against 31.1 ps for release 4.0's resized BUFx6f. The read ID match
missed by 28 ps on global routes and the stage stopped. The write fan-out
fell from +180.3 to +33.3 ps on global routes, with 15 buffers on its worst
path; it came back to +145 ps or more once the pins stayed put (layouts F
and G). Put-back port buffers are now an SLVT BUFx6f on this level only
(``port_buffer_master``).

On this first layout with clock trees the four groups that share the pair
pins read, at the clock stage on placement estimates: line read +47.1 ps,
fetch select at the macros +117.4 ps, the gates' enables +87.9 ps and the
write fan-out +137.9 ps, so the move of the pins left each of them room,
and the layout went on.

Layouts B and C
---------------

Layout B routed at +17.5 ps, with the line read at +63.6 ps, but the spare
check failed on its reach: 1,691 cells lay over 16 um from a group, up to
21.4 um at the ends of the pair channels (each 42 um tall with one group at
mid-height) and in the 3.3 um strip under the lower buffer row, whose
squares had under 64 um2 of rows. Layout C has two groups a channel, at a
quarter and three quarters of its height, and a group in each 16 um square
with at least 48 um2 of rows: 97 groups, 1,149 cells, reach 16.7 um. Its
final layout read -4.3 ps at the read ID match in the flow.

Layouts D and E
---------------

A margin of 20 ps for the read table's order registers in the same repair
as the line read's (D) left every group worse on global routes (line read
-6.8, port paths -35.6, read ID match -37.4 ps): the repair could not mend
the read ID match and gave up early. E takes the margins in a second repair
after the real misses and read -10.2 ps in the flow, but sign-off timed the
same layout at +17.4 ps, with hold at FF at +1.0 ps.

The 27.6 ps between the two timers on the read ID match comes from the
constraints. Port budgets count from the register nearest the mean clock
arrival, which the constraints pick when they are read. The final stage,
the timing study and the routing stage read them before any parasitics
were loaded, and picked ``u_aligner.preload[0]``, about 40 ps off the
extracted mean, where sign-off picks its register on its own extraction.
The final stage and the timing study now read the constraints again on
the parasitics (reports only, so releases 1.0 to 4.0 keep their files),
and the routing stage does so on this level (``constraints_on_routes``).

Layout R
--------

Cutting the read table's region to x 140 to 200 um brought the read ID
match's order logic from x 116 um next to its registers, and its data path
fell from 447.3 to 432.8 ps on global routes, but the layout was still
judged against the wrong reference register (-27.4 ps) and stopped. It was
withdrawn before the constraints were fixed, so it was not tried again.

Layouts F and G
---------------

With the constraints read on the routes, F routed at +8.8 ps in the flow
and +10.4 ps in sign-off, with the read ID match worst. G adds a margin of
15 ps for the order registers in the second repair, as the line read has
30 ps: +15.2 ps in the flow and +12.5 ps in sign-off, hold +21.5 ps at SS
and +8.8 ps at FF. The flow and sign-off now agree within 2.7 ps on the
read ID match and within 2 ps on the line read group.

The flow's timing of G's final layout by group (``make timing-study
STUDY_STAGE=final STUDY_MARGIN_PS=400``, the flow's extraction):

========================  ===========  ===========
group, setup at SS        release 4.0  layout G
========================  ===========  ===========
line read                 +3.8         +67.4
record-length loop        +45.9        +46.2
write fan-out             +180.3       +146.9
beat bypass               +138.9       +130.1
read ID match             +11.9        +15.2
clock-gate enable         +76.9        +105.2
fetch select at macros    +97.8        +115.1
fetch select (the rest)   +99.0        +112.0
cfg_clk paths             +45.9        +75.0
port paths                +13.4        +34.4
other internal            +14.2        +31.0
hold at FF, whole block   +6.8         +9.4
========================  ===========  ===========

The pair gates (``make line-read-launch``, SS, late, the flow's
extraction) now see 15.5 to 17.1 ps of slew behind their own buffers, and
the stage takes 79 to 90 ps, against 28 to 106 ps and 90 to 100 ps in
release 4.0. The buffer macros' pins lie 5.4 to 23.1 ps after the mean of
the 1,059 capturing registers (257.0 ps), against -38.8 to +18.1 ps. The
write fan-out lost 33 ps, the fetch select into the macros gained 17 ps
and the gates' enables 28 ps, so the move took less from the paths into
the macros than the plan allowed for. The line read's worst path, pair 4
low to ``queue[36]``, has 644 ps of logic after the macro output against
release 4.0's 720 ps: most of its margin came from the repair margin, not
from the launch.

The read table's order registers stay clocked 20 ps after the registers'
mean. The read ID match is G's worst group at +12.5 ps in sign-off, so
without them it would miss by about 8 ps, and they stand at 36.2 ps from
sign-off's mean at SS (at most 53.3 ps; release 4.0 had 47.2 ps).

``make slack-gap`` on G's final layout against sign-off's timing run puts
the line read group at +67.4 ps with the flow's extraction and +69.4 ps
with sign-off's; its worst endpoints move by -0.3 to +13.1 ps between the
two extractions, and on some of them the two take different macro output
pins, which the study reports without comparing stage by stage. The whole
layout reads +15.2 ps in the flow and +12.5 ps in sign-off, both at the
read ID match. Not traced: those 2.7 ps, which lie on a port path that the
study does not cover.
