// Reprice subsystem event scoreboard
package rpu_scoreboard;

  import rpu_ref_model::*;

  // Fewest cycles from a sweep's update to the end of the sweep
  localparam int SWEEP_CYCLES = 256;

  typedef struct {
    int tag;
    logic [127:0] word;
    longint taken;
  } order_entry_t;

  // What became of one order taken at the west port
  typedef struct {
    logic [127:0] word;
    longint taken;
    longint answered;
    logic [127:0] answer;
    bit lost;
  } order_record_t;

  typedef struct {
    longint at;
    logic [127:0] word;
  } event_entry_t;

  // Remove the sequence field before a comparison
  function automatic logic [127:0] without_sequence(logic [127:0] word);
    return {word[127:124], 16'h0000, word[107:0]};
  endfunction

  class scoreboard;
    rpu_model model;
    order_entry_t waiting[SLICES][$];
    order_entry_t top_waiting[$];
    order_record_t records[int];
    event_entry_t moved_log[$];
    event_entry_t released_log[$];
    int errors;
    int drops_min;
    int drops_max;
    bit trace;

    function new(logic [1:0] copy);
      model = new(copy);
      errors = 0;
      drops_min = 0;
      drops_max = 0;
      trace = 0;
    endfunction

    function void fail(longint at, string text);
      errors++;
      $display("ERROR cycle %0d: %s", at, text);
    endfunction

    function int outstanding();
      int total;
      total = top_waiting.size();
      foreach (waiting[slice])
        total += waiting[slice].size();
      return total;
    endfunction

    // Clear everything that a core reset loses
    function void core_reset();
      foreach (waiting[slice]) begin
        foreach (waiting[slice][position])
          records[waiting[slice][position].tag].lost = 1;
        waiting[slice].delete();
      end
      foreach (top_waiting[position])
        records[top_waiting[position].tag].lost = 1;
      top_waiting.delete();
      model.reset();
      drops_min = 0;
      drops_max = 0;
    endfunction

    // Route an order taken at the west port
    function void order_taken(int tag, logic [127:0] word, longint edge_index);
      order_entry_t entry;
      entry.tag = tag;
      entry.word = word;
      entry.taken = edge_index;
      records[tag] = '{word, edge_index, -1, 128'd0, 1'b0};
      model.orders++;
      if (trace)
        $display("cycle %0d: order %s", edge_index, describe_order(word));
      if (model.top_reason(word) >= 0)
        top_waiting.push_back(entry);
      else
        waiting[word_listing(word)[2:0]].push_back(entry);
    endfunction

    function void update_taken(logic [63:0] word, longint edge_index);
      if (trace)
        $display("cycle %0d: update kind %0d listing %0d %0d %0d", edge_index, update_kind(word),
                 update_listing(word), word[47:24], word[23:0]);
      if (!model.update_passes(word))
        return;
      model.updates++;
      model.slices[update_listing(word)[2:0]].add_update(word, edge_index);
    endfunction

    // Follow order entry at an edge, after its events and its order
    function void entry_seen(bit ready, longint edge_index);
      model.note_entry(edge_index, !ready && outstanding() == 0);
    endfunction

    // Check one event sampled at an edge, which was on the port in the cycle before it
    function void event_seen(logic [127:0] word, longint edge_index);
      longint at;
      logic [3:0] kind;
      at = edge_index - 1;
      if (trace)
        $display("cycle %0d: event %s", at, describe(word));
      model.events++;
      if (word_sequence(word) != model.next_sequence)
        fail(at, $sformatf("sequence %0d, expected %0d: %s", word_sequence(word), model.next_sequence,
                           describe(word)));
      model.next_sequence = word_sequence(word) + 1;
      kind = word_type(word);
      if (kind == EV_REJECTED)
        model.rejects++;
      case (kind)
        EV_REJECTED:
          if (word_reason(word) == RJ_MALFORMED || word_reason(word) == RJ_OUTSIDE)
            match_top(word, at);
          else
            match_order(word_listing(word)[2:0], word, at);
        EV_ACCEPTED:
          match_order(word_listing(word)[2:0], word, at);
        EV_REPRICED, EV_CANCELLED:
          match_order(word_handle(word)[11:9], word, at);
        EV_MOVED:
          check_moved(word_listing(word)[2:0], word, at);
        EV_RELEASED:
          check_released(word_handle(word)[11:9], word, at);
        default:
          fail(at, $sformatf("unknown event type: %s", describe(word)));
      endcase
    endfunction

    // Match a REJECTED made at the top, in any order
    function void match_top(logic [127:0] word, longint at);
      logic [127:0] expected;
      foreach (top_waiting[position]) begin
        expected = {EV_REJECTED, 16'h0, 2'(model.top_reason(top_waiting[position].word)),
                    top_waiting[position].word[105:0]};
        if (without_sequence(word) == expected) begin
          answer(top_waiting[position].tag, word, at);
          top_waiting.delete(position);
          return;
        end
      end
      fail(at, $sformatf("top REJECTED matches no order taken: %s", describe(word)));
    endfunction

    function void answer(int tag, logic [127:0] word, longint at);
      records[tag].answered = at;
      records[tag].answer = word;
    endfunction

    // Match the event of the oldest order waiting in a slice
    function void match_order(int slice, logic [127:0] word, longint at);
      slice_model state;
      order_entry_t entry;
      logic [127:0] expected;
      logic [127:0] first_expected;
      int symbol;
      int low;
      int high;
      int found;
      state = model.slices[slice];
      if (waiting[slice].size() == 0) begin
        fail(at, $sformatf("slice %0d sent an order event with no order waiting: %s", slice, describe(word)));
        return;
      end
      entry = waiting[slice].pop_front();
      answer(entry.tag, word, at);
      if (word_type(entry.word) == OP_CANCEL) begin
        expected = state.predict_cancel(entry.word);
        if (without_sequence(word) != expected)
          fail(at, $sformatf("slice %0d CANCEL taken at %0d: expected %s, seen %s", slice, entry.taken,
                             describe(expected), describe(word)));
        if (word_type(expected) == EV_CANCELLED)
          state.free(word_handle(expected) & 12'h1FF);
        return;
      end

      // An update taken after the order may or may not have been used
      symbol = symbol_of(word_listing(entry.word));
      low = state.taken_by(symbol, entry.taken);
      if (low < state.applied[symbol])
        low = state.applied[symbol];
      high = state.taken_by(symbol, at - 1);
      found = -1;
      first_expected = state.predict_new(entry.word, low);
      for (int count = low; count <= high && found < 0; count++) begin
        expected = state.predict_new(entry.word, count);
        if (without_sequence(word) == expected)
          found = count;
      end
      if (found < 0) begin
        string alternative;
        alternative = "";
        if (high > low)
          alternative = " (or as priced by a later update)";
        fail(at, $sformatf("slice %0d NEW taken at %0d: expected %s%s, seen %s", slice, entry.taken,
                           describe(first_expected), alternative, describe(word)));
        found = low;
        expected = first_expected;
      end
      state.applied[symbol] = found;
      if (word_type(expected) == EV_REPRICED)
        state.rest(entry.word, expected, at);
    endfunction

    // Tell whether update count of a symbol moved a side's first illegal price toward its resting orders
    function bit starts_sweep(slice_model state, int symbol, bit side, int count);
      return more_aggressive(side, first_illegal(state.book_at(symbol, count), side),
                             first_illegal(state.book_at(symbol, count - 1), side));
    endfunction

    // Check a MOVED against the queue, the band and quote, and the prices at which its orders rest
    function void check_moved(int slice, logic [127:0] word, longint at);
      slice_model state;
      int symbol;
      bit side;
      int price;
      int queue_index;
      int low;
      int high;
      int found;
      int tightest;
      int floor;
      longint sweep_edge;
      state = model.slices[slice];
      symbol = symbol_of(word_listing(word));
      side = word_side(word);
      price = word_price(word);
      queue_index = state.queue_of(symbol, side);
      moved_log.push_back('{at, word});
      if (without_sequence(word) != make_word(EV_MOVED, 2'd0, 12'd0, state.listing_of(symbol), side, price, 24'd0,
                                              32'd0)) begin
        fail(at, $sformatf("MOVED with a wrong field: %s", describe(word)));
        return;
      end
      if (state.queue_size[queue_index] == 0) begin
        fail(at, $sformatf("MOVED for an empty queue: %s", describe(word)));
        return;
      end
      if (price == state.sent_level[queue_index] && !state.joined_elsewhere[queue_index])
        fail(at, $sformatf("MOVED repeats the level last sent, and no order joined elsewhere: %s",
                           describe(word)));

      // Find the first band and quote that give this level
      low = state.applied[symbol];
      high = state.taken_by(symbol, at - 1);
      found = -1;
      for (int count = low; count <= high && found < 0; count++)
        if (state.level_of(state.book_at(symbol, count), side) == price)
          found = count;
      if (found < 0) begin
        fail(at, $sformatf("MOVED price is no level of the queue since the last event (level now %0d): %s",
                           state.level_of(state.book_at(symbol, high), side), describe(word)));
        found = low;
      end

      // Check every resting order of the queue against the new price
      tightest = state.tightest_limit(symbol, side);
      if (more_aggressive(side, price, tightest))
        fail(at, $sformatf("MOVED price is beyond the limit %0d of a resting order: %s", tightest,
                           describe(word)));

      // A level beyond the floor waits for every sweep that the updates up to it started, and for the
      // releases that the sweep found. Updates after the first one that gives the level may not have
      // reached the slice when it decided, and updates before the queue filled found it empty.
      floor = state.floor_price(symbol, side);
      if (more_aggressive(side, price, floor)) begin
        sweep_edge = -1;
        for (int count = found; count >= 1 && sweep_edge < 0; count--) begin
          if (state.taken_at[symbol][count - 1] <= state.filled_time[queue_index])
            break;
          if (starts_sweep(state, symbol, side, count))
            sweep_edge = state.taken_at[symbol][count - 1];
        end
        if (sweep_edge >= 0 && at - sweep_edge < SWEEP_CYCLES)
          fail(at, {$sformatf("MOVED beyond the floor %0d only %0d cycles after the update taken at %0d, ", floor,
                              at - sweep_edge, sweep_edge),
                    $sformatf("before its sweep could end: %s", describe(word))});
        if (sweep_edge >= 0)
          for (int slot = 0; slot < SLOTS; slot++)
            if (state.held[slot] && symbol_of(state.slot_listing[slot]) == symbol && state.slot_side[slot] == side
                && legal_throughout(state, symbol, side, state.slot_limit[slot], found, high))
              fail(at, $sformatf("MOVED beyond the floor %0d before the release of slot %0d, limit %0d: %s", floor,
                                 slot, state.slot_limit[slot], describe(word)));
      end

      state.applied[symbol] = found;
      state.move_queue(symbol, side, price);
    endfunction

    // Tell whether a limit is legal against every band and quote from one update count to another
    function bit legal_throughout(slice_model state, int symbol, bit side, int limit, int first, int last);
      for (int count = first; count <= last; count++)
        if (!is_legal(state.book_at(symbol, count), side, limit))
          return 0;
      return 1;
    endfunction

    // Check that a RELEASED frees a resting order whose limit was legal at some moment
    function void check_released(int slice, logic [127:0] word, longint at);
      slice_model state;
      int slot;
      int symbol;
      int low;
      int high;
      int found;
      logic [127:0] expected;
      state = model.slices[slice];
      slot = word_handle(word) & 12'h1FF;
      released_log.push_back('{at, word});
      if (!state.held[slot]) begin
        fail(at, $sformatf("RELEASED of a free slot: %s", describe(word)));
        return;
      end
      expected = make_word(EV_RELEASED, 2'd0, word_handle(word), state.slot_listing[slot], state.slot_side[slot],
                           state.slot_limit[slot], 24'd0, state.slot_id[slot]);
      if (without_sequence(word) != expected)
        fail(at, $sformatf("RELEASED expected %s, seen %s", describe(expected), describe(word)));
      symbol = symbol_of(state.slot_listing[slot]);
      low = state.applied[symbol];
      high = state.taken_by(symbol, at - 1);
      found = -1;
      for (int count = low; count <= high && found < 0; count++)
        if (is_legal(state.book_at(symbol, count), state.slot_side[slot], state.slot_limit[slot]))
          found = count;
      if (found < 0) begin
        fail(at, $sformatf("RELEASED an order whose limit is not legal (first illegal price now %0d): %s",
                           first_illegal(state.book_at(symbol, high), state.slot_side[slot]), describe(word)));
        found = low;
      end
      state.applied[symbol] = found;
      state.free(slot);
    endfunction

    // Check the end state once no order, update, sweep, release or MOVED is left
    function void check_quiet(longint at);
      slice_model state;
      book_t book;
      int queue_index;
      int symbol;
      foreach (waiting[slice])
        if (waiting[slice].size() != 0)
          fail(at, $sformatf("slice %0d: %0d orders never answered, the oldest taken at %0d: %s", slice,
                             waiting[slice].size(), waiting[slice][0].taken, describe_order(waiting[slice][0].word)));
      if (top_waiting.size() != 0)
        fail(at, $sformatf("%0d orders rejected at the top never answered, the oldest: %s", top_waiting.size(),
                           describe_order(top_waiting[0].word)));
      foreach (model.slices[slice]) begin
        state = model.slices[slice];
        for (int symbol_index = 0; symbol_index < SYMBOLS; symbol_index++) begin
          book = state.final_book(symbol_index);
          state.applied[symbol_index] = state.history[symbol_index].size() - 1;
          for (int side = 0; side < 2; side++) begin
            queue_index = state.queue_of(symbol_index, side);
            if (state.queue_size[queue_index] != 0
                && (state.sent_level[queue_index] != state.level_of(book, side) || state.joined_elsewhere[queue_index]))
              fail(at, {$sformatf("slice %0d listing %0d side %0d: %0d orders rest, ", slice,
                                  state.listing_of(symbol_index), side, state.queue_size[queue_index]),
                        $sformatf("last sent %0d, joined elsewhere %0d, level %0d", state.sent_level[queue_index],
                                  state.joined_elsewhere[queue_index], state.level_of(book, side))});
          end
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (!state.held[slot])
            continue;
          symbol = symbol_of(state.slot_listing[slot]);
          if (is_legal(state.final_book(symbol), state.slot_side[slot], state.slot_limit[slot]))
            fail(at, $sformatf("slice %0d slot %0d id 0x%08h limit %0d is legal but still rests", slice, slot,
                               state.slot_id[slot], state.slot_limit[slot]));
          if (state.slot_rest[slot] != state.level_of(state.final_book(symbol), state.slot_side[slot]))
            fail(at, $sformatf("slice %0d slot %0d id 0x%08h rests at %0d, not at its queue's level %0d", slice,
                               slot, state.slot_id[slot], state.slot_rest[slot],
                               state.level_of(state.final_book(symbol), state.slot_side[slot])));
        end
      end
    endfunction

    // Expected response of a write taken at one edge and answered at another
    function logic [1:0] write_response(logic [7:0] address, longint taken, longint answered);
      case ({address[7:2], 2'b00})
        REG_CTRL: return 2'd0;
        REG_TICK_SIZE: return model.tick_size_response(taken, answered);
        default: return 2'd2;
      endcase
    endfunction

    // Follow a write that the register block carried out
    function void apply_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint taken,
                              longint answered);
      if ({address[7:2], 2'b00} == REG_CTRL && strobe[0])
        model.set_control(data[1:0]);
      if ({address[7:2], 2'b00} == REG_TICK_SIZE)
        for (int lane = 0; lane < 3; lane++)
          if (strobe[lane])
            model.rule.tick_size[8 * lane +: 8] = data[8 * lane +: 8];
    endfunction

    function void check_write(longint at, logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                              logic [1:0] response, longint taken, longint answered);
      logic [1:0] expected;
      expected = write_response(address, taken, answered);
      if (expected == 2'd3) begin
        fail(at, $sformatf("scenario fault: TICK_SIZE write taken at %0d and answered at %0d as order entry changed",
                           taken, answered));
        return;
      end
      if (response != expected)
        fail(at, $sformatf("write 0x%08h strobe %b to 0x%02h taken at %0d: response %0d, expected %0d", data, strobe,
                           address, taken, response, expected));
      if (response == 2'd0)
        apply_write(address, data, strobe, taken, answered);
    endfunction

    // Check a read, the configuration always and status and counters when asked
    function void check_read(longint at, logic [7:0] address, logic [31:0] data, logic [1:0] response,
                             bit check_value);
      logic [31:0] expected;
      logic [7:0] offset;
      bit mapped;
      offset = {address[7:2], 2'b00};
      mapped = model.register_value(address, expected);
      if (response != (mapped ? 2'd0 : 2'd2))
        fail(at, $sformatf("read of 0x%02h: response %0d, expected %0d", address, response, mapped ? 0 : 2));
      if (!mapped && data != 0)
        fail(at, $sformatf("read of unmapped 0x%02h returned 0x%08h", address, data));
      if (mapped && (check_value || offset == REG_CTRL || offset == REG_TICK_SIZE || offset == REG_COPY)
          && offset != REG_DROPS && data != expected)
        fail(at, $sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, data, expected));
    endfunction

    // Pick a resting order of a slice at random position, and give its cancel
    function bit resting_cancel(int slice, int pick, output logic [127:0] word);
      slice_model state;
      int count;
      state = model.slices[slice];
      word = 0;
      if (state.held_count == 0)
        return 0;
      pick = pick % state.held_count;
      count = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (!state.held[slot])
          continue;
        if (count == pick) begin
          word = make_word(OP_CANCEL, 2'd0, {slice[2:0], slot[8:0]}, state.slot_listing[slot],
                           state.slot_side[slot], 24'd0, 24'd0, state.slot_id[slot]);
          return 1;
        end
        count++;
      end
      return 0;
    endfunction

  endclass

endpackage
