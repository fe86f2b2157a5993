-- Order and event protocol of one slice

const
  SLOTS: 2;
  ORDERS: 3;
  ORDER_DEPTH: 1;
  EVENT_DEPTH: 1;
  UPDATES: 3;
  CREDITS: 1;
  NO_BID: 0;
  NO_OFFER: 5;
  TOP_PRICE: 4;
  -- false gives the rule that compares with the level last sent
  LEAST_LEVEL_RULE: true;

type
  price_t: -1..6;
  slot_t: 0..SLOTS-1;
  id_t: 1..ORDERS;
  side_t: enum {BUY, SELL};
  opcode_t: enum {NEW, CANCEL};
  kind_t: enum {ACCEPTED, REPRICED, MOVED, RELEASED, CANCELLED, REJECTED};
  reason_t: enum {NO_REASON, SLICE_FULL, UNKNOWN_ORDER};
  view_t: enum {UNSENT, SENT, PASSIVE, RESTING, DONE};
  cancel_t: enum {NOT_SENT, OUTSTANDING, ANSWERED};

  order_t: record
    opcode: opcode_t;
    id: id_t;
    side: side_t;
    limit: price_t;
    slot: slot_t;
  end;

  event_t: record
    kind: kind_t;
    id: id_t;
    side: side_t;
    price: price_t;
    slot: slot_t;
    reason: reason_t;
  end;

  record_t: record
    id: id_t;
    side: side_t;
    limit: price_t;
  end;

  -- what the gateway and matching know of one order
  view_entry_t: record
    state: view_t;
    side: side_t;
    limit: price_t;
    price: price_t;
    slot: slot_t;
    cancel: cancel_t;
    cancel_side_ok: boolean;
  end;

var
  -- order channel, gateway to slice
  order_queue: array [0..ORDER_DEPTH-1] of order_t;
  order_count: 0..ORDER_DEPTH;
  next_id: 1..ORDERS+1;
  updates_left: 0..UPDATES;

  -- symbol table of the one symbol
  band_low: price_t;
  band_high: price_t;
  bid: price_t;
  ask: price_t;

  -- slots and queues
  held: array [slot_t] of boolean;
  slot_record: array [slot_t] of record_t;
  -- level last sent, or the least aggressive price held since it
  queue_level: array [side_t] of price_t;
  joined_elsewhere: array [side_t] of boolean;

  -- scan state
  announce: array [side_t] of boolean;
  pending: boolean;
  sweeping: boolean;
  sweep_limit: array [side_t] of price_t;
  sweep_position: 0..SLOTS;
  candidate: array [slot_t] of boolean;

  -- event FIFO and egress credits
  event_queue: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;
  credits: 0..CREDITS;

  view: array [id_t] of view_entry_t;

-- Price rule

function min_price(a: price_t; b: price_t): price_t;
begin
  if a < b then return a; else return b; end;
end;

function max_price(a: price_t; b: price_t): price_t;
begin
  if a > b then return a; else return b; end;
end;

function level(side: side_t): price_t;
begin
  if side = BUY then
    return min_price(ask, band_high);
  else
    return max_price(bid, band_low);
  end;
end;

function first_illegal(side: side_t): price_t;
begin
  if side = BUY then
    return min_price(ask, band_high + 1);
  else
    return max_price(bid, band_low - 1);
  end;
end;

function must_reprice(side: side_t; limit: price_t): boolean;
begin
  if side = BUY then
    return limit >= ask | limit > band_high;
  else
    return limit <= bid | limit < band_low;
  end;
end;

function is_legal(side: side_t; limit: price_t; boundary: price_t): boolean;
begin
  if side = BUY then
    return limit < boundary;
  else
    return limit > boundary;
  end;
end;

function more_aggressive(side: side_t; a: price_t; b: price_t): boolean;
begin
  if side = BUY then
    return a > b;
  else
    return a < b;
  end;
end;

function within_limit(side: side_t; price: price_t; limit: price_t): boolean;
begin
  if side = BUY then
    return price <= limit;
  else
    return price >= limit;
  end;
end;

function other_side(side: side_t): side_t;
begin
  if side = BUY then return SELL; else return BUY; end;
end;

-- Slice state

function queue_empty(side: side_t): boolean;
begin
  return forall s: slot_t do !(held[s] & slot_record[s].side = side) end;
end;

function any_candidate(): boolean;
begin
  return exists s: slot_t do candidate[s] end;
end;

function quiet(): boolean;
begin
  return order_count = 0 & event_count = 0
       & !pending & !sweeping & !any_candidate()
       & !announce[BUY] & !announce[SELL];
end;

procedure push_event(kind: kind_t; id: id_t; side: side_t; price: price_t;
                     slot: slot_t; reason: reason_t);
var entry: event_t;
begin
  assert event_count < EVENT_DEPTH "event taken without a place";
  undefine entry;
  entry.kind := kind;
  entry.reason := reason;
  if kind != MOVED then entry.id := id; end;
  entry.side := side;
  if kind = REPRICED | kind = MOVED | kind = RELEASED then entry.price := price; end;
  if kind = REPRICED | kind = RELEASED | kind = CANCELLED then entry.slot := slot; end;
  event_queue[event_count] := entry;
  event_count := event_count + 1;
end;

procedure free_slot(s: slot_t);
var side: side_t;
begin
  side := slot_record[s].side;
  held[s] := false;
  undefine slot_record[s];
  candidate[s] := false;
  if queue_empty(side) then
    undefine queue_level[side];
    joined_elsewhere[side] := false;
  end;
end;

procedure finish_sweep();
begin
  if sweeping & sweep_position = SLOTS & !any_candidate() then
    sweeping := false;
    undefine sweep_limit;
    undefine sweep_position;
  end;
end;

procedure pop_order();
var position: 0..ORDER_DEPTH;
begin
  position := 0;
  while position < ORDER_DEPTH - 1 do
    order_queue[position] := order_queue[position + 1];
    position := position + 1;
  end;
  undefine order_queue[ORDER_DEPTH - 1];
  order_count := order_count - 1;
end;

procedure slice_new(order: order_t);
var free: boolean; chosen: slot_t; price: price_t;
begin
  if !must_reprice(order.side, order.limit) then
    push_event(ACCEPTED, order.id, order.side, order.limit, 0, NO_REASON);
    return;
  end;

  -- lowest free slot
  free := false;
  for s: slot_t do
    if !free & !held[s] then
      free := true;
      chosen := s;
    end;
  end;
  if !free then
    push_event(REJECTED, order.id, order.side, order.limit, 0, SLICE_FULL);
    return;
  end;

  price := level(order.side);
  if queue_empty(order.side) then
    queue_level[order.side] := price;
    joined_elsewhere[order.side] := false;
  elsif price != queue_level[order.side] then
    joined_elsewhere[order.side] := true;
    announce[order.side] := true;
    if LEAST_LEVEL_RULE & more_aggressive(order.side, queue_level[order.side], price) then
      queue_level[order.side] := price;
    end;
  end;
  held[chosen] := true;
  slot_record[chosen].id := order.id;
  slot_record[chosen].side := order.side;
  slot_record[chosen].limit := order.limit;
  push_event(REPRICED, order.id, order.side, price, chosen, NO_REASON);
end;

procedure slice_cancel(order: order_t);
var s: slot_t;
begin
  s := order.slot;
  if held[s] & slot_record[s].id = order.id & slot_record[s].side = order.side then
    push_event(CANCELLED, order.id, order.side, 0, s, NO_REASON);
    free_slot(s);
    finish_sweep();
  else
    push_event(REJECTED, order.id, order.side, 0, 0, UNKNOWN_ORDER);
  end;
end;

-- Gateway

ruleset side: side_t; limit: 1..4 do
  rule "gateway sends NEW"
    next_id <= ORDERS & order_count < ORDER_DEPTH
    & ((side = BUY & limit >= 3) | (side = SELL & limit <= 2))
  ==>
  var order: order_t;
  begin
    undefine order;
    order.opcode := NEW;
    order.id := next_id;
    order.side := side;
    order.limit := limit;
    order_queue[order_count] := order;
    order_count := order_count + 1;
    view[next_id].state := SENT;
    view[next_id].side := side;
    view[next_id].limit := limit;
    view[next_id].cancel := NOT_SENT;
    next_id := next_id + 1;
  end;
endruleset;

-- Send a cancel for an order that matching holds as resting
ruleset id: id_t; wrong_side: boolean do
  rule "gateway sends CANCEL"
    view[id].state = RESTING & view[id].cancel = NOT_SENT & order_count < ORDER_DEPTH
  ==>
  var order: order_t;
  begin
    undefine order;
    order.opcode := CANCEL;
    order.id := id;
    order.slot := view[id].slot;
    if wrong_side then
      order.side := other_side(view[id].side);
    else
      order.side := view[id].side;
    end;
    order_queue[order_count] := order;
    order_count := order_count + 1;
    view[id].cancel := OUTSTANDING;
    view[id].cancel_side_ok := !wrong_side;
  end;
endruleset;

-- Feed

-- Quotes move both sides together, (0, 5) (1, 4) (2, 3)
ruleset new_bid: 0..2 do
  rule "feed sends QUOTE"
    new_bid != bid & updates_left > 0
  ==>
  var new_ask: price_t;
  var old_fip: array [side_t] of price_t; old_level: array [side_t] of price_t;
  begin
    new_ask := NO_OFFER - new_bid;
    for side: side_t do
      old_fip[side] := first_illegal(side);
      old_level[side] := level(side);
    end;
    updates_left := updates_left - 1;
    bid := new_bid;
    ask := new_ask;
    for side: side_t do
      if !queue_empty(side) then
        if more_aggressive(side, first_illegal(side), old_fip[side]) then
          pending := true;
        end;
        if level(side) != old_level[side] then
          announce[side] := true;
        end;
      end;
    end;
  end;
endruleset;

-- Bands are (0, 4) and (2, 3)
ruleset narrow: boolean do
  rule "feed sends BAND"
    narrow != (band_low = 2) & updates_left > 0
  ==>
  var old_fip: array [side_t] of price_t; old_level: array [side_t] of price_t;
  begin
    for side: side_t do
      old_fip[side] := first_illegal(side);
      old_level[side] := level(side);
    end;
    updates_left := updates_left - 1;
    if narrow then
      band_low := 2;
      band_high := 3;
    else
      band_low := 0;
      band_high := TOP_PRICE;
    end;
    for side: side_t do
      if !queue_empty(side) then
        if more_aggressive(side, first_illegal(side), old_fip[side]) then
          pending := true;
        end;
        if level(side) != old_level[side] then
          announce[side] := true;
        end;
      end;
    end;
  end;
endruleset;

-- Slice operations

rule "slice takes an order"
  order_count > 0 & event_count < EVENT_DEPTH
==>
var order: order_t;
begin
  order := order_queue[0];
  pop_order();
  if order.opcode = NEW then
    slice_new(order);
  else
    slice_cancel(order);
  end;
end;

rule "slice starts a sweep"
  pending & !sweeping
==>
begin
  pending := false;
  sweeping := true;
  sweep_position := 0;
  for side: side_t do
    sweep_limit[side] := first_illegal(side);
  end;
end;

rule "scan reads a slot"
  sweeping & sweep_position < SLOTS
==>
var s: slot_t;
begin
  s := sweep_position;
  if held[s] then
    if is_legal(slot_record[s].side, slot_record[s].limit, sweep_limit[slot_record[s].side]) then
      candidate[s] := true;
    end;
  end;
  sweep_position := sweep_position + 1;
  finish_sweep();
end;

ruleset s: slot_t do
  rule "slice takes a RELEASE"
    candidate[s] & event_count < EVENT_DEPTH
  ==>
  var side: side_t;
  begin
    candidate[s] := false;
    if held[s] then
      side := slot_record[s].side;
      if is_legal(side, slot_record[s].limit, first_illegal(side)) then
        push_event(RELEASED, slot_record[s].id, side, slot_record[s].limit, s, NO_REASON);
        free_slot(s);
      end;
    end;
    finish_sweep();
  end;
endruleset;

-- A MOVED toward the orders waits for the sweep and its releases
ruleset side: side_t do
  rule "slice takes an ANNOUNCE"
    announce[side] & event_count < EVENT_DEPTH
    & (queue_empty(side)
       | !((level(side) != queue_level[side] | joined_elsewhere[side])
           & more_aggressive(side, level(side), queue_level[side])
           & (pending | sweeping | any_candidate())))
  ==>
  begin
    announce[side] := false;
    if !queue_empty(side) then
      if level(side) != queue_level[side] | joined_elsewhere[side] then
        push_event(MOVED, 1, side, level(side), 0, NO_REASON);
        queue_level[side] := level(side);
        joined_elsewhere[side] := false;
      end;
    end;
  end;
endruleset;

-- Egress and matching

rule "matching grants a credit"
  credits < CREDITS
==>
begin
  credits := credits + 1;
end;

-- Send the head event, which matching checks on arrival
rule "egress sends an event"
  event_count > 0 & credits > 0
==>
var event: event_t; id: id_t; found: boolean; position: 0..EVENT_DEPTH;
begin
  event := event_queue[0];
  credits := credits - 1;
  position := 0;
  while position < EVENT_DEPTH - 1 do
    event_queue[position] := event_queue[position + 1];
    position := position + 1;
  end;
  undefine event_queue[EVENT_DEPTH - 1];
  event_count := event_count - 1;

  switch event.kind
  case ACCEPTED:
    if view[event.id].state != SENT then error "ACCEPTED for an order not waiting"; end;
    view[event.id].state := PASSIVE;
    undefine view[event.id].limit;

  case REPRICED:
    id := event.id;
    if view[id].state != SENT then error "REPRICED for an order not waiting"; end;
    if event.side != view[id].side then error "REPRICED on the wrong side"; end;
    if !within_limit(view[id].side, event.price, view[id].limit) then
      error "REPRICED beyond the order's limit";
    end;
    view[id].state := RESTING;
    view[id].price := event.price;
    view[id].slot := event.slot;
    for other: id_t do
      if other != id & view[other].state = RESTING & view[other].slot = event.slot then
        error "REPRICED into a slot that another resting order holds";
      end;
    end;

  case MOVED:
    found := false;
    for other: id_t do
      if view[other].state = RESTING & view[other].side = event.side then
        found := true;
        if !within_limit(event.side, event.price, view[other].limit) then
          error "MOVED beyond a resting order's limit";
        end;
        view[other].price := event.price;
      end;
    end;
    if !found then error "MOVED for a queue with no resting order"; end;

  case RELEASED:
    id := event.id;
    if view[id].state != RESTING then error "RELEASED for an order not resting"; end;
    if event.slot != view[id].slot then error "RELEASED with another handle"; end;
    if event.price != view[id].limit then error "RELEASED without the order's limit"; end;
    view[id].state := DONE;
    undefine view[id].price;
    undefine view[id].limit;

  case CANCELLED:
    id := event.id;
    if view[id].state != RESTING then error "CANCELLED for an order not resting"; end;
    if view[id].cancel != OUTSTANDING then error "CANCELLED with no cancel sent"; end;
    if !view[id].cancel_side_ok then error "CANCELLED for a cancel with the wrong side"; end;
    if event.slot != view[id].slot then error "CANCELLED with another handle"; end;
    view[id].state := DONE;
    view[id].cancel := ANSWERED;
    undefine view[id].price;
    undefine view[id].limit;
    undefine view[id].cancel_side_ok;

  case REJECTED:
    id := event.id;
    if event.reason = UNKNOWN_ORDER then
      if view[id].cancel != OUTSTANDING then error "REJECTED cancel with no cancel sent"; end;
      view[id].cancel := ANSWERED;
      undefine view[id].cancel_side_ok;
    elsif event.reason = SLICE_FULL then
      if view[id].state != SENT then error "REJECTED order not waiting"; end;
      view[id].state := DONE;
      undefine view[id].limit;
    else
      error "REJECTED with an unexpected reason";
    end;
  end;

  -- forget orders that no event or cancel can refer to
  for other: id_t do
    if view[other].state = PASSIVE
       | (view[other].state = DONE & !isundefined(view[other].cancel)
          & view[other].cancel != OUTSTANDING) then
      undefine view[other];
      view[other].state := DONE;
    end;
  end;
end;

startstate
begin
  undefine order_queue;
  order_count := 0;
  next_id := 1;
  updates_left := UPDATES;
  band_low := 0;
  band_high := TOP_PRICE;
  bid := NO_BID;
  ask := NO_OFFER;
  for s: slot_t do
    held[s] := false;
    candidate[s] := false;
  end;
  undefine slot_record;
  undefine queue_level;
  for side: side_t do
    joined_elsewhere[side] := false;
    announce[side] := false;
  end;
  pending := false;
  sweeping := false;
  undefine sweep_limit;
  undefine sweep_position;
  undefine event_queue;
  event_count := 0;
  credits := 0;
  undefine view;
  for id: id_t do
    view[id].state := UNSENT;
  end;
end;

-- Ownership

invariant "a slot holds one order"
  forall a: slot_t do forall b: slot_t do
    (a != b & held[a] & held[b]) -> slot_record[a].id != slot_record[b].id
  end end;

invariant "a resting order holds the slot that it was given"
  forall id: id_t do
    (view[id].state = RESTING & event_count = 0)
      -> (held[view[id].slot] & slot_record[view[id].slot].id = id)
  end;

-- Drained state

invariant "every resting order sits at its queue's level and is still illegal"
  quiet() ->
    forall id: id_t do
      view[id].state != SENT
      & (view[id].state = RESTING ->
           (view[id].price = level(view[id].side)
            & !is_legal(view[id].side, view[id].limit, first_illegal(view[id].side))))
      & (!isundefined(view[id].cancel) -> view[id].cancel != OUTSTANDING)
    end
    & forall s: slot_t do
      held[s] -> view[slot_record[s].id].state = RESTING
    end;

liveness "the slice and the event port drain"
  quiet();
