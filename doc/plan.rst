Tile-list decoder plan
======================

The tile-list decoder (level and top module ``tld``) sits between binning and
triangle setup in the GPU's replay front end. It is closed on ASAP7 at
800 MHz with 24 SRAM macros. This page is the specification of how the
block is built: units, pipeline, memories, clocks, floorplan and budgets. What
is seen at the ports is in the Tile-list decoder interface.

Units
-----

One module a file. The parameter ``CONTEXTS`` is 8.

========================  ====================================================
module                    job
========================  ====================================================
``tld``                   top: wiring only
``tld_csr``               AXI4-Lite slave, commands, counters, ``ERROR``,
                          reset sequencing
``tld_prefetch``          tile commands, context table, read table, AR issue,
                          R register, tail-link and call requests
``tld_chunk_buffer``      one a context: two ``tld_sram_256x64``, write
                          buffer, line-valid and line-error bits
``tld_aligner``           context mux, line registers, byte queue, window
``tld_decoder``           record-length loop, index lanes, bitmask expansion,
                          branch events, program order, index link
``tld_shadow``            eight ``tld_sram_256x34`` banks, read-compare-write,
                          sweep, state link
``tld_sram_256x64``       wrapper of ``fakeram_256x64``
``tld_sram_256x34``       wrapper of ``fakeram7_256x34``
``tld_clock_gate``        wrapper of ``ICGx1_ASAP7_75t_R``, test enable on
                          ``scan_en``
========================  ====================================================

Every unit on ``clk`` takes ``reset``, the synchronous active-high reset of
the ``clk`` domain that ``tld_csr`` makes. Names below are the ports between
units. ``C`` stands for ``CONTEXTS`` and a context number is 3 bits wide.

Buffer lines
~~~~~~~~~~~~

Each context has 256 lines of 128 bits, which form 64 chunk slots of four
lines. Line ``4 x slot + beat`` holds beat ``beat`` of the chunk in ``slot``.
Slots 0 to 47 are the main ring, for the tile's own chain, and slots 48 to 63
the segment ring, for a called segment. A new tile's first chunk goes to slot
0, and the following chunks to 1, 2 and so on, wrapping from 47 to 0. A call's
first chunk goes to slot 48, and its chain to 49 onwards, wrapping from 63 to
48. Bits 63:0 of a line are in the first macro of the pair and bits 127:64 in
the second.

Reset sequencing (``tld_csr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  ====================================================
signal                    function
========================  ====================================================
``rst_seen``              ``clk`` flop, ``~rst_n`` of the last edge
``reset_request``         ``~rst_n | rst_seen``, so a one-cycle pulse lasts
                          two ``clk`` cycles and some ``cfg_clk`` edge sees it
``lite_hold``             ``cfg_clk`` flop of ``reset_request``, no reset
``lite_hold_late``        ``cfg_clk`` flop of ``lite_hold``, no reset
``reset``                 ``clk`` flop of ``lite_hold``: the ``clk`` domain's
                          reset
``port_hold``             ``rst_seen | lite_hold | reset``: blocks every
                          ``clk`` port from the first edge that sees the
                          reset until the domain leaves it
========================  ====================================================

The AXI4-Lite ready signals are low while ``lite_hold`` or
``lite_hold_late`` is high, so they fall at the first ``cfg_clk`` edge that
sees the reset, before ``reset`` rises, and rise one ``clk`` cycle after
``reset`` falls. ``tile_cmd_ready`` and ``m_axi_rready`` rise at the same
edge, since their registers in ``tld_prefetch`` (``command_ready`` and
``read_ready``) reset to 0 and can load 1 first at the edge after ``reset``
falls. ``port_hold`` goes to ``tld_prefetch`` and ``tld_decoder`` and
``tld_shadow``, which hold ``tile_cmd_ready``, ``m_axi_rready``,
``m_axi_arvalid``, ``idx_valid`` and ``state_valid`` low while it is high, and
count no transfer then.

Commands from ``cfg_clk`` are one-cycle ``cfg_clk`` pulses from registers.
The ``clk`` side keeps a copy a cycle old and acts on a rising edge, which
gives one ``clk`` cycle pulse. A ``cfg_rst_n`` makes no rising edge, so it
issues no command.

Prefetcher (``tld_prefetch``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The context table holds, for each context, the tile number, start offset,
state (free, fetching, ended) and each ring's chain state: the next chunk's
address, whether a request is waiting to issue, and the count of reserved
slots. A request is reserved in a ring slot as it is queued, and the slot's
line-valid bits are cleared then. A ring with no free slot waits. The read
table has 16 entries of ``{valid, stale, context, ring, slot, first beat,
beats seen}``, allocated when a request issues on AR. Requests issue in
round-robin order over contexts and rings.

The R register holds the last accepted beat. A beat is matched to the oldest
valid entry of its ID. Its line is ``4 x slot + ((first beat + beats seen)
mod 4)``. A beat of a stale entry, or a beat that matches nothing, is dropped
after the match. The tail beat of a live entry without an error response
gives the next chunk's address and the last flag, and the next request of the
chain is queued in the same cycle unless the chunk is last.

A call (``call_valid``) marks every entry of the context's segment ring stale,
drops its waiting request, empties the ring and queues the target's request
into slot 48. A return does the same without a new request. A tile end
(``end_valid``) marks both rings' entries stale and stops both chains. A
stale bit per entry, not a ring generation bit, decides, because a call,
return, call sequence would make a one-bit generation repeat while an old
read is still out. A context is free when its tile has ended and it has no
valid entry.

A slot is reserved, and its line-valid bits cleared, when its request is
loaded into the AR register, so one slot clear a cycle is enough and it lands
before any beat can. A read table entry is allocated at the same time. A stop
marks such an entry stale and the request still issues, since AXI does not
let ``m_axi_arvalid`` fall before the handshake. When a stop and a beat of the
same ring meet in one cycle, the stop wins over both the line-valid bit and
any request that the beat's tail would queue. Only the tail beat's own error
response stops a chain. An error on another beat poisons that line alone,
since a tile may start past it and never need it.

``slot_release`` from the aligner frees one slot, oldest first, when the
decoder has taken the last payload byte of that slot's chunk. A main slot
holding a call's return point is not released before the return, since the
decoder has not passed its bytes.

======================  =====  ================================================
port                    dir    meaning
======================  =====  ================================================
tile_cmd_*, m_axi_*     ports  see the interface
port_hold               in     block every port handshake
beat_valid              out    R register holds a live beat to write
beat_context            out    its context
beat_line[7:0]          out    its line
beat_data[127:0]        out    its data
beat_error              out    its response was an error
buffer_full[C]          in     a chunk buffer's write buffer is full
slot_clear_valid        out    clear a slot's four line-valid bits
slot_clear_context      out
slot_clear_slot[5:0]    out
ring_clear_valid        out    clear all valid bits of a ring and drop a
                               buffered write of that ring
ring_clear_context      out
ring_clear_segment      out    1: segment ring, 0: main ring
context_valid[C]        out    context holds a tile that has not ended
context_tile[C][15:0]   out
context_offset[C][5:0]  out    byte offset of the tile's first record
context_busy[C]         out    context not free (for ``STATUS``)
call_valid              in     from the decoder
call_context            in
call_address[39:0]      in
return_valid            in
return_context          in
end_valid               in     a tile ended, normally or with an error
end_context             in
slot_release_valid      in     from the aligner
slot_release_context    in
slot_release_segment    in
unmatched_beat          out    one-cycle pulse for the counter and ``ERROR``
======================  =====  ================================================

``m_axi_rready`` is a register output, low while ``port_hold`` or any
``buffer_full`` will be high in the next cycle. Because it is registered, a
beat can still arrive while a write buffer is full and the aligner reads that
pair. The beat then stays in the R register (the chunk buffer's
``beat_held``), which is safe because the R register changes only on a
handshake and ``m_axi_rready`` is low while any write buffer is full. The
ring clear has two flags, ``ring_clear_main`` and ``ring_clear_segment``,
because a tile end clears both rings at once.

Chunk buffer (``tld_chunk_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair's single port serves, in priority order, a read from the aligner,
the write buffer, and the beat in the R register. A beat that meets a read
waits in the one-line write buffer and is written in the next free cycle. The
line-valid bit is set when the line is written to the macros, and the
line-error bit with it. ``read_data`` is the macros' output in the cycle after
``read_valid``, unregistered, so that macro, context mux and the aligner's line
register fit in one cycle.

=====================  =====  ================================================
port                   dir    meaning
=====================  =====  ================================================
write_valid            in     ``beat_valid`` for this context
write_line[7:0]        in
write_data[127:0]      in
write_error            in
buffer_full            out    write buffer occupied (registered)
buffer_full_next       out    it will be occupied after this edge
slot_clear_valid       in     for this context
slot_clear_slot[5:0]   in
ring_clear_main        in
ring_clear_segment     in
read_valid             in     aligner reads ``read_line``
read_line[7:0]         in
read_data[127:0]       out    in the next cycle
line_valid[255:0]      out
line_error[255:0]      out
=====================  =====  ================================================

Aligner (``tld_aligner``)
~~~~~~~~~~~~~~~~~~~~~~~~~

The aligner follows the active context's chain through the ring slots and
keeps a byte queue of the payload bytes from the current record onwards,
with tails removed. Each cycle it can read one line, from the pair of the
active context or of the next context, or take it from the R register when
that beat is the line it waits for. The line lands in a line register at the
next edge. Tails are read there for the last flag and dropped. The queue
presents a 32-byte window at the record start with a count of valid bytes
and a flag that says the chain has ended, so no more bytes will come.

The byte queue holds 64 bytes. A line from a read or from the R register is
placed at the queue's byte count (so a tile start or call target can begin in
the middle of a line) and the queue is then shifted by the record length.
There is no separate line register: read data goes straight into the queue at
the edge after the read. The active set reads while its bytes and the line
arriving in this cycle leave room for one more line.

The second line set holds up to 48 bytes of the next context. It reads in
every cycle in which the active set does not ask for the port, including the
cycles in which the active queue is full, and it is swapped in at the edge
that takes the end record. So a tile switch costs no cycle beyond the end
record. A pair whose write buffer holds a beat gets the port for a cycle, so
the R channel is not held up. The aligner also follows ``slot_clear`` and
``buffer_full``, and takes ``advance_end`` (the tile ends at this edge) from
the decoder's stage 0. A call switches the aligner one edge after the call
is taken, and the decoder takes nothing in that cycle.

A read that a switch, call or return drops still reaches its pair's output
in the next cycle, so the arrival takes a pair's line only while the read
in flight is valid. A call saves, with its return point, whether the main
chain has run out (its last tail is in and no byte is queued after the
call). The return restores that flag, so a tile whose last chunk ends with
a call ends with ``CHAIN_END`` after the segment.

=======================  =====  ================================================
port                     dir    meaning
=======================  =====  ================================================
read_valid[C]            out    one-hot read of a context's pair
read_line[7:0]           out
read_data[C][127:0]      in
line_valid[C][255:0]     in
line_error[C][255:0]     in
beat_*                   in     the R register, as ``tld_prefetch`` drives it
context_valid[C]         in
context_tile[C][15:0]    in
context_offset[C][5:0]   in
slot_release_*           out    to the prefetcher
window_valid             out    a window for the active context
window_data[255:0]       out    32 bytes from the record start, byte 0 lowest
window_bytes[5:0]        out    valid bytes from the start, 0 to 32
window_end               out    no more bytes will come (last chunk done)
window_error[31:0]       out    byte i came with an error response
window_segment           out    the window is in a segment
window_target            out    the record start is a call's target record
window_context           out    active context
window_tile[15:0]        out    its tile number
window_offset_error      out    the start offset lies in tail bytes
advance_valid            in     the decoder takes a record this cycle
advance_bytes[4:0]       in     its length, 1 to 18
call_valid               in     the decoder takes a call: go to slot 48 at
call_offset[5:0]         in     this offset, saving the return point
return_valid             in     go back to the saved point
end_valid                in     tile ended: go to the next context
=======================  =====  ================================================

All ``window_*`` outputs are registers. The record-length loop is the path
from ``window_data`` byte 0 through the decoder's length table to
``advance_bytes`` and back through the queue shift into ``window_data``.

Decoder (``tld_decoder``)
~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 0 is the record-length loop. The decoder takes the record at the window
start when ``window_bytes`` covers its length, the stages after it have room
and no bitmask is still expanding. A record that can never complete (the
window has ended) or an error ends the tile. Stage 1 holds the taken record
and forms its indices: four-lane zigzag decode and prefix sum from the
previous index, or up to four set bits of a bitmask a cycle, or a state record
for the shadow. Stage 2 holds the lanes, and the index output register
follows it. A record taken at edge t is in stage 1 after t, in stage 2 after
t+1 and in the index output register after t+2. A state record in stage 1 is
taken by the shadow at t+1, whose banks sample their addresses at that same
edge, and its beat reaches the state output register at t+2. Both paths have
the same length, so the order rule costs no cycles.

Stage 0 adds the deltas in pairs, stage 1 finishes the prefix sums and finds
four set bits of a bitmask a cycle, and stage 2 adds the previous index. The
index output register has a two-entry spill ring behind it, and its clock is
gated by the late ``idx_ready`` alone. Errors are checked in this order:
start offset, header byte read error, reserved code, nested call, return,
target crossing, other byte read error, target offset, chain end.

An order queue of eight entries holds one entry a beat-producing record in
decode order: index or state. The head decides which link may offer its beat. ``state_resolved``
from the shadow pops a state entry, whether its beat was taken or it found no
change.

=========================  =====  ================================================
port                       dir    meaning
=========================  =====  ================================================
window_*                   in     from the aligner
advance_*                  out    to the aligner
call_valid                 out    to aligner and prefetcher, with the context
call_address[39:0]         out
return_valid               out
end_valid                  out    with ``end_context``
idx_*                      ports  see the interface
port_hold                  in
state_record_valid         out    a state record for the shadow
state_record_addr[10:0]    out
state_record_count[2:0]    out    1 to 4
state_record_data[127:0]   out
state_record_ready         in     the shadow can take it this cycle
state_turn                 out    the order queue's head is a state record
state_resolved             in     that record's beat was taken or not needed
error_event[8:0]           out    one-cycle pulses for ``ERROR``
tile_done                  out    pulse: a tile ended
tile_error                 out    pulse: it ended with an error
indices_taken[2:0]         out    indices in an accepted index beat
=========================  =====  ================================================

Shadow (``tld_shadow``)
~~~~~~~~~~~~~~~~~~~~~~~

Register ``r`` lives in bank ``r mod 8`` at row ``r / 8``. A word is
``{parity, valid, value}``, with even parity over bits 32:0. A record takes
its banks' reads in the cycle after ``state_record_valid``, compares in the
next cycle, and writes a changed register then if the bank is free. Reads
have priority. Each bank has a one-entry write-back buffer, and a read of the
register that the buffer holds is forwarded from it. A compare against a
register that an older record in flight is writing uses that newer value.
When a bank's buffer is full and a record needs the bank, the buffer writes
first and ``state_record_ready`` is low for that cycle. The sweep writes row
0 to 255 of all banks with zero and holds ``state_record_ready`` low.

=====================  =====  ================================================
port                   dir    meaning
=====================  =====  ================================================
state_record_*         in     from the decoder
state_turn             in
state_resolved         out
state_*                ports  see the interface
port_hold              in
clear_shadow           in     one-cycle command pulse
sweep_active           out
parity_errors[2:0]     out    parity errors found this cycle
=====================  =====  ================================================

The shadow's output queue has four entries and room for every record in
flight, so it never stops a record that it has taken. Every compared record
enters it, and an unchanged head resolves at once. The lookup order of a read
is the compare stage's changed write, then the write-back buffer, then the
bank. ``state_record_ready`` falls only when a bank's buffer is full, the
offered record reads that bank, and the record in compare writes it, which
holds a record for at most one cycle. The sweep starts at the edge after
``clear_shadow``. Records in flight have already read their banks, so they
compare against the old contents and send their beats.

Configuration (``tld_csr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and ``IRQ_ENABLE`` are on ``cfg_clk``. The counters,
``ERROR`` and the command edge detectors are on ``clk``, and are read over
ordinary timed paths, since the two clocks are related. A write takes effect
at the edge of the last of its AW and W handshakes, and the next write waits
until B is taken. ``cfg_rst_n`` closes the port through the ready signals'
own gates, so that no edge that resets the response registers also takes a
transfer, and a flop of ``~cfg_rst_n`` keeps it closed for one more cycle.
The path from the ``cfg_rst_n`` pin to the three ready pins has 2,500 - 2 x
1,100 - 35 = 265 ps at 800 MHz and 2,132 - 2 x 939 - 35 = 219 ps at
938 MHz, of which release 4.3 leaves 101.8 ps at SS (run 035).

Clocks
------

``clk`` is 1.25 ns. ``cfg_clk`` is 2.5 ns, divided from ``clk`` outside the
block with aligned rising edges, and both are declared on their ports with the
same origin and timed together. Scan shift runs both at 10 ns. Functional
mode holds ``scan_en`` low by case analysis. The shift mode leaves it free
with its 4.0 ns port budget, so that the ``scan_en`` tree to the 10,309 scan
flops and to the clock gates' test enables is timed at 10 ns, and the chains
and the functional paths are timed there too. Paths from
``cfg_clk`` to ``clk`` have 1.25 ns, and so do paths from ``clk`` to
``cfg_clk``, because a ``clk`` edge falls half-way through each ``cfg_clk``
cycle.

Floorplan
---------

The outline follows from the synthesis of the frozen RTL (run 005). The
synthesized cells take 7,150 um2 and the macros 14,236 um2, so 56% starting
utilization gives a core of 38,190 um2. At 1.3 wide to 1 tall, rounded to
rows (0.27 um) and sites (0.054 um), that is a core of 222.9 x 171.45 um
(38,218 um2), and with a margin of 2.16 um on each side a die of 227.2 x
175.8 um (39,941 um2). The trial netlist of run 001 gave 223.2 x 171.7 um.

From the freeze on, the outline is a fixed rectangle in the build's
floorplan settings (``flow/settings/release.tcl``), so that a new synthesis or
an ECO netlist changes only the starting utilization, which the floorplan step
prints and the floorplan check holds to within a point of 56%. The check also holds the placed and routed
design to the frozen core and die. The core's corner sits on a
2.16 um step, the least common multiple of the row height and the M4 track
pitch, so that every macro placed on the step lands on a row with its pins on
track.

Every macro has its pins on the west edge of its LEF, in M4. The two macros
of a pair face each other across a pin channel: the west one is mirrored (MY)
and the east one is not (R0). Pairs of different contexts abut back to back,
where no pins are. Each row ends flush with the east edge.

==================  =========================  ===========  ====================
row                 contents                   bottom (um)  length (um)
==================  =========================  ===========  ====================
upper buffer row    contexts 0 to 3, 12 um     112.3        8 x 16.74 + 4 x 12
                    channels                                + 3 x 0.54 = 183.5
lower buffer row    contexts 4 to 7            54.0         183.5
shadow row          banks 0 to 7, 10 um        0 (flush     8 x 8.96 + 4 x 10
                    channels                   south)       + 3 x 0.54 = 113.3
==================  =========================  ===========  ====================

The buffer macros are 42 um tall, so the channel between the buffer rows is
16.3 um, the gap above the shadow banks 9.8 um, and the north strip 19.3 um.
Back-to-back pairs stand 0.54 um apart, since the macro width rounds up to
whole sites and abutted pairs left 0.02 um between their M4 shapes.
The north strip holds the prefetcher, the R register and the AR issue under
the fabric pins. The channel between the buffer rows carries the write data
from the north and the context mux's output to the aligner and decoder, which
fill the west and south-west of the core under the channel's exit. Rows are
cut 1.08 um clear of every macro, and taps stand every 25 um.

Pins sit on the edges that the interfaces name: ``m_axi_*`` and ``scan_*`` on
the north, ``tile_cmd_*``, ``s_axil_*``, ``cfg_*``, ``clk`` and ``rst_n`` on the
west, ``idx_*`` on the west part of the south edge and ``state_*`` in its
centre. The east edge carries none. Pins alternate between two layers on every
edge (the south edge holds 296 pins).

Signals route on M2 to M7. The power grid has M1 and M2 rails, sparse straps
on M5 and M6 (10.8 um pitch), M7 straps at 10.8 um, 1.6 um straps on M8 at
10.8 um and on M9 at 21.6 um. M8 and M9 are the block's supply pins, where
the chip's grid lands, and every other M7 pair lies under an M9 pair. Narrow
M5 straps at 4.32 um cross each macro's M4 supply bars. The macros draw
96.5 of the block's 112.8 mW, and their current runs sideways along M6 to M7
and along M7 to M8, which set the M7 and M8 pitch: with both at 21.6 um the
worst drop was 2.97% (run 006), and it is 1.22% now, against the 3% that the
block shares with the chip.

Clock trees
-----------

``clk`` reaches 10,230 sinks through about 510 buffers in up to seven levels,
with a register latency of about 240 ps at SS. ``cfg_clk`` has 79 registers,
and buffers at its root bring its mean arrival to ``clk``'s, because the two
clocks exchange data every cycle. The SRAM clock pins are taken off the clock
net before the tree is built and put back behind a buffer of their own on the
input net of the nearest leaf whose loads are all registers, so each macro is
clocked about when the registers beside it are (run 002).

Budgets
-------

Setup budgets are at SS with 5% OCV, 10% on the macros and 35 ps of
uncertainty. The figures measured so far are in the run records.

==================  ==============================  ===========================
path                budget                          basis
==================  ==============================  ===========================
line read           under 600 ps of 1,250           macro clock-to-output 218 ps
                                                    plus 10%, wire, context mux
record-length loop  under 700 ps                    header table, fit check,
                                                    queue shift
shadow compare      under 700 ps                    macro output, 34-bit
                                                    compare, write enable
port inputs         1,250 less the port budget      625 ps north, 500 ps west,
                                                    450 ps south
hold into macros    50 ps at every corner           the macros' Liberty
==================  ==============================  ===========================

Revision 1.1
------------

Revision 1.1 adds ``OUTPUT_STALLS`` to ``tld_csr``. The top forms the stall
from the two output links (``idx_valid`` and not ``idx_ready``, or
``state_valid`` and not ``state_ready``) and passes it to ``tld_csr``, whose
32-bit counter follows the rules of the other counters. The stall comes from
the south port inputs, which leave 800 ps of the cycle after the 450 ps
budget, so it only selects between the count and the count plus one, both
made from registers: an adder behind the stall missed by about 550 ps
(run 009). The read mux gains the row at 0x02C and ``ID`` its new value.

The change was made as a functional ECO on release 1.0's routed database,
with the RTL and bench changes as patches in ``eco/``. The new cells go into
freed sites around the configuration logic near the west edge, the two taps
of ``idx_valid`` and ``state_valid`` next to their port buffers on the south
edge, and the 32 flops onto clk chain 2 and seven leaves of the clk tree.
Ports, pins, outline, macro placement and the power grid are those of 1.0.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is revision 1.1's RTL on a die a tenth smaller than release
1.0's, for a chip that wants the block smaller. It is synthesized again with
the release's script and laid out afresh by the release flow, with its own
settings (``flow/settings/compact.tcl``) in its own build folder
(``build/compact/flow``). Registers, latencies and throughput are revision
1.1's, and every limit of release 1.0 holds but the die, which must be at most
35,946 um2.

The shape stays 1.3 wide to 1 tall with the 2.16 um margin. The largest such
core on the site (0.054 um) and row (0.27 um) grid is 210.924 x 162.270 um
(3,906 sites by 601 rows, 34,227 um2), and the die is 215.244 x 166.590 um
(35,858 um2). One more row would need a die of 35,979 um2. On the frozen
synthesis figures (7,150 um2 of cells and 14,236 um2 of macros) the starting
utilization is 62.5%, against release 1.0's 56%, and the floorplan check
holds the derivative to 62.5% within a point.

The core loses 12.0 um of width and 9.2 um of height. The macro rows are
kept as they are (183.5 um buffer rows and a 113.3 um shadow row, all flush
east), because their pair channels are as full as the strips around them and
the data flow between the rows does not change. The width therefore comes out
of the west strip alone, and the height out of the three horizontal strips. We
sized each strip from what release 1.0's routed layout holds there
(``flow/strip_study.py`` on run 010's final DEF): its cells should fill at
most about 55% of it (the west strip ran at 51% in release 1.0), and its
busiest horizontal layer should be at most about 85% used at its busiest cut.
Heights come in steps of 2.16 um, on which the macro rows must stand.

==================  =======  =====================  =====================  ============  =======
strip               1.0 um   1.0 cells (share)      busiest layer, 1.0     needs         2.0 um
==================  =======  =====================  =====================  ============  =======
north strip         19.29    1,237 um2 (29%)        M4: 223 of 402 tracks  12.6 (M4)     12.27
row channel         16.32    1,379 um2 (46%)        M4: 247 of 340         13.9 (M4)     14.16
gap above shadows   9.84     397 um2 (36%)          M4: 165 of 205         9.3 (M4)      9.84
west strip          39.42    2,013 um2 (51%)        M3: 419 of 1,095       see below     27.43
south-west          109.62   1,544 um2 (27%)        M3: 496 of 3,045       rest          97.63
pair channels       12.0     up to 270 um2 (53%)    M5: 189 of 250         kept          12.0
==================  =======  =====================  =====================  ============  =======

The three horizontal strips need 35.9 um of the 36.27 um that is left
between the macro rows. The gap above the shadow row keeps its 9.84 um, which
its M4 wires need, the row channel takes the next step above its need
(14.16 um), and the north strip gets the rest (12.27 um). There the busiest
M4 cut is 87% used, but M2 and M6 beside it are under 60%. The buffer rows
now stand at 54.0 um and 110.16 um.

The west strip is set by the width, at 27.43 um. At 98 um tall it can take
about 1,480 um2 at 55%, so about 500 um2 of the cells that release 1.0
placed there (configuration registers, tile command logic and the leftovers
of the buffer pairs' write logic) must go north or south. The south-west,
97.6 x 51.8 um with 1,544 um2, has room for about 1,200 um2 more, so we let
the placer move them. The west strip's vertical wires use 38% of its M3
tracks in release 1.0, and would use 55% at the new width. A narrower pair
channel (10.8 um) would give the west strip 9.5 um back, but pair channel 2
of the lower row already has 189 wires on its 250 M5 tracks, so the pair
channels stay at 12 um.

Pins keep their edges, layers and order. North and west pins keep release
1.0's fractions of their edges. The shadow row now starts at x = 99.79 um,
so the south pins end 5 um west of it, with ``idx_*`` from x = 4.3 um and
``state_*`` nearest the shadow row. The two groups share the stretch by their
counts (151 and 145 pins), about 0.3 um a pin, so 0.6 um on each of M5 and
M7. No pin lies under a macro, and the floorplan check fails if one does.

The power grid keeps its widths and pitches. With release 1.0's offsets the
last M9 pair would end 12 to 15 um short of the east edge, over the east
macros of pairs 3 and 7 and bank 7. Ten M9 pairs fit the new width, and their
offset was set by the drop study (run 012), which solves the grid of a placed
layout with the instance powers of a sign-off run. The shadow banks are where
the drop is worst, because each draws 1.2 mW from a macro 9 um wide. Centred
on the core (6.16 um), the pairs left bank 7 with a VSS strap on its west
edge only, and it dropped 1.53%. At 7.82 um a pair is centred on the abutted
banks 5 and 6, and the others fall on bank 0's west edge, bank 1, bank 4 and
bank 7, 4.5 um from the east edge. The study then gave 1.21% on VDD and 1.13%
on VSS, within the 1.22% and 1.14% that release 1.0's integration notes leave
the block. M7 takes the same offset, which keeps every other M7 pair under an
M9 pair, and M8 keeps 4.0 um.

938 MHz grade (release 3.0)
---------------------------

Release 3.0 runs revision 1.1's RTL at ``clk`` 1.066 ns (938 MHz), for a
chip that pairs the block with an LPDDR5X-7500 controller, whose DFI clock at
1:8 is 937.5 MHz. ``cfg_clk`` stays at half of ``clk`` (2.132 ns), and shift
stays at 10 ns. Latencies in cycles and the workload case's 3.41 indices a
cycle do not change, so the block decodes about 3.2 billion indices a
second. The
grade is built by the release flow in ``build/fast/flow`` with its own
settings (``flow/settings/fast.tcl``) and functional constraints
(``constraints/tld_fast_func.sdc``) on release 2.0's outline, macro rows and
pins. Its design file is revision 1.1's with the new clock periods
(``fast/design_json.py``), because sign-off runs the bench and the power
workload at that period.

Uncertainty stays at 35 ps for setup and 8 ps for hold, since jitter does not
shrink with the period, and OCV at 5% (10% on the macros). Each port budget
keeps release 1.0's share of its clock, because the chip splits each cycle at
the block's pins. The SDC rounds each budget up to a whole picosecond.

===================================  =========  =====  =============  ============
ports                                clock      share  release 3.0    release 1.0
===================================  =========  =====  =============  ============
``m_axi_*``                          clk        50%    533 ps         625 ps
``tile_cmd_*``                       clk        40%    427 ps         500 ps
``idx_*``, ``state_*``               clk        36%    384 ps         450 ps
``s_axil_*``, ``cfg_*``              cfg_clk    44%    939 ps         1,100 ps
``rst_n``, scan pins of clk          clk        50%    533 ps         625 ps
``scan_in[15]``, ``scan_out[15]``    cfg_clk    50%    1,066 ps       625 ps
every port in shift                  both       -      4.0 ns         4.0 ns
===================================  =========  =====  =============  ============

A path between registers loses 184 ps against release 2.0. A macro's
clock-to-output (240 ps with its derate) and setup (50 ps) do not scale, so a
path through a macro loses the whole 184 ps from its logic and wire. The
line read then has 270 ps for logic and wire (was 360 ps), and the shadow
compare 310 ps (was 410 ps). The record-length loop, the index accumulator
(``s2_total`` to ``previous``) and the line read stay single-cycle, since the
rate and the branch latencies rest on them.

Timing levers
~~~~~~~~~~~~~

We timed release 2.0's routed layout with the grade's constraints first
(run 015). Setup failed on 2,402 endpoints, worst in the index accumulator
(-156.6 ps), the record-length loop (-133.3 ps), the line read (-102.6 ps)
and the fetch select (-79.0 ps), with wire under 6% of every group's worst
path. Those paths were synthesized for 1.25 ns, so the first lever is
synthesis at the grade's clock. At the release's medium effort this left
-66 ps on global routes, at high effort -23.9 ps, and every endpoint still
failing was a port path of the read ID match (``m_axi_rid`` into the read
table).

The second lever is placement. Placed freely, the read table's 320 registers
went to the south-west beside the decoder, 240 um of wire from the
``m_axi_rid`` pins on the north edge. A placement region keeps them and the
beat line register in the north strip above the upper buffer row, from the
third pair's west edge to the east edge (87 x 11 um, about 115 um2 of flops).
The unmatched-beat flag stays out of it, because its 32-bit counter lies in
the configuration logic in the south-west and its carry starts at the flag.
With the region the grade met timing on extracted wires. Threshold voltage
is left to synthesis and repair (about 10% SLVT against the 32% limit),
useful skew was not needed, and no RTL change was made.

Power grid
~~~~~~~~~~

The macros are counted at 2.35 mW a buffer macro and 1.41 mW a shadow bank,
the specification's powers scaled to 938 MHz, and the workload runs at
1.066 ns. On release 2.0's grid sign-off gave 1.41% on VDD and 1.32% on VSS
(131.9 mW), over the block's share of 1.22% and 1.14%. The drop study
(run 016) made each layer nearly lossless in turn on release 2.0's placed
layout with these powers. M6 took the worst drop from 1.41% to 0.76% (VDD),
the macros' M4 bars and V4 cuts to 1.05%, M5 to 1.07%, M7 to 1.03%, and M8
only to 1.30%. The drop is in the shadow banks, whose current runs through
their M4 bars and M5 straps and then sideways along M6 to the M7 straps.

M7 straps are already at the widest width that the kit allows on M6 and
M7, and their pitch is tied to M9's, and M8 carries little of the drop, so the
grade changes M5 over the macros and M6 in the core. With those two changes
the banks dropped less, and the worst nodes moved to clock buffers in the
pair channels, whose current runs along up to 10 um of rail to the core's M5
straps. These were only seen on the final layout, since a placed layout has
no clock trees, so the core's M5 straps also go to half the pitch.

==================  =======================  =========================
straps              release 2.0              release 3.0
==================  =======================  =========================
M5 over macros      0.12 um, pitch 4.32 um   0.12 um, pitch 2.16 um
M5 in the core      0.12 um, pitch 10.8 um   0.12 um, pitch 5.4 um
M6 in the core      0.288 um, pitch 10.8 um  0.544 um, pitch 10.8 um
M7, M8, M9          as release 2.0           as release 2.0
==================  =======================  =========================

Sign-off then gave 0.93% on VDD and 0.95% on VSS (run 016). M8 and M9, the
block's supply pins, keep release 2.0's positions, so the chip's grid lands
where it did on release 2.0.

The denser M5 over the macros doubles the V4 cuts on the M4 bars and
shortens each bar's run. It costs M5 tracks only over the macros, where
signals hardly run (at most 48 of 348 tracks over a buffer macro). The core's
M5 pairs take 20 of a pair channel's 250 M5 tracks, against 10 before, and
the write bus uses up to 192. The wider
M6 straps take about 6 more M6 tracks in each horizontal strip and about 24
over each macro, against at least 266 that the line read leaves free there.
Neither takes a track from the write bus in the pair channels. M6 straps in
the macro grid were tried and rejected, since the grid generator then drops
the core's M6 over every macro, and a 0.416 um M6 left V6 arrays 2 nm apart
at the strap's edges.

Hold and the channels
~~~~~~~~~~~~~~~~~~~~~

Hold at FF was +6.7 ps in release 2.0, and faster cells make it harder. The
grade's repair added hold buffers in the pair and pin channels, which stayed
under the routing limits (global routes used 18.7% of the resources with no
overflow), and hold at FF ends at +10.7 ps at sign-off (run 017).

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make fast-final`` builds the grade, ``make fast-handoff`` its views in
``build/fast/handoff`` against its own pin table, and ``make
fast-own-checks``, ``fast-equiv`` and ``fast-check-drop`` its own checks,
proof and drop shares. CI places it and runs ``--early``, its placed-layout
checks and the proof of its placed netlist beside the other builds. ``make
signoff`` builds and signs off all four configurations from a clean
checkout, and checks that releases 1.0, 1.1 and 2.0 still come out bit for
bit.

Macro clock gating (release 4.0)
--------------------------------

Release 3.0 draws 132.1 mW at TT on the sustained workload, and 60.6 mW of
it clocks the 24 macros in every cycle, although the workload accesses 1.95
of them a cycle (run 019). The kit's Liberty charges 1.345 pJ on each clock
edge of a macro whatever ``ce_in`` is. Revision 1.2 gates each buffer pair
by its ``ce_in``, each shadow bank by its enable and each context's line
state (``line_valid`` and ``line_error``, 512 flops) by the cycles that can
update it. It keeps every register and macro of revision 1.1 and changes
only the clocks that reach them, so software, the bench and the ports see
revision 1.1 (``ID`` stays 0x544C4402). Release 4.0 is revision 1.2 laid out
at 938 MHz with release 3.0's constraints, outline, pins, grid and placement
region, and it replaces release 3.0 for the chips that use the grade.

Names
~~~~~

=========================  ===================================================
item                       name
=========================  ===================================================
level, sign-off            ``tld_gated``, ``signoff/tld_gated.toml`` with the
                           locked ``signoff/tld_gated.limits.toml``
RTL                        ``gated/rtl.patch`` on revision 1.1's source, in
                           ``build/gated/src``
design file                ``build/gated/design.json`` (``gated/design_json.py``:
                           the grade's, with revision 1.2's source)
settings, build, views     ``flow/settings/gated.tcl``, ``build/gated/flow``,
                           ``build/gated/handoff``
pin table                  ``doc/integration_pins_gated.rst``
=========================  ===================================================

Power budget
~~~~~~~~~~~~

Sign-off adds the specification's 2.35 mW (``fakeram_256x64``) and 1.41 mW
(``fakeram7_256x34``) to every macro, so 48.9 mW cannot move. The rest of
the macros' power is their clock pins, and it scales with the share of
cycles in which each gate opens.

==============================  ===========  =====================
part (mW, TT)                   release 3.0  revision 1.2 estimate
==============================  ===========  =====================
macros, specification figure    48.9         48.9
macros, clock pins              60.6         4.9
macros, leakage and other pins  3.3          3.3
flip-flops                      10.7         6.3
clock buffers                   4.6          2.6 to 2.8
other cells                     4.0          4.0
total                           132.1        70.0 to 70.2
==============================  ===========  =====================

The estimate (run 019) takes each macro's ``ce_in`` duty from sign-off's
workload activity (5.9 to 7.4% for a buffer macro, 10.6 to 11.5% for a
bank) and each context's line-gate duty from a run of the workload on
revision 1.1 (4.0 to 5.0%). The goal of 75 mW needs both kinds of gate. An
enable that is widened for timing costs power: clocking the active
context's pair in every cycle would add about 4.7 mW.

Gates
~~~~~

Every gate is a ``tld_clock_gate``, the kit's ICG with ``scan_en`` on its
test enable, so shift opens every gate and the chains and macros see the
clock as in release 3.0. No gate is inferred by synthesis, since an
inferred gate's test enable is tied off and the chains behind it would
hold in shift. The interface specification, section Clock gating, lists
the gates and their enables.

The line-state enable is wider than its updates: reset, a beat for the
context in the R register or held back by a busy port, a full write buffer,
or any clear of the context. Every term comes from a register, so the gate
stays off the fetch select path, which ends at the pair gates.

Gate stages
~~~~~~~~~~~

A pair's two clock pins load an ICGx1 with 50 fF, over its 46 fF limit, so
each macro gate is a clock stage: an LVT ICG placed between the pins that it
drives and a BUFx6f at each macro pin, as release 3.0 has at every macro.
At SS the stage takes 70 to 110 ps, depending on the slew that reaches the
gate, against about 50 ps for release 3.0's single buffer. The clock tree
stage (``flow/cts.tcl``) takes the macros and their gates off the clock
before the tree is built, as it takes the macros off in release 3.0. It
then places each gate beside its macro pins and hangs it on the nearest
leaf buffer's input net or on the net one or two buffers above, whichever
brings the macro pins closest to the mean arrival of that leaf's
registers. On the first layout the pins came within -9 to +16 ps of their
registers. The gate's own clock pin then comes that stage's delay earlier,
which the fetch select path to the gate's enable loses. The line-state
gates are LVT ICGs with a subtree that the tree builder makes for their 512
flops.

The read ID match (``m_axi_rid`` to the read table's order registers) was
again the path with the least margin. Its budget counts from the
registers' mean clock arrival, and the tree builder put the 64 order
registers on five leaf nets up to 40 ps apart. The settings therefore clock
them 20 ps after the mean (``late_registers``) with a buffer on each early
leaf net. Their outputs have over 380 ps of slack.

Proof of function
~~~~~~~~~~~~~~~~~

Three checks show that the function is unchanged:

1. The locked bench and every case on revision 1.2 with the grade's design
   file, and assertions bound to both revisions (``checks/gate_assertions.sv``)
   run on revisions 1.1 and 1.2 with every case: no update of the registers
   or macros behind a gate is due while the gate is closed, the line state
   follows its sets, clears and reset, every macro's clock pin rises in a
   cycle with its ``ce_in`` high, and every register that loads a macro's
   read data does so only in the cycle after that macro's ``ce_in`` was
   high. A four-state run of the sustained workload on revision 1.1 backs
   the last (``make gate-assertions`` and ``make xcheck-workload-r11``).
2. Every case compared at every port on every edge against revision 1.1 by
   a trace of the project's own (``make port-compare``). It was seen to fail
   on a patch that leaves reset out of a line gate's enable (``make
   port-compare-fault``).
3. The equivalence checker on revision 1.2's RTL against revision 1.1's
   with clock gates read as enables (``make gated-equiv-rtl``). What it does
   not prove, and the options that let something off, are given in
   ``tools/README.rst``.

The netlists of the level are proved against revision 1.2's RTL as every
build's are, and ``checks/clock_gates.py`` fails on any clock gate in the
synthesized, placed or final netlist whose test enable is not ``scan_en``.

Build and sign-off
~~~~~~~~~~~~~~~~~~

``make gated-final`` builds the level, ``make gated-handoff`` its views, and
``make gated-own-checks``, ``gated-equiv``, ``gated-equiv-rtl``,
``gated-check-drop`` and ``gated-function`` its own checks, proofs and drop
shares. CI places it and runs ``--early``, its placed-layout checks, the
proof of its placed netlist and the function checks beside the other
builds. ``make signoff`` builds and signs off all five configurations from
a clean checkout, and checks that releases 1.0 to 3.0 still come out bit
for bit.

Spare cells for metal-only changes (release 4.1)
------------------------------------------------

Release 4.0 has no spare cells, so any change to it after its masks are made
needs every layer again. Release 4.1 lays revision 1.2 out again on release
4.0's outline, pins and grid with a spread of unused gates and flip-flops
in the base layers, and wins back the line read's margin. The next change
to the grade is planned as a metal-only change on release 4.1's routed
database, compared by sign-off's ``[frozen]`` table with ``base_layers``
kept.

=========================  ===================================================
item                       choice
=========================  ===================================================
level                      ``tld_spare`` in ``signoff/tld_spare.toml``, with
                           release 4.0's limits unchanged
RTL, design file           revision 1.2 as release 4.0 builds them
build                      ``build/spare/flow``, views in
                           ``build/spare/handoff``, settings
                           ``flow/settings/spare.tcl``
instance names             ``spare_gNNN_KIND``, found by pattern
=========================  ===================================================

Groups
~~~~~~

A full group holds the kinds that a metal change in this block can need:
TIEHI and TIELO for a reset value or an ``ID`` bit, INV, NAND2, NOR2,
AOI21, OAI21 and AOI22 for an enable, select or valid term, XOR2 and XNOR2
for a compare or parity bit, a scan flip-flop for a new or retimed register
bit, and BUFx2 and BUFx4 for a hold or slew fix. All are x1 or x2 and RVT,
with the NAND2 and BUFx4 LVT in every other group. In the kit's LEF a full
group is 5.832 um wide, 1.575 um2. A channel group holds TIELO, INV, NAND2,
NOR2, AOI22 and BUFx2 (0.481 um2).

The groups follow from the floorplan, so ``flow/spare_plan.tcl`` writes the
list from it and the list is committed: one full group at the centre of the
rows of each 16 um square that has at least 48 um2 of rows outside the
pair channels, one beside the register cluster of each unit, and two
channel groups in each pair channel, at a quarter and three quarters of its
height. A square at the centre of its rows is at most 8 um plus 8 um from
any of its cells along the routing grid. Channels are 42 um tall and under
10 um wide inside their halos, so one group at mid-height leaves their ends
21 um away; two leave about 10.5 um plus 5 um. That gives 97 groups and
1,149 cells, 135.2 um2, about 1.5% of the cell area and 0.4 of a point of
the core's utilization.

Spares are placed after the first global placement, when each unit's
registers have gathered. Each cell is put on free sites nearest its
group's anchor by the script and set FIRM at once, since the tree and each
repair legalize again around new buffers and ``dont_touch`` does not stop
that. Every input of a spare gate is tied to its group's TIELO and every
output left open; the gates and the tie nets are ``dont_touch``. The
flip-flops are left free for the tree builder, with their clock pins on
``clk`` ahead of the tree, since a clock tied low leaves an unclocked
register that sign-off's setup check reports, and with D, SI and SE tied
low. They stand on no scan chain; the stitching, the scan shift check and
the floorplan check list them apart. The groups that stand in the read
table's placement region are made its members.

``checks/spare_cells.py`` reads the placed and final netlists and DEF
against the database in which the spares were legalized: counts by kind
and group, cells moved, resized, retyped or removed, inputs not tied to
their group's tie cell, outputs that drive a net, flip-flop clocks not on
an ungated ``clk`` leaf, and the reach.

Margin
~~~~~~

In release 4.0 each pair gate hung on a tree net of up to 36.5 fF, so it
saw about 50 ps of slew, the stage took about 107 ps, and the line read
held +3.8 ps in the flow's timing. Each pair gate now gets a BUFx4 LVT of
its own, hung on the tree net near the gate that brings the pair's clock
pins closest to 30 ps after the mean arrival of the aligner registers that
capture the line. The same pins capture the fetch select, the gates'
enables and the write fan-out, which held +97.8, +76.9 and +180.3 ps in
release 4.0 (run 024), so they can give what the line read gains.

While setup is repaired after the trees and on global routes, a second
repair after the real misses gives the registers that capture the line
30 ps more uncertainty and the read table's order registers 15 ps more, so
that their cells are sized before the paths meet. The order registers stay
clocked 20 ps late, since the read ID match is the level's worst group.
The shared scripts take the group list, the gate attachment and the
margins from the level's settings, so releases 1.0 to 4.0 rebuild bit for
bit.

Metal-only change: revision 1.3 (release 4.2)
---------------------------------------------

Software asked for two changes at the configuration port: ``ID`` reads
0x544C4403, and ``IRQ_ENABLE`` resets to 0x0C0, so that a state register's
parity error and an unmatched read beat raise ``cfg_irq`` without a write
(see the interface's Configuration port and Resets). Release 4.1's base
layers are taken as made, so revision 1.3 is built in its metal and via
layers alone, with its spare cells, on its routed database. No cell is
added, removed, resized or moved, and only the masks of M1 to M4 and V1 to
V3 are made again.

=========================  ===================================================
item                       choice
=========================  ===================================================
level                      ``tld_metal`` in ``signoff/tld_metal.toml``, with
                           release 4.1's limits unchanged
RTL, bench                 ``eco/metal_rtl.patch`` and
                           ``eco/metal_bench.patch``, applied by make to a
                           copy in ``build/metal/src``
change stage               ``flow/metal_eco.tcl`` on release 4.1's final DEF
                           as released, writing ``build/metal/flow``
views                      ``build/metal/handoff``
change record              ``build/metal/flow/eco/tld_metal_change.txt``
=========================  ===================================================

The forms
~~~~~~~~~

Each ``IRQ_ENABLE`` bit takes its reset term through a gate on its D input.
The synthesized D logic is 0 while ``cfg_rst_n`` is low, so D OR NOT
``cfg_rst_n`` is one cell: an XNOR2 of D and ``cfg_rst_n``, or an XOR2 of D
and an inverted copy of it. The ``ID`` bit 0 term is D OR (read load AND
word 0). The read data register holds through its D logic (ASAP7 has no
enable flip-flop), so a term without the read load would change a held
response while a read of 0x000 waits behind it. The released netlist has
the word-0 decode and the read load only inverted, so the term is an OAI21
of the inverted load, the inverted decode and D through a spare inverter.

``flow/metal_taps.py`` finds the nets to tap by their function: it
evaluates the released netlist through the cells' Liberty functions over
every value of ``cfg_rst_n``, of ``s_axil_araddr[11:2]``, and of
``s_axil_arvalid`` with the net that drives ``s_axil_arready``, and lists
the nets equal to the reset, the word-0 decode and the handshake, or to
their complements. The stage then taps a net whose released wires lie on
M1 to M4 and that is not a port's own net, nearest the pins it must reach,
and takes the free spare of each kind nearest those pins. A spare is free
while its inputs are on its group's tie-low net and its output is open.

Routes and the kept layers
~~~~~~~~~~~~~~~~~~~~~~~~~~

A net whose pins change keeps its released wires and gains only a branch to
its new pin. The piece that reached a pin the net no longer drives is taken
off, since it would short the new net at that pin. The router keeps the
released layer range everywhere, so that no other net is routed again, and
the changed nets are held to M2 to M4. ``flow/metal_layers.py`` then
compares the routed DEF with the start: cells, pins, special nets and every
net outside the change record must be as released, and a changed net's
wires on M5 and above and its vias from V4 up must be the same. The stage
fails otherwise. Sign-off's ``[frozen]`` table compares the final DEF with
release 4.1's with ``base_layers``, ``placement``, ``clock_tree``, ports,
pins, pin order, outline and the layers V4 and M5 to M9 kept, and its
goals allow no cell added, removed, resized or moved and no more nets
rerouted than the change record lists.

The changed paths are timed at SS and FF on extracted wires in the stage.
A path from ``cfg_rst_n`` or ``s_axil_araddr`` that came within the routing
stage's 5 ps hold margin would take a spare BUFx2 in front of its register,
never a new cell.

Checks and proofs
~~~~~~~~~~~~~~~~~

The final netlist is proved against revision 1.3's resynthesized netlist
and RTL by sign-off, and by the project's own equivalence run in two steps:
revision 1.3's RTL against its synthesized netlist, then that netlist
against the final one register by register (run 032; the direct proof
ends with no answer). The spare
check reads the change record: the taken spares drive only their recorded
nets, every other spare is as in release 4.1, and a table gives the spares
that remain by kind and place. ``checks/gds_layers.py`` compares the GDS of
releases 4.1 and 4.2 layer by layer and fails if any layer below M1
differs. The bench of revision 1.3 checks the new values, the held read
response, each reset alone, the first access after each reset and
``cfg_irq`` after ``cfg_rst_n`` alone, and a port trace of every case is
compared with revision 1.2's, which may differ only in the reads and the
interrupt that the change predicts.

Revision 1.4 (release 4.3)
--------------------------

Revision 1.4 mends three faults of revisions 1.0 to 1.3 (see the
Aligner and Configuration sections above, and the interface's Revisions).
The aligner's arrival select is gated by the read's valid flag, a call
keeps the main chain's end for its return, and ``cfg_rst_n`` closes the
configuration port at once. The repairs add two flip-flops and some gates
in the aligner, beside the record-length loop, and gates in the
configuration unit. Release 4.1's flow lays the block out in minutes and
keeps everything that the chip sees except the timing models, so revision
1.4 is laid out afresh rather than changed in metal. Outline, pins, straps,
macro places, spare groups and every setting are release 4.1's, from the
same settings files. One setting is added: the core's top two rows west of
x = 15.6 um, and three rows at the west edge below them, are more than
16.9 um from every spare group, so the route stage's legalisation keeps
them free of cells (``flow/settings/repair.tcl``). The first layout had put
one port buffer there, 17.14 um from its nearest group. The blockages are
made only at that stage, because placement and the clock trees move as a
whole when they are made earlier (run 035). So the spare check of the
placed layout, which CI runs, lists the cells that stand in the boxes
and leaves them out of the reach; the check of the final layout counts
every cell.

=========================  ===================================================
item                       choice
=========================  ===================================================
level                      ``tld_repair`` in ``signoff/tld_repair.toml``,
                           with release 4.1's limits unchanged
RTL, bench                 ``repair/rtl.patch`` and ``repair/bench.patch``,
                           applied by make to a copy of revision 1.3's
                           source in ``build/repair/src``
flow                       release 4.1's scripts and settings, through
                           ``flow/settings/repair.tcl``, in
                           ``build/repair/flow``
views                      ``build/repair/handoff``, with the pin table
                           ``doc/integration_pins_repair.rst``
=========================  ===================================================

The sign-off command allows the bench twelve runs, so each fault's test is
a second part of an existing case, run after a reset of both domains as
from power-up: transfers held through ``cfg_rst_n`` in ``reset``, last
chunks that end with a call in ``errors``, and a tile switch and a return
swept over the R beat's arrival in ``directed``. ``make
repair-cases-before`` runs revision 1.4's bench on revision 1.3's RTL,
where these three cases must fail and every other case pass. The own checks, proofs and sign-off are release
4.1's, on this level's build.
