Tile-list decoder plan
======================

The tile-list decoder (level and top module ``tld``) sits between binning and
triangle setup in the GPU's replay front end. It is closed on ASAP7 at
800 MHz with 24 SRAM macros. This page is the specification of how the
block is built: units, pipeline, memories, clocks, floorplan and budgets. What
is seen at the ports is in ``doc/interface.rst``.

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
sees the reset, before ``reset`` rises, and rise one ``cfg_clk`` cycle after
``reset`` falls. ``port_hold`` goes to ``tld_prefetch`` and ``tld_decoder``
and ``tld_shadow``, which hold ``tile_cmd_ready``, ``m_axi_rready``,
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

``slot_release`` from the aligner frees one slot, oldest first, when the
decoder has taken the last payload byte of that slot's chunk. A main slot
holding a call's return point is not released before the return, since the
decoder has not passed its bytes.

=====================  =====  ================================================
port                   dir    meaning
=====================  =====  ================================================
tile_cmd_*, m_axi_*    ports  see ``doc/interface.rst``
port_hold              in     block every port handshake
beat_valid             out    R register holds a live beat to write
beat_context           out    its context
beat_line[7:0]         out    its line
beat_data[127:0]       out    its data
beat_error             out    its response was an error
buffer_full[C]         in     a chunk buffer's write buffer is full
slot_clear_valid       out    clear a slot's four line-valid bits
slot_clear_context     out
slot_clear_slot[5:0]   out
ring_clear_valid       out    clear all valid bits of a ring and drop a
                              buffered write of that ring
ring_clear_context     out
ring_clear_segment     out    1: segment ring, 0: main ring
context_valid[C]       out    context holds a tile that has not ended
context_tile[C][15:0]  out
context_offset[C][5:0] out    byte offset of the tile's first record
context_busy[C]        out    context not free (for ``STATUS``)
call_valid             in     from the decoder
call_context           in
call_address[39:0]     in
return_valid           in
return_context         in
end_valid              in     a tile ended, normally or with an error
end_context            in
slot_release_valid     in     from the aligner
slot_release_context   in
slot_release_segment   in
unmatched_beat         out    one-cycle pulse for the counter and ``ERROR``
=====================  =====  ================================================

``m_axi_rready`` is a register output, low while ``port_hold`` or any
``buffer_full`` will be high in the next cycle.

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

The second line set is loaded with the next context's first lines while the
active context does not need the mux, so a tile switch costs no cycle beyond
the end record.

=====================  =====  ================================================
port                   dir    meaning
=====================  =====  ================================================
read_valid[C]          out    one-hot read of a context's pair
read_line[7:0]         out
read_data[C][127:0]    in
line_valid[C][255:0]   in
line_error[C][255:0]   in
beat_*                 in     the R register, as ``tld_prefetch`` drives it
context_valid[C]       in
context_tile[C][15:0]  in
context_offset[C][5:0] in
slot_release_*         out    to the prefetcher
window_valid           out    a window for the active context
window_data[255:0]     out    32 bytes from the record start, byte 0 lowest
window_bytes[5:0]      out    valid bytes from the start, 0 to 32
window_end             out    no more bytes will come (last chunk done)
window_error[31:0]     out    byte i came with an error response
window_segment         out    the window is in a segment
window_target          out    the record start is a call's target record
window_context         out    active context
window_tile[15:0]      out    its tile number
window_offset_error    out    the start offset lies in tail bytes
advance_valid          in     the decoder takes a record this cycle
advance_bytes[4:0]     in     its length, 1 to 18
call_valid             in     the decoder takes a call: go to slot 48 at
call_offset[5:0]       in     this offset, saving the return point
return_valid           in     go back to the saved point
end_valid              in     tile ended: go to the next context
=====================  =====  ================================================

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

An order queue holds one entry a beat-producing record in decode order: index
or state. The head decides which link may offer its beat. ``state_resolved``
from the shadow pops a state entry, whether its beat was taken or it found no
change.

=====================  =====  ================================================
port                   dir    meaning
=====================  =====  ================================================
window_*               in     from the aligner
advance_*              out    to the aligner
call_valid             out    to aligner and prefetcher, with the context
call_address[39:0]     out
return_valid           out
end_valid              out    with ``end_context``
idx_*                  ports  see ``doc/interface.rst``
port_hold              in
state_record_valid     out    a state record for the shadow
state_record_addr[10:0] out
state_record_count[2:0] out   1 to 4
state_record_data[127:0] out
state_record_ready     in     the shadow can take it this cycle
state_turn             out    the order queue's head is a state record
state_resolved         in     that record's beat was taken or not needed
error_event[8:0]       out    one-cycle pulses for ``ERROR``
tile_done              out    pulse: a tile ended
tile_error             out    pulse: it ended with an error
indices_taken[2:0]     out    indices in an accepted index beat
=====================  =====  ================================================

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
state_*                ports  see ``doc/interface.rst``
port_hold              in
clear_shadow           in     one-cycle command pulse
sweep_active           out
parity_errors[2:0]     out    parity errors found this cycle
=====================  =====  ================================================

The shadow's output queue has room for every record in flight, so it never
stops a record that it has taken.

Configuration (``tld_csr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI4-Lite slave and ``IRQ_ENABLE`` are on ``cfg_clk``. The counters,
``ERROR`` and the command edge detectors are on ``clk``, and are read over
ordinary timed paths, since the two clocks are related.

Clocks
------

``clk`` is 1.25 ns. ``cfg_clk`` is 2.5 ns, divided from ``clk`` outside the
block with aligned rising edges, and both are declared on their ports with the
same origin and timed together. Scan shift runs both at 10 ns. Paths from
``cfg_clk`` to ``clk`` have 1.25 ns, and so do paths from ``clk`` to
``cfg_clk``, because a ``clk`` edge falls half-way through each ``cfg_clk``
cycle.
