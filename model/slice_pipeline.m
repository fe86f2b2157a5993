-- Slice pipeline, cycle by cycle

const
  SLOTS: 4;
  RECORD_DEPTH: 4;
  IDS: 4;
  OPERATIONS: 7;
  NO_OFFER: 5;
  TOP_PRICE: 4;

type
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  price_t: 0..NO_OFFER;
  kind_t: enum {NEW, CANCEL, UPDATE, RELEASE, ANNOUNCE};

  -- narrow band is L 0, U 2; a quote is B 0, A 3
  symbol_word_t: record
    narrow: boolean;
    quoted: boolean;
  end;

  descriptor_t: record
    head: slot_t;
    tail: slot_t;
    level: price_t;
    joined: boolean;
  end;

  -- one slot's lanes of u_link_0, u_link_1 and u_link_2 or u_link_3
  link_entry_t: record
    next: slot_t;
    prev: slot_t;
    limit: price_t;
  end;

  record_entry_t: record
    id: id_t;
  end;

  record_write_t: record
    slot: slot_t;
    id: id_t;
  end;

  -- every write of one operation, undefined where it makes none
  writes_t: record
    symbol: symbol_word_t;
    band_valid: boolean;
    quote_valid: boolean;
    descriptor: descriptor_t;
    empty: boolean;
    next_slot: slot_t;
    next_value: slot_t;
    prev_slot: slot_t;
    prev_value: slot_t;
    limit_slot: slot_t;
    limit_value: price_t;
    taken: slot_t;
    freed: slot_t;
    record_write: record_write_t;
  end;

  operation_t: record
    kind: kind_t;
    slot: slot_t;
    id: id_t;
    limit: price_t;
    band: boolean;
    value: boolean;
    read_symbol: symbol_word_t;
    read_descriptor: descriptor_t;
    read_link: link_entry_t;
    read_record: record_entry_t;
    writes: writes_t;
  end;

var
  -- S0, SRAM, S1, S2, S3
  stage: array [0..4] of operation_t;
  operations_left: 0..OPERATIONS;

  -- tables
  symbol_table: symbol_word_t;
  descriptor_table: descriptor_t;
  link_table: array [slot_t] of link_entry_t;
  record_table: array [slot_t] of record_entry_t;

  -- flop maps
  band_valid: boolean;
  quote_valid: boolean;
  queue_empty: boolean;
  free: array [slot_t] of boolean;

  -- writes of the three operations after S3, newest first
  history: array [0..2] of writes_t;

  -- record write queue and its last three writes, newest first
  record_queue: array [0..RECORD_DEPTH-1] of record_write_t;
  record_count: 0..RECORD_DEPTH;
  record_history: array [0..2] of record_write_t;

  -- sequential reference
  reference_symbol: symbol_word_t;
  reference_empty: boolean;
  reference_descriptor: descriptor_t;
  reference_free: array [slot_t] of boolean;
  reference_link: array [slot_t] of link_entry_t;
  reference_record: array [slot_t] of record_entry_t;
  next_id: id_t;

-- Price rule

function ask(word: symbol_word_t): price_t;
begin
  if word.quoted then return 3; else return NO_OFFER; end;
end;

function upper(word: symbol_word_t): price_t;
begin
  if word.narrow then return 2; else return TOP_PRICE; end;
end;

function level(word: symbol_word_t): price_t;
begin
  if ask(word) < upper(word) then return ask(word); else return upper(word); end;
end;

function must_reprice(word: symbol_word_t; limit: price_t): boolean;
begin
  return limit >= ask(word) | limit > upper(word);
end;

function is_legal(word: symbol_word_t; limit: price_t): boolean;
begin
  return limit < ask(word) & limit < upper(word) + 1;
end;

function reads_symbol(kind: kind_t): boolean;
begin
  return kind = NEW | kind = UPDATE | kind = RELEASE | kind = ANNOUNCE;
end;

function reads_record(kind: kind_t): boolean;
begin
  return kind = CANCEL | kind = RELEASE;
end;

-- Forward merge

procedure merge_writes(var word: symbol_word_t; var descriptor: descriptor_t;
                       var entry: link_entry_t; slot: slot_t; writes: writes_t);
begin
  if !isundefined(writes.symbol.narrow) then word := writes.symbol; end;
  if !isundefined(writes.descriptor.level) then descriptor := writes.descriptor; end;
  if !isundefined(writes.next_slot) then
    if writes.next_slot = slot then entry.next := writes.next_value; end;
  end;
  if !isundefined(writes.prev_slot) then
    if writes.prev_slot = slot then entry.prev := writes.prev_value; end;
  end;
  if !isundefined(writes.limit_slot) then
    if writes.limit_slot = slot then entry.limit := writes.limit_value; end;
  end;
end;

procedure merge_record(var entry: record_entry_t; slot: slot_t; write: record_write_t);
begin
  if !isundefined(write.slot) then
    if write.slot = slot then entry.id := write.id; end;
  end;
end;

procedure apply_flops(var flop_band: boolean; var flop_quote: boolean; var flop_empty: boolean;
                      var flop_free: array [slot_t] of boolean; writes: writes_t);
begin
  if !isundefined(writes.band_valid) then flop_band := true; end;
  if !isundefined(writes.quote_valid) then flop_quote := true; end;
  if !isundefined(writes.empty) then flop_empty := writes.empty; end;
  if !isundefined(writes.taken) then flop_free[writes.taken] := false; end;
  if !isundefined(writes.freed) then flop_free[writes.freed] := true; end;
end;

-- S2: merge, check against the reference, decide

procedure decide(var operation: operation_t);
var
  word: symbol_word_t;
  descriptor: descriptor_t;
  entry: link_entry_t;
  held_record: record_entry_t;
  flop_band: boolean;
  flop_quote: boolean;
  flop_empty: boolean;
  flop_free: array [slot_t] of boolean;
  writes: writes_t;
  found: boolean;
  chosen: slot_t;
  slot: slot_t;
  price: price_t;
  reprice: boolean;
  release: boolean;
  position: 0..RECORD_DEPTH;
begin
  undefine writes;

  -- merge oldest to newest, so the newest write wins
  word := operation.read_symbol;
  descriptor := operation.read_descriptor;
  entry := operation.read_link;
  held_record := operation.read_record;
  slot := 0;
  if !isundefined(operation.slot) then slot := operation.slot; end;
  for age: 0..2 do
    merge_writes(word, descriptor, entry, slot, history[2 - age]);
  end;
  merge_writes(word, descriptor, entry, slot, stage[4].writes);
  for age: 0..2 do
    merge_record(held_record, slot, record_history[2 - age]);
  end;
  position := 0;
  while position < record_count do
    merge_record(held_record, slot, record_queue[position]);
    position := position + 1;
  end;
  merge_record(held_record, slot, stage[4].writes.record_write);

  flop_band := band_valid;
  flop_quote := quote_valid;
  flop_empty := queue_empty;
  flop_free := free;
  apply_flops(flop_band, flop_quote, flop_empty, flop_free, stage[4].writes);

  -- defaults for a half never written
  if reads_symbol(operation.kind) then
    if !flop_band then word.narrow := false; end;
    if !flop_quote then word.quoted := false; end;
    if word != reference_symbol then error "symbol table read differs"; end;
  end;

  -- data: every merged read equals the one-at-a-time value
  if flop_empty != reference_empty then error "queue empty flop differs"; end;
  if flop_free != reference_free then error "free map differs"; end;
  if operation.kind != UPDATE & !flop_empty then
    if descriptor != reference_descriptor then error "descriptor read differs"; end;
  end;
  if reads_record(operation.kind) & !flop_free[slot] then
    if entry.limit != reference_link[slot].limit then error "link limit read differs"; end;
    if slot != descriptor.tail & entry.next != reference_link[slot].next then
      error "link next read differs";
    end;
    if slot != descriptor.head & entry.prev != reference_link[slot].prev then
      error "link previous read differs";
    end;
    if held_record.id != reference_record[slot].id then error "record read differs"; end;
  end;

  switch operation.kind
  case UPDATE:
    if operation.band then
      word.narrow := operation.value;
      writes.band_valid := true;
    else
      word.quoted := operation.value;
      writes.quote_valid := true;
    end;
    writes.symbol := word;
    reference_symbol := word;

  case NEW:
    reprice := must_reprice(word, operation.limit);
    found := false;
    for candidate: slot_t do
      if !found & flop_free[candidate] then
        found := true;
        chosen := candidate;
      end;
    end;
    if reprice & found then
      price := level(word);
      writes.taken := chosen;
      writes.empty := false;
      writes.limit_slot := chosen;
      writes.limit_value := operation.limit;
      writes.record_write.slot := chosen;
      writes.record_write.id := next_id;
      if flop_empty then
        descriptor.head := chosen;
        descriptor.tail := chosen;
        descriptor.level := price;
        descriptor.joined := false;
      else
        writes.next_slot := descriptor.tail;
        writes.next_value := chosen;
        writes.prev_slot := chosen;
        writes.prev_value := descriptor.tail;
        reference_link[descriptor.tail].next := chosen;
        reference_link[chosen].prev := descriptor.tail;
        if price != descriptor.level then
          descriptor.joined := true;
          if price < descriptor.level then descriptor.level := price; end;
        end;
        descriptor.tail := chosen;
      end;
      writes.descriptor := descriptor;
      reference_descriptor := descriptor;
      reference_empty := false;
      reference_free[chosen] := false;
      reference_link[chosen].limit := operation.limit;
      reference_record[chosen].id := next_id;
      next_id := (next_id + 1) % IDS;
    end;

  case CANCEL, RELEASE:
    if operation.kind = CANCEL then
      release := !flop_free[slot] & held_record.id = operation.id;
    else
      release := !flop_free[slot] & is_legal(word, entry.limit);
    end;
    if release then
      writes.freed := slot;
      reference_free[slot] := true;
      undefine reference_link[slot];
      undefine reference_record[slot];
      if slot = descriptor.head & slot = descriptor.tail then
        writes.empty := true;
        reference_empty := true;
        undefine reference_descriptor;
      else
        if slot = descriptor.head then
          descriptor.head := entry.next;
          undefine reference_link[entry.next].prev;
        elsif slot = descriptor.tail then
          descriptor.tail := entry.prev;
          undefine reference_link[entry.prev].next;
        else
          writes.next_slot := entry.prev;
          writes.next_value := entry.next;
          writes.prev_slot := entry.next;
          writes.prev_value := entry.prev;
          reference_link[entry.prev].next := entry.next;
          reference_link[entry.next].prev := entry.prev;
        end;
        writes.descriptor := descriptor;
        reference_descriptor := descriptor;
      end;
    end;

  case ANNOUNCE:
    if !flop_empty then
      if level(word) != descriptor.level | descriptor.joined then
        descriptor.level := level(word);
        descriptor.joined := false;
        writes.descriptor := descriptor;
        reference_descriptor := descriptor;
      end;
    end;
  end;

  operation.writes := writes;
end;

-- Queue integrity of the reference

function list_intact(): boolean;
var slot: slot_t; count: 0..SLOTS; held: 0..SLOTS;
begin
  held := 0;
  for s: slot_t do
    if !reference_free[s] then held := held + 1; end;
  end;
  if reference_empty then return held = 0; end;
  slot := reference_descriptor.head;
  count := 1;
  if reference_free[slot] then return false; end;
  while slot != reference_descriptor.tail do
    if count = held then return false; end;
    if reference_link[reference_link[slot].next].prev != slot then return false; end;
    slot := reference_link[slot].next;
    if reference_free[slot] then return false; end;
    count := count + 1;
  end;
  return count = held;
end;

-- One clock edge with the next operation entering S0

procedure clock(incoming: operation_t);
var writes: writes_t; drain: boolean; head_slot: slot_t;
begin
  if !isundefined(stage[3].kind) then
    decide(stage[3]);
  end;

  -- read at the edge, before this edge's writes
  if !isundefined(stage[0].kind) then
    if reads_symbol(stage[0].kind) then stage[0].read_symbol := symbol_table; end;
    if stage[0].kind != UPDATE then stage[0].read_descriptor := descriptor_table; end;
    if reads_record(stage[0].kind) then
      stage[0].read_link := link_table[stage[0].slot];
      stage[0].read_record := record_table[stage[0].slot];
    end;
  end;

  -- S3 writes
  writes := stage[4].writes;
  if !isundefined(stage[4].kind) then
    if !isundefined(writes.symbol.narrow) then symbol_table := writes.symbol; end;
    if !isundefined(writes.descriptor.level) then descriptor_table := writes.descriptor; end;
    if !isundefined(writes.next_slot) then
      link_table[writes.next_slot].next := writes.next_value;
    end;
    if !isundefined(writes.prev_slot) then
      link_table[writes.prev_slot].prev := writes.prev_value;
    end;
    if !isundefined(writes.limit_slot) then
      link_table[writes.limit_slot].limit := writes.limit_value;
    end;
    apply_flops(band_valid, quote_valid, queue_empty, free, writes);
  end;

  -- drain the record queue when S0 leaves the macro free
  drain := false;
  if record_count > 0 then
    head_slot := record_queue[0].slot;
    drain := true;
    if !isundefined(stage[0].kind) then
      if reads_record(stage[0].kind) & stage[0].slot % 2 = head_slot % 2 then
        drain := false;
      end;
    end;
  end;
  if drain then
    record_table[head_slot].id := record_queue[0].id;
    record_history[2] := record_history[1];
    record_history[1] := record_history[0];
    record_history[0] := record_queue[0];
    for position: 0..RECORD_DEPTH-2 do
      record_queue[position] := record_queue[position + 1];
    end;
    undefine record_queue[RECORD_DEPTH - 1];
    record_count := record_count - 1;
  end;

  -- queue the S3 record write
  if !isundefined(stage[4].kind) then
    if !isundefined(writes.record_write.slot) then
      if record_count = RECORD_DEPTH then error "record write queue overflows"; end;
      record_queue[record_count] := writes.record_write;
      record_count := record_count + 1;
    end;
  end;

  history[2] := history[1];
  history[1] := history[0];
  if isundefined(stage[4].kind) then
    undefine history[0];
  else
    history[0] := writes;
  end;

  stage[4] := stage[3];
  stage[3] := stage[2];
  stage[2] := stage[1];
  stage[1] := stage[0];
  stage[0] := incoming;
end;

function pipeline_empty(): boolean;
begin
  return forall i: 0..4 do isundefined(stage[i].kind) end;
end;

function symbol_blocked(): boolean;
begin
  return !isundefined(stage[3].kind) & stage[3].kind = UPDATE;
end;

-- Operations offered to S0

-- An idle cycle stays possible once the budget is spent and all has drained
rule "idle cycle"
  !(pipeline_empty() & record_count = 0) | operations_left = 0
==>
var incoming: operation_t;
begin
  undefine incoming;
  clock(incoming);
end;

-- Limits alternate between 3 and 4, so lanes of neighbouring slots differ
rule "NEW enters S0"
  operations_left > 0 & !symbol_blocked()
==>
var incoming: operation_t;
begin
  undefine incoming;
  incoming.kind := NEW;
  incoming.limit := 3 + operations_left % 2;
  operations_left := operations_left - 1;
  clock(incoming);
end;

-- The cancel carries the id that the slot holds in the reference now
ruleset slot: slot_t do
  rule "CANCEL enters S0"
    operations_left > 0 & !reference_free[slot]
  ==>
  var incoming: operation_t;
  begin
    undefine incoming;
    incoming.kind := CANCEL;
    incoming.slot := slot;
    incoming.id := reference_record[slot].id;
    operations_left := operations_left - 1;
    clock(incoming);
  end;

  rule "RELEASE enters S0"
    operations_left > 0 & !reference_free[slot] & !symbol_blocked()
  ==>
  var incoming: operation_t;
  begin
    undefine incoming;
    incoming.kind := RELEASE;
    incoming.slot := slot;
    operations_left := operations_left - 1;
    clock(incoming);
  end;
endruleset;

-- An update flips the band or the quote of the reference
ruleset band: boolean do
  rule "UPDATE enters S0"
    operations_left > 0 & !symbol_blocked()
  ==>
  var incoming: operation_t;
  begin
    undefine incoming;
    incoming.kind := UPDATE;
    incoming.band := band;
    if band then
      incoming.value := !reference_symbol.narrow;
    else
      incoming.value := !reference_symbol.quoted;
    end;
    operations_left := operations_left - 1;
    clock(incoming);
  end;
endruleset;

rule "ANNOUNCE enters S0"
  operations_left > 0 & !symbol_blocked() & !reference_empty
==>
var incoming: operation_t;
begin
  undefine incoming;
  incoming.kind := ANNOUNCE;
  operations_left := operations_left - 1;
  clock(incoming);
end;

startstate
begin
  undefine stage;
  operations_left := OPERATIONS;
  -- a BAND was taken before the run, so orders rest from the first one
  undefine symbol_table;
  symbol_table.narrow := true;
  undefine descriptor_table;
  undefine link_table;
  undefine record_table;
  band_valid := true;
  quote_valid := false;
  queue_empty := true;
  for s: slot_t do
    free[s] := true;
    reference_free[s] := true;
  end;
  undefine history;
  undefine record_queue;
  record_count := 0;
  undefine record_history;
  reference_symbol.narrow := true;
  reference_symbol.quoted := false;
  reference_empty := true;
  undefine reference_descriptor;
  undefine reference_link;
  undefine reference_record;
  next_id := 0;
end;

-- Ownership and queue integrity

invariant "queues stay linked and every held slot is on one queue"
  list_intact();

-- Tables after the pipeline and the record queue drain

invariant "tables equal the reference when drained"
  (pipeline_empty() & record_count = 0) ->
    (queue_empty = reference_empty
     & free = reference_free
     & (!reference_empty -> descriptor_table = reference_descriptor)
     & (band_valid -> symbol_table.narrow = reference_symbol.narrow)
     & (quote_valid -> symbol_table.quoted = reference_symbol.quoted)
     & forall s: slot_t do
         !reference_free[s] ->
           (link_table[s].limit = reference_link[s].limit
            & record_table[s].id = reference_record[s].id
            & (s != reference_descriptor.tail -> link_table[s].next = reference_link[s].next)
            & (s != reference_descriptor.head -> link_table[s].prev = reference_link[s].prev))
       end);
