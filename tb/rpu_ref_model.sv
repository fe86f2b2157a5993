// Reprice subsystem reference model
package rpu_ref_model;

  // Sizes
  localparam int SLICES = 8;
  localparam int SLOTS = 512;
  localparam int SYMBOLS = 256;
  localparam int QUEUES = 2 * SYMBOLS;
  localparam int UPDATE_WAIT_LIMIT = 16;

  // Opcodes, update kinds, event types and reasons
  localparam logic [3:0] OP_NEW = 4'd1;
  localparam logic [3:0] OP_CANCEL = 4'd2;
  localparam logic [1:0] KIND_BAND = 2'd1;
  localparam logic [1:0] KIND_QUOTE = 2'd2;
  localparam logic [3:0] EV_ACCEPTED = 4'd1;
  localparam logic [3:0] EV_REPRICED = 4'd2;
  localparam logic [3:0] EV_MOVED = 4'd3;
  localparam logic [3:0] EV_RELEASED = 4'd4;
  localparam logic [3:0] EV_CANCELLED = 4'd5;
  localparam logic [3:0] EV_REJECTED = 4'd6;
  localparam logic [1:0] RJ_MALFORMED = 2'd0;
  localparam logic [1:0] RJ_OUTSIDE = 2'd1;
  localparam logic [1:0] RJ_FULL = 2'd2;
  localparam logic [1:0] RJ_UNKNOWN = 2'd3;

  // Prices
  localparam int NO_BID = 0;
  localparam int NO_OFFER = 24'hFFFFFF;
  localparam int BAND_LOW_DEFAULT = 0;
  localparam int BAND_HIGH_DEFAULT = 24'hFFFFFE;

  // Register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_TICK_SIZE = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_COPY = 8'h0C;
  localparam logic [7:0] REG_ORDERS = 8'h10;
  localparam logic [7:0] REG_EVENTS = 8'h14;
  localparam logic [7:0] REG_REJECTS = 8'h18;
  localparam logic [7:0] REG_UPDATES = 8'h1C;
  localparam logic [7:0] REG_DROPS = 8'h20;
  localparam logic [7:0] REG_RESTING = 8'h24;

  typedef struct {
    int low;
    int high;
    int bid;
    int ask;
  } book_t;

  // Order and event word fields
  function automatic logic [3:0] word_type(logic [127:0] word);
    return word[127:124];
  endfunction

  function automatic logic [15:0] word_sequence(logic [127:0] word);
    return word[123:108];
  endfunction

  function automatic logic [1:0] word_reason(logic [127:0] word);
    return word[107:106];
  endfunction

  function automatic logic [11:0] word_handle(logic [127:0] word);
    return word[105:94];
  endfunction

  function automatic logic [12:0] word_listing(logic [127:0] word);
    return word[93:81];
  endfunction

  function automatic logic word_side(logic [127:0] word);
    return word[80];
  endfunction

  function automatic logic [23:0] word_price(logic [127:0] word);
    return word[79:56];
  endfunction

  function automatic logic [23:0] word_quantity(logic [127:0] word);
    return word[55:32];
  endfunction

  function automatic logic [31:0] word_id(logic [127:0] word);
    return word[31:0];
  endfunction

  function automatic int symbol_of(logic [12:0] listing);
    return listing[10:3];
  endfunction

  function automatic logic [127:0] make_word(logic [3:0] kind, logic [1:0] reason, logic [11:0] handle,
                                             logic [12:0] listing, logic side, logic [23:0] price,
                                             logic [23:0] quantity, logic [31:0] id);
    return {kind, 16'h0000, reason, handle, listing, side, price, quantity, id};
  endfunction

  // Update word fields
  function automatic logic [1:0] update_kind(logic [63:0] word);
    return word[63:62];
  endfunction

  function automatic logic [12:0] update_listing(logic [63:0] word);
    return word[60:48];
  endfunction

  function automatic logic [63:0] make_update(logic [1:0] kind, logic [12:0] listing, logic [23:0] first,
                                              logic [23:0] second);
    return {kind, 1'b0, listing, first, second};
  endfunction

  function automatic string type_name(logic [3:0] kind);
    case (kind)
      EV_ACCEPTED: return "ACCEPTED";
      EV_REPRICED: return "REPRICED";
      EV_MOVED: return "MOVED";
      EV_RELEASED: return "RELEASED";
      EV_CANCELLED: return "CANCELLED";
      EV_REJECTED: return "REJECTED";
      default: return $sformatf("type%0d", kind);
    endcase
  endfunction

  function automatic string describe(logic [127:0] word);
    return $sformatf("%s seq %0d reason %0d handle 0x%03h listing %0d side %0d price %0d qty %0d id 0x%08h",
                     type_name(word_type(word)), word_sequence(word), word_reason(word), word_handle(word),
                     word_listing(word), word_side(word), word_price(word), word_quantity(word),
                     word_id(word));
  endfunction

  function automatic string describe_order(logic [127:0] word);
    string opcode;
    case (word_type(word))
      OP_NEW: opcode = "NEW";
      OP_CANCEL: opcode = "CANCEL";
      default: opcode = $sformatf("opcode%0d", word_type(word));
    endcase
    return $sformatf("%s handle 0x%03h listing %0d side %0d price %0d qty %0d id 0x%08h", opcode, word_handle(word),
                     word_listing(word), word_side(word), word_price(word), word_quantity(word), word_id(word));
  endfunction

  // Repricing rule, on integers so that U + 1 and L - 1 do not wrap
  function automatic book_t default_book();
    book_t book;
    book.low = BAND_LOW_DEFAULT;
    book.high = BAND_HIGH_DEFAULT;
    book.bid = NO_BID;
    book.ask = NO_OFFER;
    return book;
  endfunction

  function automatic bit must_reprice(book_t book, bit side, int price);
    if (side == 0)
      return (price >= book.ask) || (price > book.high);
    return (price <= book.bid) || (price < book.low);
  endfunction

  // Far-side price at which a locking or crossing order rests, before the band bound
  function automatic int far_side_rest(bit side, int far, bit tick_inside, int tick);
    if (!tick_inside)
      return far;
    if (side == 0)
      return (far > tick) ? far - tick : ((far == 0) ? 0 : 1);
    if (far + tick < NO_OFFER)
      return far + tick;
    return (far == NO_OFFER) ? NO_OFFER : NO_OFFER - 1;
  endfunction

  function automatic int level(book_t book, bit side, bit tick_inside, int tick);
    int far;
    if (side == 0) begin
      far = far_side_rest(side, book.ask, tick_inside, tick);
      return (far < book.high) ? far : book.high;
    end
    far = far_side_rest(side, book.bid, tick_inside, tick);
    return (far > book.low) ? far : book.low;
  endfunction

  function automatic int first_illegal(book_t book, bit side);
    if (side == 0)
      return (book.ask < book.high + 1) ? book.ask : book.high + 1;
    return (book.bid > book.low - 1) ? book.bid : book.low - 1;
  endfunction

  function automatic bit is_legal(book_t book, bit side, int limit);
    if (side == 0)
      return limit < first_illegal(book, side);
    return limit > first_illegal(book, side);
  endfunction

  // True when a price is more aggressive than another for its side
  function automatic bit more_aggressive(bit side, int price, int than);
    if (side == 0)
      return price > than;
    return price < than;
  endfunction

  // Repricing rule of the design under test, and the tick size that it reads
  class pricing;
    bit tick_inside;
    logic [23:0] tick_size;

    function new();
      tick_inside = 0;
      tick_size = 24'd1;
    endfunction

    function string name();
      return tick_inside ? "one tick inside" : "base";
    endfunction

    function int level_of(book_t book, bit side);
      return level(book, side, tick_inside, tick_size);
    endfunction

    // Price at which a locking or crossing order rests when the far side sets its level
    function int at_far_side(bit side, int far);
      return far_side_rest(side, far, tick_inside, tick_size);
    endfunction
  endclass

  // State of one slice, advanced in the order in which the slice made its events
  class slice_model;
    int index;
    logic [1:0] copy;
    pricing rule;

    // Resting orders by slot
    bit held[SLOTS];
    logic [12:0] slot_listing[SLOTS];
    bit slot_side[SLOTS];
    int slot_limit[SLOTS];
    int slot_rest[SLOTS];
    logic [23:0] slot_quantity[SLOTS];
    logic [31:0] slot_id[SLOTS];
    int held_count;

    // Queues by {symbol, side}
    int queue_size[QUEUES];
    int sent_level[QUEUES];
    bit joined_elsewhere[QUEUES];
    longint filled_time[QUEUES];

    // Band and quote of each symbol after k updates, and the edge at which update k was taken
    book_t history[SYMBOLS][$];
    longint taken_at[SYMBOLS][$];
    int applied[SYMBOLS];

    function new(int index, logic [1:0] copy, pricing rule);
      this.index = index;
      this.copy = copy;
      this.rule = rule;
      reset();
    endfunction

    function int level_of(book_t book, bit side);
      return rule.level_of(book, side);
    endfunction

    function void reset();
      foreach (held[slot])
        held[slot] = 0;
      held_count = 0;
      foreach (queue_size[queue_index]) begin
        queue_size[queue_index] = 0;
        sent_level[queue_index] = 0;
        joined_elsewhere[queue_index] = 0;
        filled_time[queue_index] = 0;
      end
      foreach (history[symbol]) begin
        history[symbol].delete();
        history[symbol].push_back(default_book());
        taken_at[symbol].delete();
        applied[symbol] = 0;
      end
    endfunction

    function logic [12:0] listing_of(int symbol);
      return {copy, symbol[7:0], index[2:0]};
    endfunction

    function int queue_of(int symbol, bit side);
      return 2 * symbol + side;
    endfunction

    // Record an update that reached this slice
    function void add_update(logic [63:0] word, longint edge_index);
      int symbol;
      book_t book;
      symbol = symbol_of(update_listing(word));
      book = history[symbol][history[symbol].size() - 1];
      if (update_kind(word) == KIND_BAND) begin
        book.low = word[47:24];
        book.high = word[23:0];
      end else begin
        book.bid = word[47:24];
        book.ask = word[23:0];
      end
      history[symbol].push_back(book);
      taken_at[symbol].push_back(edge_index);
    endfunction

    function book_t book_at(int symbol, int count);
      return history[symbol][count];
    endfunction

    function book_t final_book(int symbol);
      return history[symbol][history[symbol].size() - 1];
    endfunction

    // Count the updates of a symbol taken at or before an edge
    function int taken_by(int symbol, longint edge_index);
      int count;
      count = 0;
      foreach (taken_at[symbol][position])
        if (taken_at[symbol][position] <= edge_index)
          count = position + 1;
      return count;
    endfunction

    function int lowest_free();
      for (int slot = 0; slot < SLOTS; slot++)
        if (!held[slot])
          return slot;
      return -1;
    endfunction

    // Predict the event of a NEW priced against the symbol's first count updates
    function logic [127:0] predict_new(logic [127:0] order, int count);
      int symbol;
      bit side;
      int price;
      int slot;
      book_t book;
      logic [127:0] event_word;
      symbol = symbol_of(word_listing(order));
      side = word_side(order);
      price = word_price(order);
      book = history[symbol][count];
      event_word = {EV_ACCEPTED, 18'h0, order[105:0]};
      if (!must_reprice(book, side, price))
        return event_word;
      slot = lowest_free();
      if (slot < 0) begin
        event_word[127:124] = EV_REJECTED;
        event_word[107:106] = RJ_FULL;
        return event_word;
      end
      event_word[127:124] = EV_REPRICED;
      event_word[105:94] = {index[2:0], slot[8:0]};
      event_word[79:56] = level_of(book, side);
      return event_word;
    endfunction

    // Predict the event of a CANCEL
    function logic [127:0] predict_cancel(logic [127:0] order);
      int slot;
      slot = word_handle(order) & 12'h1FF;
      if (held[slot] && slot_id[slot] == word_id(order) && slot_listing[slot] == word_listing(order)
          && slot_side[slot] == word_side(order))
        return make_word(EV_CANCELLED, 2'd0, word_handle(order), slot_listing[slot], slot_side[slot], 24'd0,
                         slot_quantity[slot], slot_id[slot]);
      return {EV_REJECTED, 16'h0, RJ_UNKNOWN, order[105:0]};
    endfunction

    // Place a REPRICED order in its slot and queue
    function void rest(logic [127:0] order, logic [127:0] event_word, longint edge_index);
      int slot;
      int queue_index;
      int price;
      slot = word_handle(event_word) & 12'h1FF;
      price = word_price(event_word);
      queue_index = queue_of(symbol_of(word_listing(event_word)), word_side(event_word));
      held[slot] = 1;
      held_count++;
      slot_listing[slot] = word_listing(event_word);
      slot_side[slot] = word_side(event_word);
      slot_limit[slot] = word_price(order);
      slot_rest[slot] = price;
      slot_quantity[slot] = word_quantity(event_word);
      slot_id[slot] = word_id(event_word);
      if (queue_size[queue_index] == 0) begin
        sent_level[queue_index] = price;
        joined_elsewhere[queue_index] = 0;
        filled_time[queue_index] = edge_index;
      end else if (price != sent_level[queue_index]) begin
        joined_elsewhere[queue_index] = 1;
      end
      queue_size[queue_index]++;
    endfunction

    // Free a slot after CANCELLED or RELEASED
    function void free(int slot);
      held[slot] = 0;
      held_count--;
      queue_size[queue_of(symbol_of(slot_listing[slot]), slot_side[slot])]--;
    endfunction

    // Find the least aggressive price at which an order of a queue rests
    function int floor_price(int symbol, bit side);
      int floor;
      floor = (side == 0) ? 32'h7FFFFFFF : -1;
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[slot] && symbol_of(slot_listing[slot]) == symbol && slot_side[slot] == side)
          if ((side == 0 && slot_rest[slot] < floor) || (side == 1 && slot_rest[slot] > floor))
            floor = slot_rest[slot];
      return floor;
    endfunction

    // Give every resting order of a queue the level of its MOVED
    function void move_queue(int symbol, bit side, int price);
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[slot] && symbol_of(slot_listing[slot]) == symbol && slot_side[slot] == side)
          slot_rest[slot] = price;
      sent_level[queue_of(symbol, side)] = price;
      joined_elsewhere[queue_of(symbol, side)] = 0;
    endfunction

    // Find the tightest limit among the resting orders of a queue
    function int tightest_limit(int symbol, bit side);
      int tightest;
      tightest = (side == 0) ? 32'h7FFFFFFF : -1;
      for (int slot = 0; slot < SLOTS; slot++)
        if (held[slot] && symbol_of(slot_listing[slot]) == symbol && slot_side[slot] == side)
          if ((side == 0 && slot_limit[slot] < tightest) || (side == 1 && slot_limit[slot] > tightest))
            tightest = slot_limit[slot];
      return tightest;
    endfunction

  endclass

  // Configuration, counters and routing of one copy
  class rpu_model;
    logic [1:0] copy;
    logic [1:0] control;
    bit entry_quiet;
    longint entry_changes[$];
    pricing rule;
    logic [31:0] orders;
    logic [31:0] events;
    logic [31:0] rejects;
    logic [31:0] updates;
    logic [15:0] next_sequence;
    slice_model slices[SLICES];

    function new(logic [1:0] copy);
      this.copy = copy;
      rule = new();
      foreach (slices[index])
        slices[index] = new(index, copy, rule);
      reset();
    endfunction

    function void reset();
      control = 2'b11;
      entry_quiet = 0;
      entry_changes.delete();
      rule.tick_size = 24'd1;
      orders = 0;
      events = 0;
      rejects = 0;
      updates = 0;
      next_sequence = 0;
      foreach (slices[index])
        slices[index].reset();
    endfunction

    // Follow CTRL after a write
    function void set_control(logic [1:0] value);
      control = value;
    endfunction

    // Follow order entry at each edge. It is quiet while ord_ready is low and every order taken has been
    // answered by its first event.
    function void note_entry(longint edge_index, bit quiet);
      if (quiet == entry_quiet)
        return;
      entry_quiet = quiet;
      entry_changes.push_back(edge_index);
    endfunction

    function bit entry_quiet_at(longint edge_index);
      bit quiet;
      quiet = entry_quiet;
      for (int position = entry_changes.size() - 1; position >= 0 && entry_changes[position] > edge_index; position--)
        quiet = !quiet;
      return quiet;
    endfunction

    // Give the response to a TICK_SIZE write, which needs CTRL bit 0 clear, order entry quiet and no order
    // resting. The write is decided somewhere between the edges at which it was taken and answered, and
    // ord_ready is sampled one cycle late, so 3 marks a write during which order entry changed.
    function logic [1:0] tick_size_response(longint taken, longint answered);
      if (control[0] || resting() != 0)
        return 2'd2;
      foreach (entry_changes[position])
        if (entry_changes[position] >= taken - 1 && entry_changes[position] <= answered)
          return 2'd3;
      return entry_quiet_at(taken - 1) ? 2'd0 : 2'd2;
    endfunction

    // Give the top's REJECTED reason for an order, or -1 when it goes to its slice
    function int top_reason(logic [127:0] order);
      logic [3:0] opcode;
      opcode = word_type(order);
      if (opcode != OP_NEW && opcode != OP_CANCEL)
        return RJ_MALFORMED;
      if (opcode == OP_NEW && (word_price(order) == 24'h000000 || word_price(order) == 24'hFFFFFF))
        return RJ_MALFORMED;
      if (opcode == OP_CANCEL && word_handle(order)[11:9] != word_listing(order)[2:0])
        return RJ_MALFORMED;
      if (word_listing(order)[12:11] != copy)
        return RJ_OUTSIDE;
      return -1;
    endfunction

    // Tell whether an update passes the top to its slice
    function bit update_passes(logic [63:0] word);
      if (update_kind(word) != KIND_BAND && update_kind(word) != KIND_QUOTE)
        return 0;
      if (update_listing(word)[12:11] != copy)
        return 0;
      return control[1];
    endfunction

    function int resting();
      int total;
      total = 0;
      foreach (slices[index])
        total += slices[index].held_count;
      return total;
    endfunction

    // Expected read data of a register at quiescence, and whether the offset exists
    function bit register_value(logic [7:0] address, output logic [31:0] value);
      value = 0;
      case ({address[7:2], 2'b00})
        REG_CTRL: value = {30'd0, control};
        REG_TICK_SIZE: value = {8'd0, rule.tick_size};
        REG_STATUS: value = {30'd0, 1'b0, resting() == 0};
        REG_COPY: value = {30'd0, copy};
        REG_ORDERS: value = orders;
        REG_EVENTS: value = events;
        REG_REJECTS: value = rejects;
        REG_UPDATES: value = updates;
        REG_DROPS: value = 0;
        REG_RESTING: value = resting();
        default: return 0;
      endcase
      return 1;
    endfunction

  endclass

endpackage
