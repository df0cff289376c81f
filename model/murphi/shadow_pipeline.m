-- Shadow read-compare-write pipeline, one rule firing per clk edge

const
  REGISTERS: 3;
  BANKS: 2;
  ROWS: 2;
  VALUES: 2;
  MAX_WRITES: 2;

  -- ready low when a full write-back buffer meets the offered record:
  -- 0 never (known to fail), 1 whenever the record reads that bank,
  -- 2 only when the record in compare also touches that bank
  STALL_RULE: 2;

  -- most cycles in a row that ready is low outside the sweep (2 under rule 1)
  STALL_LIMIT: 1;

type
  register_t: 0 .. REGISTERS - 1;
  bank_t: 0 .. BANKS - 1;
  row_t: 0 .. ROWS - 1;
  value_t: 0 .. VALUES - 1;
  write_index_t: 0 .. MAX_WRITES - 1;
  write_count_t: 1 .. MAX_WRITES;
  write_slot_t: 0 .. MAX_WRITES;

  word_t: record
    valid: boolean;
    value: value_t;
  end;

  record_t: record
    valid: boolean;
    address: register_t;
    count: write_count_t;
    values: array [write_index_t] of value_t;
  end;

  compare_t: record
    valid: boolean;
    address: register_t;
    count: write_count_t;
    values: array [write_index_t] of value_t;
    old: array [write_index_t] of word_t;
    -- ghost: the sequential reference at the record's turn
    expected: array [write_index_t] of word_t;
  end;

  buffer_t: record
    valid: boolean;
    target: register_t;
    value: value_t;
  end;

var
  bank: array [register_t] of word_t;
  offer: record_t;
  compare: compare_t;
  write_buffer: array [bank_t] of buffer_t;
  sweep_active: boolean;
  sweep_row: row_t;
  stall_cycles: 0 .. STALL_LIMIT;

  -- ghost: every accepted record applied in order
  reference: array [register_t] of word_t;

function bank_of(r: register_t): bank_t;
begin
  return r % BANKS;
end;

function row_of(r: register_t): row_t;
begin
  return r / BANKS;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.value = b.value);
end;

function changed(old: word_t; v: value_t): boolean;
begin
  return !old.valid | old.value != v;
end;

function offer_reads(k: bank_t): boolean;
begin
  return offer.valid &
    exists i: write_index_t do i < offer.count & bank_of(offer.address + i) = k endexists;
end;

function compare_touches(k: bank_t): boolean;
begin
  return compare.valid &
    exists i: write_index_t do i < compare.count & bank_of(compare.address + i) = k endexists;
end;

-- index of the changed write of the compare stage in bank k, or MAX_WRITES
function compare_write(k: bank_t): write_slot_t;
begin
  if compare.valid then
    for i: write_index_t do
      if i < compare.count & bank_of(compare.address + i) = k &
         changed(compare.old[i], compare.values[i]) then
        return i;
      end;
    endfor;
  end;
  return MAX_WRITES;
end;

function buffer_stall(): boolean;
begin
  return exists k: bank_t do
    write_buffer[k].valid & offer_reads(k) &
    (STALL_RULE = 1 | STALL_RULE = 2 & compare_touches(k))
  endexists;
end;

-- value the read of r captures at this edge: bypass, then buffer, then bank
function captured(r: register_t): word_t;
var
  i: write_slot_t;
  w: word_t;
begin
  i := compare_write(bank_of(r));
  if i != MAX_WRITES then
    if compare.address + i = r then
      w.valid := true;
      w.value := compare.values[i];
      return w;
    end;
  end;
  if write_buffer[bank_of(r)].valid & write_buffer[bank_of(r)].target = r then
    w.valid := true;
    w.value := write_buffer[bank_of(r)].value;
    return w;
  end;
  return bank[r];
end;

-- bank or buffer holds the reference value of r
function holds_reference(r: register_t): boolean;
var w: word_t;
begin
  if write_buffer[bank_of(r)].valid & write_buffer[bank_of(r)].target = r then
    w.valid := true;
    w.value := write_buffer[bank_of(r)].value;
  else
    w := bank[r];
  end;
  return same_word(w, reference[r]);
end;

function compare_writes(r: register_t): boolean;
begin
  return compare.valid & r >= compare.address & r < compare.address + compare.count;
end;

procedure clear_compare();
begin
  undefine compare;
  compare.valid := false;
end;

procedure clear_buffer(k: bank_t);
begin
  undefine write_buffer[k];
  write_buffer[k].valid := false;
end;

-- after reset the banks hold anything, and the sweep runs
ruleset v0: 0 .. 3; v1: 0 .. 3; v2: 0 .. 3 do
startstate
begin
  bank[0].valid := v0 >= 2;  bank[0].value := v0 % 2;
  bank[1].valid := v1 >= 2;  bank[1].value := v1 % 2;
  bank[2].valid := v2 >= 2;  bank[2].value := v2 % 2;
  for r: register_t do
    undefine reference[r];
    reference[r].valid := false;
  endfor;
  undefine offer;
  offer.valid := false;
  clear_compare();
  for k: bank_t do clear_buffer(k); endfor;
  sweep_active := true;
  sweep_row := 0;
  stall_cycles := 0;
end;
endruleset;

ruleset
  present: boolean; address: register_t; count: write_count_t;
  value0: value_t; value1: value_t; clear_command: boolean
do
rule "clk"
  (present -> address + count <= REGISTERS & (count = 1 -> value1 = 0)) &
  (!present -> address = 0 & count = 1 & value0 = 0 & value1 = 0) &
  (clear_command -> !sweep_active)
==>
var
  ready: boolean;
  taken: compare_t;
  next_buffer: array [bank_t] of buffer_t;
  i: write_slot_t;
  r: register_t;
begin
  ready := offer.valid & !sweep_active & !clear_command & !buffer_stall();

  -- stall bound outside the sweep and the command cycle
  if offer.valid & !ready & !sweep_active & !clear_command then
    assert stall_cycles < STALL_LIMIT "record held off too long";
    stall_cycles := stall_cycles + 1;
  else
    stall_cycles := 0;
  end;

  -- reads of the taken record, against this edge's bank, buffer and compare stage
  undefine taken;
  taken.valid := false;
  if ready then
    taken.valid := true;
    taken.address := offer.address;
    taken.count := offer.count;
    for j: write_index_t do
      if j < offer.count then
        r := offer.address + j;
        taken.values[j] := offer.values[j];
        taken.old[j] := captured(r);
        taken.expected[j] := reference[r];
      end;
    endfor;
    for j: write_index_t do
      if j < offer.count then
        reference[offer.address + j].valid := true;
        reference[offer.address + j].value := offer.values[j];
      end;
    endfor;
  end;

  -- bank ports: sweep, then reads, then the buffer, then the compare stage
  next_buffer := write_buffer;
  for k: bank_t do
    i := compare_write(k);
    if clear_command then
      -- the command drops pending writes, which the sweep would overwrite anyway
      undefine next_buffer[k];
      next_buffer[k].valid := false;
    elsif sweep_active then
      assert !offer_reads(k) | !ready "read during the sweep";
      assert !write_buffer[k].valid & i = MAX_WRITES "write during the sweep";
      if sweep_row * BANKS + k < REGISTERS then
        bank[sweep_row * BANKS + k].valid := false;
        bank[sweep_row * BANKS + k].value := 0;
      end;
    elsif ready & offer_reads(k) then
      if i != MAX_WRITES then
        if write_buffer[k].valid then error "write-back buffer overrun"; end;
        next_buffer[k].valid := true;
        next_buffer[k].target := compare.address + i;
        next_buffer[k].value := compare.values[i];
      end;
    elsif write_buffer[k].valid then
      bank[write_buffer[k].target].valid := true;
      bank[write_buffer[k].target].value := write_buffer[k].value;
      if i != MAX_WRITES then
        next_buffer[k].valid := true;
        next_buffer[k].target := compare.address + i;
        next_buffer[k].value := compare.values[i];
      else
        undefine next_buffer[k];
        next_buffer[k].valid := false;
      end;
    elsif i != MAX_WRITES then
      bank[compare.address + i].valid := true;
      bank[compare.address + i].value := compare.values[i];
    end;
  endfor;
  write_buffer := next_buffer;

  -- sweep
  if clear_command then
    sweep_active := true;
    sweep_row := 0;
    for q: register_t do
      undefine reference[q];
      reference[q].valid := false;
    endfor;
  elsif sweep_active then
    if sweep_row = ROWS - 1 then
      sweep_active := false;
      sweep_row := 0;
    else
      sweep_row := sweep_row + 1;
    end;
  end;

  compare := taken;

  -- the source keeps an offered record until it is taken
  if ready | !offer.valid then
    undefine offer;
    offer.valid := present;
    if present then
      offer.address := address;
      offer.count := count;
      offer.values[0] := value0;
      if count > 1 then offer.values[1] := value1; end;
    end;
  end;
end;
endruleset;

-- data: the compare sees the latest value of each register
invariant "data"
  compare.valid ->
  forall j: write_index_t do
    j < compare.count -> same_word(compare.old[j], compare.expected[j])
  endforall;

-- order: changed and unchanged as in the sequential reference
invariant "order"
  compare.valid ->
  forall j: write_index_t do
    j < compare.count ->
    changed(compare.old[j], compare.values[j]) = changed(compare.expected[j], compare.values[j])
  endforall;

-- no write lost: outside the sweep the bank and buffer hold the reference
invariant "no write lost"
  !sweep_active ->
  forall q: register_t do
    compare_writes(q) | holds_reference(q)
  endforall;

liveness "offered record taken" !offer.valid;

cover "record held off by a full buffer" offer.valid & !sweep_active & buffer_stall();
cover "both buffers full" write_buffer[0].valid & write_buffer[1].valid;
cover "bypass from the compare stage"
  offer.valid & exists j: write_index_t do
    j < offer.count & compare_write(bank_of(offer.address + j)) != MAX_WRITES &
    compare.address + compare_write(bank_of(offer.address + j)) = offer.address + j
  endexists;
cover "read forwarded from the buffer"
  offer.valid & exists j: write_index_t do
    j < offer.count & write_buffer[bank_of(offer.address + j)].valid &
    write_buffer[bank_of(offer.address + j)].target = offer.address + j
  endexists;
