// Reprice subsystem stimulus
package rpu_stimulus;

  import rpu_ref_model::*;
  import rpu_scoreboard::*;

  typedef struct {
    int tag;
    logic [127:0] word;
    longint at;
  } order_item_t;

  typedef struct {
    logic [63:0] word;
    longint at;
  } update_item_t;

  // Orders and updates queued for the ports, and the words that make them
  class stimulus;
    scoreboard sb;
    logic [1:0] copy;
    int unsigned seed;
    int next_tag;
    logic [31:0] next_id;
    order_item_t order_fifo[$];
    update_item_t update_fifo[$];
    bit cancel_sent[logic [31:0]];

    function new(scoreboard sb);
      this.sb = sb;
      copy = 2'd0;
      seed = 32'h2545F491;
      next_tag = 0;
      next_id = 32'h00000001;
    endfunction

    // Bench random numbers, independent of the simulator's seed
    function int unsigned random_word();
      seed ^= seed << 13;
      seed ^= seed >> 17;
      seed ^= seed << 5;
      return seed;
    endfunction

    function int random_below(int limit);
      return random_word() % limit;
    endfunction

    function logic [127:0] random_wide();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    // Order words
    function logic [12:0] listing_for(int slice, int symbol);
      return {copy, symbol[7:0], slice[2:0]};
    endfunction

    function logic [31:0] fresh_id();
      next_id = next_id + 32'd1 + (random_word() & 32'h3);
      return next_id;
    endfunction

    function logic [127:0] new_word(int slice, int symbol, bit side, int price, int quantity,
                                             logic [31:0] id);
      logic [127:0] word;
      word = make_word(OP_NEW, 2'(random_word()), 12'(random_word()), listing_for(slice, symbol), side, price[23:0],
                       quantity[23:0], id);
      word[123:108] = 16'(random_word());
      return word;
    endfunction

    function logic [127:0] cancel_word(logic [11:0] handle, logic [12:0] listing, bit side,
                                                logic [31:0] id);
      logic [127:0] word;
      word = make_word(OP_CANCEL, 2'(random_word()), handle, listing, side, 24'(random_word()), 24'(random_word()),
                       id);
      word[123:108] = 16'(random_word());
      return word;
    endfunction

    // Cancel of a REPRICED event's order
    function logic [127:0] cancel_of(logic [127:0] repriced);
      return cancel_word(word_handle(repriced), word_listing(repriced), word_side(repriced), word_id(repriced));
    endfunction

    function int send(logic [127:0] word, longint at = 0);
      order_item_t item;
      item.tag = next_tag;
      item.word = word;
      item.at = at;
      next_tag++;
      order_fifo.push_back(item);
      return item.tag;
    endfunction

    function void send_update(logic [63:0] word, longint at = 0);
      update_item_t item;
      item.word = word;
      item.at = at;
      update_fifo.push_back(item);
    endfunction

    function void band(int slice, int symbol, int low, int high, longint at = 0);
      send_update(make_update(KIND_BAND, listing_for(slice, symbol), low[23:0], high[23:0]), at);
    endfunction

    function void quote(int slice, int symbol, int bid, int ask, longint at = 0);
      send_update(make_update(KIND_QUOTE, listing_for(slice, symbol), bid[23:0], ask[23:0]), at);
    endfunction

    function book_t book_of(int slice, int symbol);
      return sb.model.slices[slice].final_book(symbol);
    endfunction

    function bit answered(int tag);
      return sb.records.exists(tag) && sb.records[tag].answered >= 0;
    endfunction

    function logic [127:0] answer_of(int tag);
      if (!answered(tag))
        return '0;
      return sb.records[tag].answer;
    endfunction

    function int pick_slice(int slice_mask);
      int slice;
      do
        slice = random_below(SLICES);
      while (!slice_mask[slice]);
      return slice;
    endfunction

    // Make one order of a random mix of passive NEW, repriced NEW and CANCEL of a resting order
    function logic [127:0] random_order(int slice_mask, int symbols, int passive_pct, int repriced_pct);
      int slice;
      int symbol;
      int roll;
      bit side;
      int price;
      book_t book;
      logic [127:0] word;
      slice = pick_slice(slice_mask);
      roll = random_below(100);
      if (roll >= passive_pct + repriced_pct && sb.resting_cancel(slice, random_below(1 << 20), word)
          && !cancel_sent.exists(word_id(word))) begin
        cancel_sent[word_id(word)] = 1;
        return word;
      end
      symbol = random_below(symbols);
      side = random_below(2);
      book = book_of(slice, symbol);
      if (roll < passive_pct) begin
        if (side == 0)
          price = ((book.ask - 1 < book.high) ? book.ask - 1 : book.high) - random_below(30);
        else
          price = ((book.bid + 1 > book.low) ? book.bid + 1 : book.low) + random_below(30);
      end else begin
        if (side == 0)
          price = first_illegal(book, 0) + random_below(40);
        else
          price = first_illegal(book, 1) - random_below(40);
      end
      if (price < 1)
        price = 1;
      if (price > 24'hFFFFFE)
        price = 24'hFFFFFE;
      return new_word(slice, symbol, side, price, 1 + random_below(1000000), fresh_id());
    endfunction

    // Move a random symbol's quote or band a little
    function void random_update(int slice_mask, int symbols);
      int slice;
      int symbol;
      int middle;
      int spread;
      book_t book;
      slice = pick_slice(slice_mask);
      symbol = random_below(symbols);
      book = book_of(slice, symbol);
      if (random_below(4) != 0) begin
        middle = (book.bid + book.ask) / 2 + random_below(31) - 15;
        spread = 3 + random_below(12);
        quote(slice, symbol, middle - spread, middle + spread);
      end else begin
        middle = (book.low + book.high) / 2 + random_below(41) - 20;
        spread = 20 + random_below(400);
        band(slice, symbol, middle - spread, middle + spread);
      end
    endfunction

    function longint moved_after(int slice, int symbol, bit side, int price, longint after);
      foreach (sb.moved_log[position])
        if (sb.moved_log[position].at > after && word_listing(sb.moved_log[position].word) == listing_for(slice, symbol)
            && word_side(sb.moved_log[position].word) == side && word_price(sb.moved_log[position].word) == price)
          return sb.moved_log[position].at;
      return -1;
    endfunction

    function bit was_released(logic [31:0] id);
      foreach (sb.released_log[position])
        if (word_id(sb.released_log[position].word) == id)
          return 1;
      return 0;
    endfunction

  endclass

endpackage
