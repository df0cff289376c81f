Tile-list decoder interface
===========================

The tile-list decoder (``tld``) reads the tile lists that binning writes to
memory and turns them into a stream of primitive indices and changed draw
state for triangle setup. A tile command names the byte address of a tile's
first record. The block fetches the chain of 64-byte chunks that holds the
tile's records over its AXI4 read port, decodes the records one a cycle and
sends the results on two valid/ready links in program order. This page
specifies everything that is seen at the ports and registers. The Tile-list
decoder plan says how the block is built.

Stream format
-------------

Chunks
~~~~~~

A chunk is 64 bytes, aligned to 64 bytes. Bytes 0 to 55 are payload and bytes
56 to 63 are the tail. The tail is read as a little-endian 64-bit word:

==========  ==========================================================
tail bits   meaning
==========  ==========================================================
39:6        bits 39:6 of the next chunk's address
0           last: this chunk ends the chain
other       ignored
==========  ==========================================================

Records are byte-aligned and may cross from one chunk's payload into the next
chunk's payload. The tail is never part of a record. Multi-byte fields are
little-endian.

Records
~~~~~~~

The first byte of a record is its header. Bits 7:6 give the kind, and the
record's length follows from the header alone. The longest record is 18
bytes.

=====  ===========  =====================================  ===================
kind   name         header bits 5:0                        length (bytes)
=====  ===========  =====================================  ===================
0      delta        5:4 width code, 1:0 count minus one    1 + count x width
1      bitmask      5:4 width code                         1 + width + 4
2      state        4:2 address bits 10:8, 1:0 count - 1   2 + 4 x count
3      branch       5:4 operation                          6 for a call, else 1
=====  ===========  =====================================  ===================

Width codes 0, 1 and 2 mean 1, 2 and 4 bytes. Width code 3 is reserved.
Header bits that the table does not name (3:2 of a delta record, 3:0 of a
bitmask or branch record, 5 of a state record) are ignored.

**Delta.** The record holds ``count`` deltas of ``width`` bytes. Each delta is
zigzag-coded: a field value ``z`` stands for ``(z >> 1) ^ -(z & 1)``, sign
extended to 32 bits. The indices are formed in order, each as the previous
index plus its delta, modulo 2^32, and each becomes the previous index for
the next one. For example, with the previous index at 100, the record
``0x02 0x02 0x01 0x04`` (1-byte deltas, count 3) gives 101, 100 and 102.

**Bitmask.** After the header come a zigzag delta of ``width`` bytes and a
32-bit mask. The base is the previous index plus the delta. The record emits
``base + i`` for every set bit ``i`` of the mask, in ascending order of ``i``.
The previous index becomes the base, whatever the mask holds, so an empty
mask emits nothing but still moves the previous index. For example, with the
previous index at 100, delta 0 and mask 0x80000001 emit 100 and 131, and a
following delta of +1 gives 101.

**State.** Byte 1 holds address bits 7:0, and ``count`` 32-bit values follow.
They are writes to the state registers ``address``, ``address + 1`` and so on,
modulo 2048.

**Branch.** The operations are:

==========  ==================================================================
operation   effect
==========  ==================================================================
0 call      bytes 1 to 5 hold a 40-bit byte address. Decoding goes on at that
            address, in a shared segment, until a return
1 return    decoding goes on at the record after the call
2 end       the tile ends
3 pad       nothing
==========  ==================================================================

The previous index is 0 at the start of every tile, and it carries across
records, calls and returns. Calls do not nest.

Placement rules
~~~~~~~~~~~~~~~

The binner must keep to these rules. The block ends the tile with an error
when one is broken (see Errors).

- A tile's first record and a call's target lie in payload bytes, so the
  address bits 5:0 are below 56.
- The record at a call target ends within its own chunk's payload. The next
  chunk of a segment can be requested only when this chunk's tail has
  arrived, so a record that crossed into it would wait a whole memory round
  trip. Pad records fill the gap.
- A tile's chain holds an end record, and a segment's chain holds a return,
  before the chunk marked last runs out.

Tiles
-----

A tile command (``tile_cmd_addr``, ``tile_cmd_tile``) is accepted when the
next context in round-robin order is free. The first tile after ``rst_n``
goes to context 0. The block holds up to ``CONTEXTS`` tiles (8) at once.
Tiles leave in the order of their commands, and each tile's outputs carry no
gap from other tiles. Each tile ends with exactly one index
beat with ``idx_last`` set, which carries no indices (``idx_count`` is 0).
That beat also has ``idx_error`` set when the tile ended with an error.

Errors
~~~~~~

An error ends the tile at the record where it is found. Everything decoded
before that record has been sent. The tile's last beat carries
``idx_error``, the cause is set in the ``ERROR`` register, and the tile is
counted in ``ERROR_TILES``. The block then goes on with the next tile.

=====  =============  =========================================================
bit    name           cause
=====  =============  =========================================================
0      RECORD         width code 3 in a delta or bitmask record
1      NESTED_CALL    a call inside a segment
2      RETURN         a return outside a segment
3      TARGET         the record at a call target runs past its chunk's payload
4      CHAIN_END      the chunk marked last runs out before an end record (or
                      a return, in a segment), also in the middle of a record
5      READ_ERROR     a record needs a byte that came with an error response
6      PARITY         a state register's parity was wrong (see State shadow)
7      UNMATCHED      a read beat matched no outstanding read
8      OFFSET         a tile's start or a call's target lies in tail bytes
=====  =============  =========================================================

Errors 6 and 7 do not end a tile. A read error ends the tile only when the
decoder needs a byte of the failed beat, so an error on a chunk that the tile
never reaches is harmless. A beat with an error response starts no request
for the next chunk.

Fabric read port
----------------

The port is an AXI4 read master on ``clk``. Every request is a 64-byte WRAP
burst (``m_axi_arlen`` 3, ``m_axi_arsize`` 4, ``m_axi_arburst`` 2) that starts
at the 16-byte beat we need first: the tail beat (beat 3) when a chain is
followed, and the beat holding the first record for a tile start or a call.
``m_axi_arid`` is ``{ring, context}``: bit 3 is 1 for a segment's chain and 0
for the tile's own chain. Reads of one ID must return in order, as AXI4
requires. Beats of different IDs interleave freely. At most 16 reads are
outstanding.

A beat is matched to the oldest outstanding read of its ID. The block reads
no burst length from ``m_axi_rlast``, and counts four beats a read. A beat
that matches no outstanding read is accepted, dropped, counted in
``UNMATCHED_BEATS`` and flagged in ``ERROR``. ``m_axi_rready`` drops only
while a chunk buffer's write buffer is full (see the plan), and never for
longer than the buffer needs to drain.

When a chain must stop (a call starts a new segment, a return ends one, or
the tile ends), reads of that chain may still be outstanding. Their beats
are accepted and discarded, and they start no further request. A call's
request can leave at once, since the old beats of the same ID return first.
When a tile's start or a call's target lies in tail bytes, whether that
chunk is read before the tile ends with ``OFFSET`` is free.

Tile commands and output links
------------------------------

All handshakes follow the AXI rule: a transfer takes place at a rising edge
of ``clk`` where both valid and ready are high, and a valid, once raised,
stays high with stable data until the transfer.

=================  =====  ======================================================
port               dir    meaning
=================  =====  ======================================================
tile_cmd_valid     in     a tile command is offered
tile_cmd_ready     out    the command is taken
tile_cmd_addr      in     40-bit byte address of the tile's first record
tile_cmd_tile      in     tile number, returned on ``idx_tile``
idx_valid          out    an index beat is offered
idx_ready          in     the beat is taken
idx_data           out    four 32-bit lanes, lane i in bits 32i+31:32i
idx_count          out    number of valid lanes, from lane 0 (0 to 4)
idx_tile           out    tile number of the beat
idx_last           out    last beat of the tile
idx_error          out    the tile ended with an error (only with idx_last)
state_valid        out    a state beat is offered
state_ready        in     the beat is taken
state_addr         out    address of the record's first register
state_mask         out    bit i set: register ``state_addr + i`` changed
state_data         out    four 32-bit words, word i in bits 32i+31:32i
=================  =====  ======================================================

A delta record gives one index beat with ``count`` lanes. A bitmask record
gives one beat for every four set bits, in order, each with four lanes but the
last. Lanes at or beyond ``idx_count`` hold 0.

A state record gives one state beat if at least one of its registers changed,
and none otherwise. Word i holds the record's value i for i below the count,
and 0 beyond it. Words of unchanged registers still hold the written value.

Program order
~~~~~~~~~~~~~

The two links carry one stream in program order. A beat is offered only when
every older beat on the other link has been taken, or, for a state record,
found unchanged. So no two transfers take place at the same edge, and the
order of transfers across both links is the order of the records. While both
links are ready, this costs no cycles.

State shadow
------------

The block keeps a copy of the 2,048 state registers, each with a valid bit.
A write counts as changed when the register is not valid, its value differs,
or its stored parity is wrong. A changed write stores the value and sets the
valid bit. A parity error is counted in ``PARITY_ERRORS`` and flagged in
``ERROR``, and the write goes downstream as changed.

After ``rst_n`` and after a ``CLEAR_SHADOW`` command, a sweep clears every
valid bit in 256 cycles. State records wait until the sweep has ended, so the
first write to each register after a clear is always sent. Records whose
compare started before a ``CLEAR_SHADOW`` command reaches the ``clk`` domain
compare against the old contents, and later ones against the cleared
contents. Which records fall on each side depends on timing, so software
should issue the command between tiles. A ``CLEAR_SHADOW`` during a sweep
does not restart it, except in the sweep's last cycle, where it starts a new
sweep of 256 cycles.

Back-to-back records that write one register are compared in order: the
second compares against the value that the first wrote. The order is never
free here.

Throughput and latency
----------------------

From resident chunks, the decoder takes one record a cycle while the buffer
lines keep up. One 128-bit line a cycle carries 14 payload bytes a cycle on
average, so a stream whose records average more than 14 bytes decodes at the
line rate instead (for example, 18-byte state records at 14/18 = 0.78 records
a cycle). A bitmask record takes one cycle for every four set bits, and at
least one. The shadow's eight banks each do one read or one write a cycle,
and a changed register needs both. In a run of successive state records that
change registers of one bank (addresses equal modulo 8), the first two go at
full rate, and each record from the third on costs one extra cycle.

The sustained workload (the testbench's ``workload`` case) gives 3.41
indices a cycle, against the 3.2 required. It has 36 tiles, the first four
of 8, 16, 24 and 32 records and the others of 40. The records are drawn at
random in the proportions 80 delta records of four deltas (all 1-byte at
odds of two in three, else all 2-byte), 10 bitmask records with 14 to 28
set bits and a 1-, 2- or 4-byte base, 6 state records of one to four
registers from an address below 512, 3 delta records of one to three 1-,
2- or 4-byte deltas and 2 pads. Two tiles call one of two shared segments
of 30 such records. The memory offers a read's first beat 18 to 22 cycles
after it takes the request, and every ready is high. The rate is the
indices over the cycles from the first index beat that carries indices to
the last, both included. The 3.41 is that of the draw that the case holds:
1,420 records (1,104 four-delta, 168 bitmask, 76 state, 47 short delta and
25 pads, the segments' 60 among them), the 23rd and 24th tiles each calling
the second segment after their second record, and 8,088 indices in 2,375
cycles. That is 5.7 indices a record, where the proportions give about 5.3.
Other draws of the case's generator give 3.17 to 3.38 indices a cycle (run
038: 64 draws, median 3.28, two below 3.2).

A chain fetches one chunk a memory round trip, so at a 100-cycle latency
eight contexts bring about 8 x 56 / 103 = 4.4 payload bytes a cycle, which
is the fetch-bound rate. A call always costs a round trip.

With no other traffic, and with ``m_axi_arready``, ``idx_ready`` and
``state_ready`` high:

=========================  =========================================  =====
figure                     measured at the ports                      limit
=========================  =========================================  =====
branch request cycles      from the edge that accepts the R beat       5
                           completing a call record, with no record
                           ahead of the call left to decode, to the
                           edge that accepts the target's AR request
target record cycles       from the edge that accepts the R beat       6
                           holding the target's first record to the
                           edge that accepts that record's first
                           output beat
=========================  =========================================  =====

Configuration port
------------------

The AXI4-Lite slave runs on ``cfg_clk``, which is ``clk`` divided by two
outside the block with rising edges aligned. It takes one write and one read
at a time. Write address and data may come in either order or together, and
the response follows them. A read and a write may be in progress together;
they touch no common state except ``ERROR``, which a read whose address is
taken at the edge that completes a clearing write returns as it was before
the clear (see the rules below). Every response is OKAY. Reads of
unused addresses give 0, and writes to them do nothing. Address bits 1:0 are
ignored. ``s_axil_wstrb`` is ignored too: every write writes the whole
register.

=======  ================  ====  ==============================================
offset   register          type  fields
=======  ================  ====  ==============================================
0x000    ID                RO    0x544C4403 (revisions 1.3 and 1.4),
                                 0x544C4402 (1.1 and 1.2), 0x544C4401 (1.0)
0x004    CONTROL           WO    bit 0 CLEAR_SHADOW, bit 1 CLEAR_COUNTERS,
                                 reads 0
0x008    STATUS            RO    bit 0 sweep running, bit 1 busy (some
                                 context in use), bits 15:8 context in use
0x00C    ERROR             W1C   sticky error bits 8:0 (see Errors)
0x010    IRQ_ENABLE        RW    bits 8:0, reset 0x0C0 (revisions 1.3 and
                                 1.4), reset 0 (1.0 to 1.2)
0x014    TILES             RO    tiles ended, errors included
0x018    ERROR_TILES       RO    tiles ended with an error
0x01C    INDICES           RO    indices taken on the index link
0x020    STATE_BEATS       RO    beats taken on the state link
0x024    PARITY_ERRORS     RO    parity errors found
0x028    UNMATCHED_BEATS   RO    beats that matched no read
0x02C    OUTPUT_STALLS     RO    ``clk`` cycles in which a beat is offered and
                                 not taken on either output link (revision
                                 1.1; reads 0 in 1.0)
=======  ================  ====  ==============================================

Writing 1 to a ``CONTROL`` bit issues that command once. ``CLEAR_COUNTERS``
sets every counter to 0. The counters are 32 bits wide and wrap. They count
in the ``clk`` domain, so several events in one ``cfg_clk`` cycle all count.

The exact cycles that a count holds follow from three rules, because every
``cfg_clk`` edge is also a ``clk`` edge. An event is counted at the ``clk``
edge that ends its cycle, except that an index beat is counted in
``INDICES`` at the ``clk`` edge after the one that takes it, and an
unmatched beat in ``UNMATCHED_BEATS`` at the edge after its handshake. A
tile's end is counted in ``TILES`` and ``ERROR_TILES``, and its ``ERROR``
bit is set, at the ``clk`` edge after the decoder takes its end record or
stops at its error, which is at least two edges before the tile's last beat
is taken. A read returns the count as it stood just before
the ``cfg_clk`` edge that takes the read address (``s_axil_arvalid`` and
``s_axil_arready`` high), so it holds the events counted at every earlier
``clk`` edge and not the one counted at that edge. A ``CLEAR_COUNTERS`` write
that completes at a ``cfg_clk`` edge E acts at the next ``clk`` edge, E plus
one ``clk`` period: the counter then holds only the events counted at that
edge, and the events counted at E and before are gone. A read whose
address is taken at the ``cfg_clk`` edge after E returns that count. A write
of ``ERROR`` that completes at E acts at that same edge, E plus one ``clk``
period: it clears its bits there, and a bit that an error sets at that edge
stays set.

``OUTPUT_STALLS`` counts one event at every ``clk`` edge at which
``idx_valid`` is high and ``idx_ready`` low, or ``state_valid`` is high and
``state_ready`` low. A cycle in which both links are held counts once. For
example, with the index link held for 40 cycles while the state link flows,
the count rises by 40. The count starts at 0 when the ``clk`` domain leaves
its reset, and since both valid signals are low while that domain is held
(see Resets), no stall is lost or counted across a reset.

``cfg_irq`` is high while any bit is set in both ``ERROR`` and
``IRQ_ENABLE``. It is a register output on ``cfg_clk``: it follows the two
registers one ``cfg_clk`` edge later.

From revision 1.3 on, two interrupts are enabled from reset. A parity error in a state
register (``ERROR`` bit 6, ``PARITY``) and a read beat that matched no read
(bit 7, ``UNMATCHED``) end no tile, so no ``idx_error`` beat reports them,
and with every interrupt disabled they went unseen until software enabled
them. ``IRQ_ENABLE`` therefore reads 0x0C0 after ``cfg_rst_n``. Writes, reads
and ``rst_n`` act on it as in earlier revisions, and a write sets all nine
bits.

Resets
------

Both resets are active low and synchronous to their clocks. Hold each one low
for at least two cycles of its clock. ``rst_n`` must be reset together with
the fabric, because a read that returns after our reset would match a new
request of the same ID.

**rst_n alone** resets the whole ``clk`` domain: contexts, reads in flight,
buffers, decoder, shadow (the sweep runs again), counters and ``ERROR``. The
``cfg_clk`` registers (``IRQ_ENABLE``) keep their values. From the first edge
that samples ``rst_n`` low, ``tile_cmd_ready``, ``m_axi_rready``,
``m_axi_arvalid``, ``idx_valid`` and ``state_valid`` are low, and they stay low
while the domain is in reset. The configuration port lowers its ready
signals at the first ``cfg_clk`` edge that sees the reset, and the ``clk``
domain enters its reset only after that edge, so a command taken just before
can't be lost. ``tile_cmd_ready``, ``m_axi_rready`` and the configuration
port's ready signals rise together. A tile command or R beat is first taken
at the fourth ``clk`` edge after the first edge that samples ``rst_n`` high,
or the fifth when that edge is also a ``cfg_clk`` edge, and a configuration
transfer at the first ``cfg_clk`` edge from then on. An ``rst_n`` pulse of a
single ``clk`` cycle is stretched, so ``cfg_clk`` always sees it.

**cfg_rst_n alone** resets the configuration port and ``IRQ_ENABLE`` (to
0x0C0 from revision 1.3 on, to 0 before), and lowers ``cfg_irq``. Decoding,
the counters and ``ERROR`` go on untouched. The port's ready signals are low
while ``cfg_rst_n`` is low and in the first ``cfg_clk`` cycle after it
rises, so no transfer is taken at an edge that samples ``cfg_rst_n`` low.
From the first such edge, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low,
and a response that the port owed is dropped. A write half taken when the
reset arrives is dropped, and no command is issued by the reset itself. A
transfer offered during the reset waits and is taken at the second
``cfg_clk`` edge that samples ``cfg_rst_n`` high.

Because ``ERROR`` keeps its bits through a ``cfg_rst_n`` alone, revisions 1.3
and 1.4 raise ``cfg_irq`` again at the first ``cfg_clk`` edge that samples
``cfg_rst_n`` high when ``ERROR`` bit 6 or 7 is set, since both bits are
then enabled. With bits 6 and 7 of ``ERROR`` clear, ``cfg_irq`` stays low
until an error sets one of them or a write enables another. Revisions 1.0 to
1.2 keep ``cfg_irq`` low after ``cfg_rst_n`` until a write to ``IRQ_ENABLE``.

**Both resets together**, as at power-up, clear ``ERROR`` and leave
``IRQ_ENABLE`` at its reset value, so ``cfg_irq`` is low when the resets end.
From revision 1.3 on, it rises one ``cfg_clk`` edge after the first parity error
or unmatched beat sets ``ERROR`` bit 6 or 7, with no write to
``IRQ_ENABLE`` needed.

A transfer is offered to the block by holding valid high. When the block is
in reset, the transfer simply waits and is taken once ready rises again.

Scan
----

Scan ports are in the RTL and are joined to the chains after synthesis.
``scan_en`` high shifts every chain by one bit a cycle of its clock. There are
16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain holds flops of
one clock only. Clock gates pass the clock while ``scan_en`` is high. In the
RTL ``scan_out`` is 0.

Clock gating
------------

Revision 1.2 clocks the memories and the line state only in the cycles that
can change them. Every gate is a ``tld_clock_gate`` (the kit's integrated
clock gate) with ``scan_en`` on its test enable, so every gate is open while
``scan_en`` is high. No register or memory is added or removed, and nothing
changes at the ports: revision 1.2 gives the same values at every port in
every cycle as revision 1.1.

======================  =====  ==========================  =====================================================
gate                    count  clocks                      enable
======================  =====  ==========================  =====================================================
``u_macro_gate``        8      a context's two buffer      the pair's ``ce_in`` (a read from the aligner, or a
                               macros                      write of the beat or of the write buffer)
``u_bank_gate``         8      one shadow bank             the bank's ``ce_in`` (the sweep, a record's read, a
                                                           buffered write-back or a changed word)
``u_line_gate``         8      a context's ``line_valid``  reset, a beat for the context in the R register or
                               and ``line_error`` (512     held back by a busy port, a full write buffer, or
                               flops)                      any slot or ring clear of the context
``u_buffer_gate``       8      a context's write buffer    a load of the write buffer (as in revision 1.0)
``u_beat_gate``         1      the prefetcher's beat data  as in revision 1.0
``u_out_gate``          1      the decoder's output lanes  as in revision 1.0
======================  =====  ==========================  =====================================================

The line-state enable is wider than the updates it covers, since a beat or a
full buffer does not always write a line in that cycle. It is never
narrower: every set, every clear and reset opens the gate. Its terms all come
from registers.

A macro whose gate is closed sees no clock edge, so its read data holds the
last word it read. In revision 1.1 the macro was clocked with ``ce_in`` low
and its model gave an unknown read. No register loads a macro's read data
except in the cycle after that macro's ``ce_in`` was high. The aligner takes
a buffer pair's line only in the cycle after it read the pair, and a shadow
bank's word is compared only in the cycle after the record read it. So the
held word is never used.

Revisions
---------

The ``ID`` register tells revisions apart where software must act
differently. Revision 1.2 keeps 1.1's ``ID``, because software sees no
difference, and revision 1.4 keeps 1.3's, because software written for 1.3
runs unchanged on it. Ports, pins, latencies in cycles and throughput are
the same in all five.

========  ==========  ========================================================
revision  ``ID``      change
========  ==========  ========================================================
1.0       0x544C4401  first release
1.1       0x544C4402  ``OUTPUT_STALLS`` at 0x02C, built as a change to the
                      1.0 layout
1.2       0x544C4402  clock gates for the buffer macros, the shadow banks
                      and the line state (see Clock gating)
1.3       0x544C4403  ``IRQ_ENABLE`` resets to 0x0C0 (``PARITY`` and
                      ``UNMATCHED`` enabled), built as a metal-only change to
                      the 1.2 layout with spare cells
1.4       0x544C4403  three faults mended: a line taken from the R register
                      just after a dropped buffer read was merged with that
                      read's data, a tile whose last chunk ends with a call
                      hung after the return, and the configuration port took
                      transfers at the first edge of ``cfg_rst_n``. Laid
                      out afresh with the 1.2 spare-cell layout's outline,
                      pins and settings
========  ==========  ========================================================
