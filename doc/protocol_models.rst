Protocol models
===============

Two parts of the block carry protocols that directed tests reach only by
luck: the prefetcher's AXI read protocol, where stopped chains leave reads in
flight on a reused ID, and the shadow's read-compare-write pipeline, where
back-to-back records meet on single-port banks. We model both in Murphi at the
smallest sizes where requests collide, and check every reachable state with
rumur. ``make model`` generates each verifier, compiles it, runs it and checks
the outcome. Each model also has a broken variant, which must fail with a
known counterexample.

Read protocol model
-------------------

The model holds one context with its main and segment chains, the read table,
the AR output register, the fabric, the R register, the chunk buffer's write
buffer and line-valid bits, and a decoder that walks the chains. Every rule
firing is one event, so rumur tries every order of events, including orders
that a cycle-accurate design would make in one cycle.

=========================  ==================  =======================
item                       design              model
=========================  ==================  =======================
contexts                   8                   1
read table entries         16                  3
main ring slots            48                  3
segment ring slots         16                  2
beats a read               4                   4
main chain                 any                 4 chunks, last marked
segments                   any                 A (3 chunks), B (2)
error responses            any                 1 in a whole run
=========================  ==================  =======================

The events are the tile start, loading the AR register, the fabric taking the
request, the fabric returning a beat of the oldest read of either ID (so
IDs interleave and each ID keeps its order), processing the beat in the R
register, draining the write buffer, and the decoder's advance, call, return
and tile end. A tile start and a call choose their first beat freely. The
decoder acts on a chunk only when all four of its lines are valid. It can end
the tile at any chunk, call from any main chunk, and return from any segment
chunk, and it cannot advance past a chunk with a poisoned line or past the
last chunk of a chain. A call may also be the last record of its chunk, in
which case the aligner releases that main slot at the call and the return
point lies in the next chunk. After the context is free, a new tile can start
on it, so the model covers context reuse with stale reads still returning.

Anything that a correct design never sees is an error in the model: a beat
that matches no entry, a write into a slot that is not reserved or into a
valid line, a second request queued on one chain, a release that is not the
ring's oldest slot, and a call, return or end for a context without a tile.

The checked properties are:

===========================  =================================================
property                     statement
===========================  =================================================
stale beats                  A beat of a stopped chain is never written and
                             never queues a request, and a beat of a live
                             chain is never dropped.
data                         Every slot the decoder reads holds, in line
                             ``4 x slot + b``, beat ``b`` of the chunk at the
                             decoder's position in the current chain.
order                        Each ring's reserved slots hold consecutive
                             chunks of its chain, starting at the decoder's
                             position, and no chain queues a request after it
                             was stopped.
context free                 A context is freed only after its tile ended,
                             with no read in flight, in the AR register, in
                             the R register or in the write buffer.
progress                     No state is stuck, and from every state the tile
                             can end and the context come free.
===========================  =================================================

Cover properties confirm that the collisions happen: the table is full with a
stale entry, a stale request is offered on AR, a beat of a stopped chain sits
in the R register, the write buffer holds a beat, a chain waits for a slot,
the main ring fills during a segment, both rings wrap, the decoder reaches a
poisoned chunk, and a tile ends with reads in flight.

The model leaves out the other contexts and the round-robin between them
(any issue order is allowed instead), record decoding inside a chunk, the R
register's bypass into the aligner, and the exact cycle of ``m_axi_rready``.
The R register holds one beat, and a live beat waits while the write buffer is
full. Whether a beat meets an aligner read is a free choice. The table is kept
in allocation order, which gives the age order that the match needs.

With ``GENERATION_BIT`` set, each ring keeps one generation bit, which a call
or stop toggles, and a beat is live when its entry's generation equals its
ring's. This is the scheme that the Tile-list decoder plan (section
Prefetcher) replaced with a stale bit an entry, and the variant must fail.

Shadow pipeline model
---------------------

The model steps the shadow once a ``clk`` edge. In the cycle after a record is
taken, its compare uses the words read at the taking edge, and its changed
registers are written at the next edge. Each edge also chooses the next record
offered (or none) and whether ``CLEAR_SHADOW`` arrives.

=========================  ==================  =======================
item                       design              model
=========================  ==================  =======================
banks                      8                   2
registers                  2,048               3 (0 and 2 share bank 0)
writes a record            1 to 4              1 or 2
value bits                 32                  1
sweep rows                 256                 2
=========================  ==================  =======================

A record writes consecutive registers, so its writes fall in different banks,
as in the design. The banks start with any contents and the reset sweep runs
first, so the model also checks that the sweep makes the first write to each
register count as changed.

At each edge the value that a read captures for register ``r`` is, in
priority order, the changed write to ``r`` of the record in compare (the
bypass), the bank's write-back buffer if it holds ``r`` (forwarding), and the
bank's contents. Each bank port serves, in priority order, the sweep, a read
of the taken record, the buffered write, and the compare stage's changed
write. A compare write that finds the port taken goes into the buffer, and a
compare write that finds the buffer full with the port taken is an overrun
error.

The checked properties are:

===========================  =================================================
property                     statement
===========================  =================================================
data                         Every compare uses the architecturally latest
                             word of its register, from a reference that
                             applies records and clears in order.
order                        Every changed or unchanged decision equals the
                             reference's.
no write lost                Outside the sweep, the buffer or the bank holds
                             the reference word of every register that the
                             record in compare does not write.
no overrun                   No write finds both the port and the buffer
                             taken.
progress                     ``state_record_ready`` is low outside the sweep
                             and the command cycle for at most one cycle in a
                             row (two under the plan's stall rule), and every
                             offered record can be taken.
===========================  =================================================

The model leaves out parity errors, the decoder's order queue,
``state_turn`` and ``state_resolved``, the output link (the output queue has
room for every record in flight) and ``port_hold``.

``STALL_RULE`` selects when ``state_record_ready`` drops for a full buffer.
Rule 0 never drops it and must fail. Rule 1 drops it whenever the offered
record reads a bank whose buffer is full, as the plan words it (section
Shadow). Rule 2 drops it
only when, in addition, the record in compare touches that bank, because only
then can a write need the port and the full buffer at the same edge. Rules 1
and 2 both pass. In a run of records that change registers in one bank, rule
1 holds the third record for two cycles and rule 2 for one.

Rules settled by the models
---------------------------

The plan leaves most of these open, and the models show the rest to be
necessary. The models check the design with them, and the specification
should state them.

#. A read-table entry is allocated when a request is loaded into the AR
   register, not at the handshake. A call or stop marks it stale like any
   other entry of its ring, and the request still issues, since AXI does not
   allow ``m_axi_arvalid`` to fall before ``m_axi_arready``. A context is then
   free exactly when its tile has ended and no entry of it is valid.
#. A call, return or tile end drops the chain's request that is queued but
   not yet in the AR register, and empties the ring.
#. When a stop and a beat of the same ring meet in one cycle, the stop wins.
   The ring clear also clears the line-valid bit that the beat sets in that
   cycle, and the stop also drops a request that the beat's tail queues in
   that cycle. The model checks both orders of the two events, and both are
   safe only under this rule.
#. A ring clear drops a buffered write of that ring, and a slot's line-valid
   bits are cleared when the slot is reserved. The model fails without
   either.
#. A beat is matched to the oldest issued entry of its ID by allocation age.
   An entry waiting in the AR register never matches.
#. A tail beat with an error response queues no request and its chain stops.
   The decoder cannot pass the poisoned tail beat, which holds payload bytes
   48 to 55, so it ends the tile there and never waits for a next chunk.
#. The aligner releases only the oldest reserved slot of a ring. When a call
   is the last record of its chunk, that main slot is released at the call.
#. A shadow read captures, at the edge that takes the record, the compare
   stage's changed write to the same register first, then the bank's buffered
   write to it, then the bank. The compare stage compares against that
   captured word.
#. When a bank's buffered write drains, a changed write from the compare
   stage to the same bank goes into the buffer, so an older buffered write
   never lands after a newer one.
#. ``state_record_ready`` is low in a cycle where a bank's buffer is full, the
   offered record reads that bank and the record in compare touches that
   bank. The buffer drains at that edge. This holds a record for at most one
   cycle.
#. ``state_record_ready`` is low in the cycle of the ``CLEAR_SHADOW`` command
   and during the sweep. The command drops every buffered write and the
   compare stage's write, whose decision stands, made against the old
   contents. Both are needed: a record taken at the command edge would write
   into the sweep, and a buffered write kept over the sweep would land after
   it.

A bank does one read and one write for a record that changes a register in
it, so a run of such records in one bank is limited to one record every two
cycles. Under the stall rule above, a run of three costs one extra cycle, and
every further record costs one more.

Results
-------

``make model`` builds in ``build/model/``, runs each verifier under a
300-second bound, and fails on a time-out, a crash, a missing rumur, an error
in a model that must pass, or a broken variant that fails for another reason.
Passing models run on four threads. Broken variants run on one, so the search
is breadth first and the trace is the shortest.

===============================  ==========  ==========  =======  ============
run                              states      rules       time     result
===============================  ==========  ==========  =======  ============
read protocol                    2,060,289   6,555,780   76 s     pass
read protocol, generation bit    93,332      206,759     1 s      fails after
                                                                  28 rules
shadow pipeline, rule 2          48,331      1,442,400   10 s     pass
shadow pipeline, rule 1          48,671      1,452,600   10 s     pass
shadow pipeline, rule 0          3,722       9,750       0 s      fails after
                                                                  5 edges
===============================  ==========  ==========  =======  ============

The read protocol's state search takes about 17 s, and the rest of its time
goes to the progress check. The models were run with rumur 2025.02.02.

Generation bit
~~~~~~~~~~~~~~

The failure is ``stale beat taken as live``:

#. A tile starts and M0 arrives in slot 0.
#. The decoder calls segment A. A0 arrives in slot 48, its tail queues A1
   into slot 49, and A1 issues with the segment generation at 1.
#. A1's first beat, its tail, is accepted into the R register.
#. The decoder returns, which sets the generation to 0, and calls A again,
   which sets it back to 1 and queues A0 into slot 48.
#. A1's beat matches its entry, whose generation equals the ring's, and is
   taken as live. It would be written into slot 49 and queue A2 as the new
   segment's second chunk.

A call to segment B in step 4 fails the same way, with A1's data in B's slot.

Shadow without the stall
~~~~~~~~~~~~~~~~~~~~~~~~

The failure is ``write-back buffer overrun``:

#. The reset sweep clears both rows in two cycles.
#. Records writing register 0 with 0, 1 and 0 are offered back to back, and
   each one changes it.
#. The first is read at edge 3. The second is read at edge 4, so the first's
   write goes into bank 0's buffer.
#. The third is read at edge 5. The second's write finds bank 0 taken by the
   read and its buffer full.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of these changes to the passing models was run once, and each failed:

====================================================  =========================
change                                                first error
====================================================  =========================
stop leaves the entry in the AR register live         stale beat taken as live
ring clear keeps the buffered write                   write into a slot that is
                                                      not reserved
reservation keeps the line-valid bits                 ``data``
context freed with a request in the AR register       context freed with a read
                                                      in flight
stale tail beat still queues a request                no request after a chain
                                                      stopped
no bypass from the compare stage                      ``data``
no forwarding from the buffer                         ``data``
compare write to the bank before the buffered write   ``no write lost``
command keeps the buffered writes                     ``no write lost``
record taken in the command cycle                     write during the sweep
plan's stall rule with a one-cycle bound              record held off too long
====================================================  =========================

Directed tests
--------------

The testbench must have these tests, which drive the counterexamples and the
collisions behind the rules. Each test checks the outputs against the
reference model and checks that ``UNMATCHED_BEATS`` stays 0.

=======================  ======================================================
test                     stimulus
=======================  ======================================================
segment reuse            A segment whose chain runs past its first chunk, with a
                         return in that chunk and a second call (to the same
                         segment, and in a second run to another) right
                         after. The memory holds the segment ID's beats until
                         the second call has issued, and once more with A1's
                         tail beat accepted in the cycle of the return. No
                         request for A2 may appear.
stop on a held AR        A return and, in another run, a tile end while
                         ``m_axi_arready`` is low with a request of that chain
                         offered. The context must not take a new tile until
                         that read has returned.
stop on a buffered beat  A segment beat held in the write buffer by an aligner
                         read in the cycle of a return or call.
error on a tail          An error response on a chain's tail beat, and on a
                         chunk that the tile never reaches.
one-bank state run       Back-to-back state records that change register r
                         with 0, 1, 0 after a clear, then registers r and
                         r + 8, then runs of four and six. The state link must
                         match the reference, and ``state_record_ready`` must
                         be low for exactly one cycle for each record after
                         the second.
clear in flight          ``CLEAR_SHADOW`` while both kinds of pending write are
                         held (full buffers and a record in compare), and in
                         the cycle a record is offered. The first write to
                         each register after the sweep must be sent.
=======================  ======================================================
