-- AXI read protocol of the prefetcher for one context, at the smallest sizes where requests collide

const
  MAIN_SLOTS: 3;
  SEGMENT_SLOTS: 2;
  TABLE_ENTRIES: 3;
  BEATS: 4;
  MAIN_CHUNKS: 4;
  SEGMENT_A_CHUNKS: 3;
  SEGMENT_B_CHUNKS: 2;
  ERROR_RESPONSES: 1;

  -- true: one generation bit a ring instead of a stale bit an entry (known to fail)
  GENERATION_BIT: false;

  SLOTS: MAIN_SLOTS + SEGMENT_SLOTS;
  SEGMENT_A: MAIN_CHUNKS;
  SEGMENT_B: MAIN_CHUNKS + SEGMENT_A_CHUNKS;
  CHUNKS: SEGMENT_B + SEGMENT_B_CHUNKS;
  POSITIONS: MAIN_CHUNKS;

type
  ring_t: enum { MAIN, SEGMENT };
  target_t: enum { TARGET_A, TARGET_B };
  context_t: enum { FREE, FETCHING, ENDED };
  chunk_t: 0 .. CHUNKS - 1;
  beat_t: 0 .. BEATS - 1;
  beats_t: 0 .. BEATS;
  slot_t: 0 .. SLOTS - 1;
  ring_index_t: 0 .. MAIN_SLOTS - 1;
  ring_count_t: 0 .. MAIN_SLOTS;
  position_t: 0 .. POSITIONS - 1;
  entry_index_t: 0 .. TABLE_ENTRIES - 1;
  entry_count_t: 0 .. TABLE_ENTRIES;

  chain_t: record
    head: ring_index_t;
    count: ring_count_t;
    pending: boolean;
    reserved: boolean;
    next: chunk_t;
    first: beat_t;
    generation: boolean;
  end;

  entry_t: record
    issued: boolean;
    stale: boolean;
    generation: boolean;
    ring: ring_t;
    slot: slot_t;
    first: beat_t;
    seen: beats_t;
  end;

  request_t: record
    valid: boolean;
    ring: ring_t;
    chunk: chunk_t;
    first: beat_t;
    dead: boolean;
  end;

  read_t: record
    ring: ring_t;
    chunk: chunk_t;
    first: beat_t;
    sent: beats_t;
    dead: boolean;
  end;

  beat_record_t: record
    valid: boolean;
    ring: ring_t;
    chunk: chunk_t;
    beat: beat_t;
    response_error: boolean;
    dead: boolean;
  end;

  buffered_t: record
    valid: boolean;
    ring: ring_t;
    slot: slot_t;
    line: beat_t;
    chunk: chunk_t;
    beat: beat_t;
    response_error: boolean;
  end;

  line_t: record
    valid: boolean;
    poisoned: boolean;
    chunk: chunk_t;
    beat: beat_t;
  end;

  decoder_t: record
    active: boolean;
    in_segment: boolean;
    main_position: position_t;
    segment_position: position_t;
    target: target_t;
  end;

var
  context: context_t;
  chain: array [ring_t] of chain_t;
  -- read table and fabric queue, both oldest first
  table: array [entry_index_t] of entry_t;
  table_count: entry_count_t;
  ar: request_t;
  fabric: array [entry_index_t] of read_t;
  fabric_count: entry_count_t;
  r_register: beat_record_t;
  write_buffer: buffered_t;
  line: array [slot_t] of array [beat_t] of line_t;
  decoder: decoder_t;
  errors_left: 0 .. ERROR_RESPONSES;

  -- ghost: chunk each reserved slot was reserved for (dead, in the
  -- request and beat records, marks a read of a stopped chain)
  slot_chunk: array [slot_t] of chunk_t;

-- memory

function last_chunk(c: chunk_t): boolean;
begin
  return c = SEGMENT_A - 1 | c = SEGMENT_B - 1 | c = CHUNKS - 1;
end;

function target_chunk(t: target_t): chunk_t;
begin
  if t = TARGET_A then return SEGMENT_A; else return SEGMENT_B; end;
end;

-- ring geometry

function ring_size(r: ring_t): ring_count_t;
begin
  if r = MAIN then return MAIN_SLOTS; else return SEGMENT_SLOTS; end;
end;

function ring_slot(r: ring_t; i: ring_index_t): slot_t;
begin
  if r = MAIN then return i; else return MAIN_SLOTS + i; end;
end;

function slot_ring(s: slot_t): ring_t;
begin
  if s < MAIN_SLOTS then return MAIN; else return SEGMENT; end;
end;

function slot_reserved(s: slot_t): boolean;
var r: ring_t;
begin
  r := slot_ring(s);
  for i: ring_index_t do
    if i < chain[r].count & ring_slot(r, (chain[r].head + i) % ring_size(r)) = s then
      return true;
    end;
  endfor;
  return false;
end;

-- decoder view

function decoder_ring(): ring_t;
begin
  if decoder.in_segment then return SEGMENT; else return MAIN; end;
end;

function decoder_slot(): slot_t;
begin
  if decoder.in_segment then
    return ring_slot(SEGMENT, decoder.segment_position % SEGMENT_SLOTS);
  else
    return ring_slot(MAIN, decoder.main_position % MAIN_SLOTS);
  end;
end;

function decoder_chunk(): chunk_t;
begin
  if decoder.in_segment then
    return target_chunk(decoder.target) + decoder.segment_position;
  else
    return decoder.main_position;
  end;
end;

function chunk_ready(s: slot_t): boolean;
begin
  return forall b: beat_t do line[s][b].valid endforall;
end;

function chunk_error(s: slot_t): boolean;
begin
  return exists b: beat_t do line[s][b].poisoned endexists;
end;

-- read table

function oldest_entry(r: ring_t): entry_count_t;
begin
  for i: entry_index_t do
    if i < table_count & table[i].ring = r & table[i].issued then return i; end;
  endfor;
  return TABLE_ENTRIES;
end;

function entry_live(i: entry_index_t): boolean;
begin
  if GENERATION_BIT then
    return table[i].generation = chain[table[i].ring].generation;
  else
    return !table[i].stale;
  end;
end;

function beat_live(): boolean;
var i: entry_count_t;
begin
  i := oldest_entry(r_register.ring);
  if i = TABLE_ENTRIES then return false; end;
  return entry_live(i);
end;

procedure remove_entry(i: entry_index_t);
begin
  for j: entry_index_t do
    if j >= i & j + 1 < table_count then table[j] := table[j + 1]; end;
  endfor;
  table_count := table_count - 1;
  undefine table[table_count];
end;

procedure remove_read(i: entry_index_t);
begin
  for j: entry_index_t do
    if j >= i & j + 1 < fabric_count then fabric[j] := fabric[j + 1]; end;
  endfor;
  fabric_count := fabric_count - 1;
  undefine fabric[fabric_count];
end;

-- buffer lines

procedure clear_line(s: slot_t; b: beat_t);
begin
  undefine line[s][b];
  line[s][b].valid := false;
  line[s][b].poisoned := false;
end;

procedure clear_slot(s: slot_t);
begin
  for b: beat_t do clear_line(s, b); endfor;
  undefine slot_chunk[s];
end;

procedure write_line(s: slot_t; b: beat_t; c: chunk_t; data_beat: beat_t; e: boolean);
begin
  assert slot_reserved(s) "write into a slot that is not reserved";
  assert !line[s][b].valid "second write into a valid line";
  assert c = slot_chunk[s] & data_beat = b "beat written into the wrong slot or line";
  line[s][b].valid := true;
  line[s][b].poisoned := e;
  line[s][b].chunk := c;
  line[s][b].beat := data_beat;
end;

-- chains

procedure try_reserve(r: ring_t);
var s: slot_t;
begin
  if chain[r].pending & !chain[r].reserved & chain[r].count < ring_size(r) then
    s := ring_slot(r, (chain[r].head + chain[r].count) % ring_size(r));
    clear_slot(s);
    slot_chunk[s] := chain[r].next;
    chain[r].count := chain[r].count + 1;
    chain[r].reserved := true;
  end;
end;

procedure queue_request(r: ring_t; c: chunk_t; b: beat_t);
begin
  assert !chain[r].pending "second request queued on one chain";
  chain[r].pending := true;
  chain[r].reserved := false;
  chain[r].next := c;
  chain[r].first := b;
  try_reserve(r);
end;

procedure stop_ring(r: ring_t);
begin
  for i: entry_index_t do
    if i < table_count & table[i].ring = r then table[i].stale := true; end;
  endfor;
  if GENERATION_BIT then chain[r].generation := !chain[r].generation; end;

  -- ghost: every read of the old chain is dead from here on
  for i: entry_index_t do
    if i < fabric_count & fabric[i].ring = r then fabric[i].dead := true; end;
  endfor;
  if ar.valid & ar.ring = r then ar.dead := true; end;
  if r_register.valid & r_register.ring = r then r_register.dead := true; end;

  chain[r].pending := false;
  chain[r].reserved := false;
  undefine chain[r].next;
  undefine chain[r].first;
  chain[r].head := 0;
  chain[r].count := 0;

  -- ring clear: valid bits and a buffered write of the ring
  for s: slot_t do
    if slot_ring(s) = r then clear_slot(s); end;
  endfor;
  if write_buffer.valid & write_buffer.ring = r then
    undefine write_buffer;
    write_buffer.valid := false;
  end;
end;

procedure release_slot(r: ring_t; s: slot_t);
begin
  assert chain[r].count > 0 "release of an empty ring";
  assert ring_slot(r, chain[r].head) = s "release out of order";
  undefine slot_chunk[s];
  chain[r].head := (chain[r].head + 1) % ring_size(r);
  chain[r].count := chain[r].count - 1;
  try_reserve(r);
end;

startstate
begin
  context := FREE;
  for r: ring_t do
    undefine chain[r];
    chain[r].head := 0;
    chain[r].count := 0;
    chain[r].pending := false;
    chain[r].reserved := false;
    chain[r].generation := false;
  endfor;
  undefine table;
  table_count := 0;
  undefine ar;
  ar.valid := false;
  undefine fabric;
  fabric_count := 0;
  undefine r_register;
  r_register.valid := false;
  undefine write_buffer;
  write_buffer.valid := false;
  for s: slot_t do clear_slot(s); endfor;
  undefine decoder;
  decoder.active := false;
  errors_left := ERROR_RESPONSES;
end;

-- tile command

ruleset b: beat_t do
rule "tile start"
  context = FREE
==>
begin
  context := FETCHING;
  queue_request(MAIN, 0, b);
  decoder.active := true;
  decoder.in_segment := false;
  decoder.main_position := 0;
end;
endruleset;

-- AR issue: the entry is allocated as the request is offered, so that a stop can mark it stale

ruleset r: ring_t do
rule "load AR"
  chain[r].pending & chain[r].reserved & !ar.valid & table_count < TABLE_ENTRIES
==>
begin
  table[table_count].issued := false;
  table[table_count].stale := false;
  table[table_count].generation := chain[r].generation;
  table[table_count].ring := r;
  table[table_count].slot := ring_slot(r, (chain[r].head + chain[r].count - 1) % ring_size(r));
  table[table_count].first := chain[r].first;
  table[table_count].seen := 0;
  table_count := table_count + 1;

  ar.valid := true;
  ar.ring := r;
  ar.chunk := chain[r].next;
  ar.first := chain[r].first;
  ar.dead := false;

  chain[r].pending := false;
  chain[r].reserved := false;
  undefine chain[r].next;
  undefine chain[r].first;
end;
endruleset;

rule "fabric takes AR"
  ar.valid
==>
begin
  assert fabric_count < TABLE_ENTRIES "more reads in flight than entries";
  fabric[fabric_count].ring := ar.ring;
  fabric[fabric_count].chunk := ar.chunk;
  fabric[fabric_count].first := ar.first;
  fabric[fabric_count].sent := 0;
  fabric[fabric_count].dead := ar.dead;
  fabric_count := fabric_count + 1;

  for i: entry_index_t do
    if i < table_count & !table[i].issued then table[i].issued := true; end;
  endfor;
  undefine ar;
  ar.valid := false;
end;

-- R channel: same-ID reads return in order, IDs interleave

ruleset r: ring_t; e: boolean do
rule "fabric returns beat"
  !r_register.valid & (e -> errors_left > 0) &
  exists i: entry_index_t do i < fabric_count & fabric[i].ring = r endexists
==>
var i: entry_index_t;
begin
  i := 0;
  while fabric[i].ring != r do i := i + 1; end;

  r_register.valid := true;
  r_register.ring := r;
  r_register.chunk := fabric[i].chunk;
  r_register.beat := (fabric[i].first + fabric[i].sent) % BEATS;
  r_register.response_error := e;
  r_register.dead := fabric[i].dead;
  if e then errors_left := errors_left - 1; end;

  fabric[i].sent := fabric[i].sent + 1;
  if fabric[i].sent = BEATS then remove_read(i); end;
end;
endruleset;

-- R register: match, write or drop, continue the chain from a tail

ruleset buffered: boolean do
rule "process beat"
  r_register.valid & (beat_live() -> !write_buffer.valid)
==>
var
  i: entry_count_t;
  r: ring_t;
  b: beat_t;
begin
  r := r_register.ring;
  i := oldest_entry(r);
  if i = TABLE_ENTRIES then error "beat matches no outstanding read"; end;
  b := (table[i].first + table[i].seen) % BEATS;

  if entry_live(i) then
    assert !r_register.dead "stale beat taken as live";
    if buffered then
      write_buffer.valid := true;
      write_buffer.ring := r;
      write_buffer.slot := table[i].slot;
      write_buffer.line := b;
      write_buffer.chunk := r_register.chunk;
      write_buffer.beat := r_register.beat;
      write_buffer.response_error := r_register.response_error;
    else
      write_line(table[i].slot, b, r_register.chunk, r_register.beat, r_register.response_error);
    end;
    if b = BEATS - 1 & !r_register.response_error & !last_chunk(r_register.chunk) then
      queue_request(r, r_register.chunk + 1, BEATS - 1);
    end;
  else
    assert r_register.dead "live beat dropped";
  end;

  table[i].seen := table[i].seen + 1;
  if table[i].seen = BEATS then remove_entry(i); end;
  undefine r_register;
  r_register.valid := false;
end;
endruleset;

rule "drain write buffer"
  write_buffer.valid
==>
begin
  write_line(write_buffer.slot, write_buffer.line, write_buffer.chunk, write_buffer.beat, write_buffer.response_error);
  undefine write_buffer;
  write_buffer.valid := false;
end;

-- decoder and aligner

rule "advance"
  decoder.active & chunk_ready(decoder_slot()) & !chunk_error(decoder_slot()) &
  !last_chunk(decoder_chunk())
==>
begin
  release_slot(decoder_ring(), decoder_slot());
  if decoder.in_segment then
    decoder.segment_position := decoder.segment_position + 1;
  else
    decoder.main_position := decoder.main_position + 1;
  end;
end;

-- with return_later the call is the last record of its chunk, so the return point is in the next one
ruleset t: target_t; b: beat_t; return_later: boolean do
rule "call"
  decoder.active & !decoder.in_segment & chunk_ready(decoder_slot()) &
  (return_later -> !chunk_error(decoder_slot()) & !last_chunk(decoder_chunk()))
==>
begin
  if return_later then
    release_slot(MAIN, decoder_slot());
    decoder.main_position := decoder.main_position + 1;
  end;

  assert context = FETCHING "call for a context without a tile";
  stop_ring(SEGMENT);
  queue_request(SEGMENT, target_chunk(t), b);

  decoder.in_segment := true;
  decoder.target := t;
  decoder.segment_position := 0;
end;
endruleset;

rule "return"
  decoder.active & decoder.in_segment & chunk_ready(decoder_slot())
==>
begin
  assert context = FETCHING "return for a context without a tile";
  stop_ring(SEGMENT);
  decoder.in_segment := false;
  undefine decoder.target;
  undefine decoder.segment_position;
end;

rule "tile end"
  decoder.active & chunk_ready(decoder_slot())
==>
begin
  assert context = FETCHING "end for a context without a tile";
  stop_ring(MAIN);
  stop_ring(SEGMENT);
  context := ENDED;
  undefine decoder;
  decoder.active := false;
end;

rule "free context"
  context = ENDED & table_count = 0
==>
begin
  assert fabric_count = 0 & !ar.valid & !r_register.valid & !write_buffer.valid
    "context freed with a read in flight";
  context := FREE;
end;

-- data: the slot the decoder reads holds its chunk, every beat in its own line
invariant "data"
  decoder.active & chunk_ready(decoder_slot()) ->
  forall b: beat_t do
    line[decoder_slot()][b].chunk = decoder_chunk() & line[decoder_slot()][b].beat = b
  endforall;

-- order: each ring holds consecutive chunks of its chain, from the decoder's position
invariant "order"
  decoder.active ->
  forall r: ring_t do
    (r = MAIN | decoder.in_segment) ->
    forall i: ring_index_t do
      i < chain[r].count ->
      slot_chunk[ring_slot(r, (chain[r].head + i) % ring_size(r))] =
        (r = MAIN ? decoder.main_position
                  : target_chunk(decoder.target) + decoder.segment_position) + i
    endforall
  endforall;

invariant "no request after a chain stopped"
  !decoder.active -> !chain[MAIN].pending & !chain[SEGMENT].pending;

invariant "segment ring idle outside a segment"
  decoder.active & !decoder.in_segment -> chain[SEGMENT].count = 0 & !chain[SEGMENT].pending;

-- progress: from every state the tile can end and the context come free
liveness "context can be freed" context = FREE;

-- reach of the interesting collisions
cover "read table full" table_count = TABLE_ENTRIES;
cover "read table full with a stale entry"
  table_count = TABLE_ENTRIES & exists i: entry_index_t do i < table_count & table[i].stale endexists;
cover "stale request offered on AR"
  exists i: entry_index_t do i < table_count & !table[i].issued & table[i].stale endexists;
cover "beat of a stopped chain in the R register" r_register.valid & r_register.dead;
cover "write buffer occupied" write_buffer.valid;
cover "chain waiting for a free slot"
  exists r: ring_t do chain[r].pending & !chain[r].reserved endexists;
cover "main ring full during a segment" decoder.active & decoder.in_segment & chain[MAIN].count = MAIN_SLOTS;
cover "main ring wrapped" decoder.active & decoder.main_position = MAIN_CHUNKS - 1 & chunk_ready(0);
cover "segment ring wrapped" decoder.active & decoder.in_segment & decoder.segment_position = 2 & chunk_ready(MAIN_SLOTS);
cover "decoder on a poisoned chunk" decoder.active & chunk_ready(decoder_slot()) & chunk_error(decoder_slot());
cover "tile ended with reads in flight" context = ENDED & table_count > 0;
