// Reprice subsystem testbench
module rpu_tb;

  import rpu_ref_model::*;
  import rpu_scoreboard::*;
  import rpu_stimulus::*;

  // Design ports
  logic clk = 1'b0;
  logic axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
  logic [1:0] copy_id = 2'd0;
  logic ord_valid = 1'b0;
  logic ord_ready;
  logic [127:0] ord_data = '0;
  logic bq_valid = 1'b0;
  logic [63:0] bq_data = '0;
  logic evt_valid;
  logic [127:0] evt_data;
  logic evt_credit = 1'b0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [7:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [7:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  rpu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aclk    (axi_aclk),
    .axi_aresetn (axi_aresetn),
    .copy_id     (copy_id),
    .ord_valid   (ord_valid),
    .ord_ready   (ord_ready),
    .ord_data    (ord_data),
    .bq_valid    (bq_valid),
    .bq_data     (bq_data),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_credit  (evt_credit),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    ()
  );

  // Update at the pins to MOVED at the pins for a sweep that releases nothing, in an otherwise idle slice:
  // 256 cycles of reads and the path through both ports, about 290 cycles in all
  localparam int SWEEP_BOUND = 330;

  // Length of the idle run's quiet window
  localparam int IDLE_CYCLES = 4000;

  // Run state
  real period_ns = 1.25;
  string test_name = "";
  string rule_name = "base";
  scoreboard sb;
  longint cycle = 0;
  int error_limit = 8;
  longint watchdog_cycles = 20000;
  stimulus stim;

  // Port policy
  int update_holds = 0;
  int credits_held = 0;
  int credit_target = 0;
  int credit_grants = 0;
  longint entry_closed_from = -1;
  longint orders_taken = 0;
  longint last_update_edge = -1;
  bit reset_seen = 1'b0;
  bit reset_seen_before = 1'b0;
  bit stop_traffic = 1'b0;
  bit judging = 1'b0;
  int update_backlog[SLICES] = '{default: 0};
  bit update_burst = 1'b0;

  // Clocks, with axi_aclk rising on every other rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Short names for the stimulus
  function automatic int unsigned random_word();
    return stim.random_word();
  endfunction

  function automatic int random_below(int limit);
    return stim.random_below(limit);
  endfunction

  function automatic logic [127:0] random_wide();
    return stim.random_wide();
  endfunction

  function automatic logic [12:0] listing_for(int slice, int symbol);
    return stim.listing_for(slice, symbol);
  endfunction

  function automatic logic [31:0] fresh_id();
    return stim.fresh_id();
  endfunction

  function automatic logic [127:0] new_word(int slice, int symbol, bit side, int price, int quantity,
                                           logic [31:0] id);
    return stim.new_word(slice, symbol, side, price, quantity, id);
  endfunction

  function automatic logic [127:0] cancel_word(logic [11:0] handle, logic [12:0] listing, bit side,
                                              logic [31:0] id);
    return stim.cancel_word(handle, listing, side, id);
  endfunction

  function automatic logic [127:0] cancel_of(logic [127:0] repriced);
    return stim.cancel_of(repriced);
  endfunction

  function automatic int send(logic [127:0] word, longint at = 0);
    return stim.send(word, at);
  endfunction

  function automatic void send_update(logic [63:0] word, longint at = 0);
    stim.send_update(word, at);
  endfunction

  function automatic void band(int slice, int symbol, int low, int high, longint at = 0);
    stim.band(slice, symbol, low, high, at);
  endfunction

  function automatic void quote(int slice, int symbol, int bid, int ask, longint at = 0);
    stim.quote(slice, symbol, bid, ask, at);
  endfunction

  function automatic book_t book_of(int slice, int symbol);
    return stim.book_of(slice, symbol);
  endfunction

  function automatic bit answered(int tag);
    return stim.answered(tag);
  endfunction

  function automatic logic [127:0] answer_of(int tag);
    return stim.answer_of(tag);
  endfunction

  function automatic logic [127:0] random_order(int slice_mask, int symbols, int passive_pct, int repriced_pct);
    return stim.random_order(slice_mask, symbols, passive_pct, repriced_pct);
  endfunction

  function automatic void random_update(int slice_mask, int symbols);
    stim.random_update(slice_mask, symbols);
  endfunction

  function automatic longint moved_after(int slice, int symbol, bit side, int price, longint after);
    return stim.moved_after(slice, symbol, side, price, after);
  endfunction

  function automatic bit was_released(logic [31:0] id);
    return stim.was_released(id);
  endfunction

  // Prices at which a locking buy or sell rests when the ask or the bid sets its level, under the run's rule
  function automatic int at_ask(int ask);
    return sb.model.rule.at_far_side(0, ask);
  endfunction

  function automatic int at_bid(int bid);
    return sb.model.rule.at_far_side(1, bid);
  endfunction

  function automatic int level_now(int slice, int symbol, bit side);
    return sb.model.rule.level_of(book_of(slice, symbol), side);
  endfunction

  task automatic end_run();
    if (sb.errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL: %0d errors in run %s", sb.errors, test_name);
    $error("run %s failed", test_name);
    $finish;
  endtask

  // Sample the ports and drive the next cycle at every rising edge
  // Nothing is judged before the first reset has acted
  always @(posedge clk) begin
    if (judging)
      port_edge();
    else
      reset_seen = rst_n;
    cycle <= cycle + 1;
  end

  task automatic port_edge();
    bit reset_now;
    order_item_t item;
    reset_now = rst_n;

    // Check the ports in and right after core reset
    if (!reset_seen) begin
      if (evt_valid)
        sb.fail(cycle, "evt_valid high in a cycle that started in core reset");
      if (ord_ready)
        sb.fail(cycle, "ord_ready high in a cycle that started in core reset");
    end else if (!reset_seen_before && !ord_ready) begin
      sb.fail(cycle, "ord_ready low in the first cycle after core reset");
    end

    // Count event credits
    if (evt_credit)
      credits_held++;
    if (evt_valid) begin
      credits_held--;
      if (credits_held < 0) begin
        sb.fail(cycle, "event sent without a credit");
        credits_held = 0;
      end
      sb.event_seen(evt_data, cycle);
    end
    if (credits_held > 255)
      sb.fail(cycle, "bench fault: more than 255 credits granted");

    // Take an order
    if (ord_valid && ord_ready) begin
      item = stim.order_fifo.pop_front();
      if (entry_closed_from >= 0 && cycle >= entry_closed_from)
        sb.fail(cycle, "order taken while order entry is disabled");
      sb.order_taken(item.tag, item.word, cycle);
      orders_taken++;
    end

    // Take an update, except in core reset, which drops it
    if (bq_valid && reset_now) begin
      if (!reset_seen)
        sb.fail(cycle, "bench fault: update offered at the first edge after core reset");
      sb.update_taken(bq_data, cycle);
      last_update_edge = cycle;
    end

    if (!reset_now) begin
      sb.core_reset();
      credits_held = 0;
    end
    sb.entry_seen(ord_ready, cycle);
    reset_seen_before = reset_seen;
    reset_seen = reset_now;

    // Offer the next order, and keep an offered order until it is taken
    if (!(ord_valid && !ord_ready)) begin
      if (stim.order_fifo.size() != 0 && stim.order_fifo[0].at <= cycle + 1) begin
        ord_valid <= 1'b1;
        ord_data <= stim.order_fifo[0].word;
      end else begin
        ord_valid <= 1'b0;
        ord_data <= random_wide();
      end
    end

    // Offer the next update, keeping each slice's update FIFO well short of full unless a burst is wanted
    if (cycle % 3 == 0)
      foreach (update_backlog[slice])
        if (update_backlog[slice] > 0)
          update_backlog[slice]--;
    if (update_holds == 0 && stim.update_fifo.size() != 0 && stim.update_fifo[0].at <= cycle + 1
        && (update_burst || update_backlog[stim.update_fifo[0].word[50:48]] < 8)) begin
      bq_valid <= 1'b1;
      bq_data <= stim.update_fifo[0].word;
      update_backlog[stim.update_fifo[0].word[50:48]]++;
      void'(stim.update_fifo.pop_front());
    end else begin
      bq_valid <= 1'b0;
      bq_data <= {random_word(), random_word()};
    end

    // Return event credits
    if (reset_now && credit_grants > 0) begin
      evt_credit <= 1'b1;
      credit_grants--;
    end else begin
      evt_credit <= reset_now && credits_held < credit_target;
    end

    if (sb.errors >= error_limit)
      end_run();
  endtask

  // Check AXI outputs in AXI reset, readys in core reset, and responses until taken
  bit axi_reset_seen = 1'b0;
  bit core_reset_at_axi = 1'b0;
  logic bvalid_before = 1'b0;
  logic bready_before = 1'b0;
  logic [1:0] bresp_before = 2'd0;
  logic rvalid_before = 1'b0;
  logic rready_before = 1'b0;
  logic [31:0] rdata_before = '0;
  logic [1:0] rresp_before = 2'd0;
  bit write_address_held = 1'b0;
  bit write_data_held = 1'b0;

  // Handshakes and outputs sampled at the last AXI edge, which tasks read between edges
  bit axi_seen_aw = 1'b0;
  bit axi_seen_w = 1'b0;
  bit axi_seen_ar = 1'b0;
  bit axi_seen_b = 1'b0;
  bit axi_seen_r = 1'b0;
  logic [1:0] axi_seen_bresp = 2'd0;
  logic [1:0] axi_seen_rresp = 2'd0;
  logic [31:0] axi_seen_rdata = '0;

  always @(posedge axi_aclk) begin
    if (judging)
      axi_port_edge();
    axi_reset_seen = axi_aresetn;
    core_reset_at_axi = rst_n;
  end

  task automatic axi_port_edge();
    axi_seen_aw = axi_awvalid && axi_awready;
    axi_seen_w = axi_wvalid && axi_wready;
    axi_seen_ar = axi_arvalid && axi_arready;
    axi_seen_b = axi_bvalid && axi_bready;
    axi_seen_r = axi_rvalid && axi_rready;
    axi_seen_bresp = axi_bresp;
    axi_seen_rresp = axi_rresp;
    axi_seen_rdata = axi_rdata;
    if (!axi_reset_seen) begin
      if (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid || axi_bresp != 0
          || axi_rresp != 0 || axi_rdata != 0)
        sb.fail(cycle, "AXI output high in a cycle that started in AXI reset");
    end else begin
      if (!core_reset_at_axi && (axi_awready || axi_wready || axi_arready))
        sb.fail(cycle, "AXI ready high in a cycle that started in core reset");
      if (bvalid_before && !bready_before && (!axi_bvalid || axi_bresp != bresp_before))
        sb.fail(cycle, "write response dropped or changed before it was taken");
      if (rvalid_before && !rready_before && (!axi_rvalid || axi_rdata != rdata_before || axi_rresp != rresp_before))
        sb.fail(cycle, "read response dropped or changed before it was taken");
      if (write_address_held && axi_awready)
        sb.fail(cycle, "axi_awready high while a write address is held");
      if (write_data_held && axi_wready)
        sb.fail(cycle, "axi_wready high while write data is held");
      if (axi_bvalid && axi_bresp != 2'd0 && axi_bresp != 2'd2)
        sb.fail(cycle, $sformatf("write response code %0d", axi_bresp));
      if (axi_rvalid && axi_rresp != 2'd0 && axi_rresp != 2'd2)
        sb.fail(cycle, $sformatf("read response code %0d", axi_rresp));
    end
    if (!axi_reset_seen || axi_bvalid && axi_bready) begin
      write_address_held = 1'b0;
      write_data_held = 1'b0;
    end
    if (axi_awvalid && axi_awready)
      write_address_held = 1'b1;
    if (axi_wvalid && axi_wready)
      write_data_held = 1'b1;
    bvalid_before = axi_bvalid;
    bready_before = axi_bready;
    bresp_before = axi_bresp;
    rvalid_before = axi_rvalid;
    rready_before = axi_rready;
    rdata_before = axi_rdata;
    rresp_before = axi_rresp;
  endtask

  // Watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    sb.fail(cycle, $sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
    end_run();
  end

  // Wait for falling edges, where stimulus is queued between edges
  task automatic step(int count = 1);
    repeat (count)
      @(negedge clk);
  endtask

  // Wait for the answer of one order
  task automatic wait_answer(int tag, int limit = 3000);
    longint start;
    start = cycle;
    while (!answered(tag)) begin
      if (cycle - start > limit) begin
        sb.fail(cycle, $sformatf("order %0d not answered within %0d cycles", tag, limit));
        return;
      end
      step();
    end
  endtask

  // Check that an order got the event that the scenario was built for
  task automatic expect_answer(int tag, logic [3:0] kind, int price = -1);
    logic [127:0] word;
    wait_answer(tag);
    word = answer_of(tag);
    if (word_type(word) != kind || (price >= 0 && word_price(word) != price))
      sb.fail(cycle, $sformatf("scenario expected %s at %0d (-1 for any price), seen %s", type_name(kind), price,
                               describe(word)));
  endtask

  // Wait until every queued update has been offered
  task automatic wait_updates();
    while (stim.update_fifo.size() != 0)
      step();
    step(2);
  endtask

  // Let the queued stimulus go out, while the design is still busy with it
  task automatic drain_stimulus();
    while (stim.order_fifo.size() != 0 || stim.update_fifo.size() != 0)
      step();
  endtask

  // Wait until every queued order is taken and answered
  task automatic wait_orders(int limit = 5000);
    longint start;
    start = cycle;
    while (stim.order_fifo.size() != 0 || sb.outstanding() != 0) begin
      if (cycle - start > limit) begin
        sb.fail(cycle, $sformatf("%0d orders queued and %0d waiting for events after %0d cycles", stim.order_fifo.size(),
                                 sb.outstanding(), limit));
        return;
      end
      step();
    end
  endtask

  // Count the RELEASED events of a symbol after an edge
  function automatic int released_after(int slice, int symbol, longint after);
    int count;
    count = 0;
    foreach (sb.released_log[position])
      if (sb.released_log[position].at > after
          && symbol_of(word_listing(sb.released_log[position].word)) == symbol
          && word_handle(sb.released_log[position].word)[11:9] == slice)
        count++;
    return count;
  endfunction

  // Wait for a MOVED, and give its delay from an edge
  task automatic wait_moved(int slice, int symbol, bit side, int price, longint after, int limit,
                            output longint delay);
    longint found;
    found = -1;
    while (found < 0 && cycle - after <= limit + 20) begin
      step();
      found = moved_after(slice, symbol, side, price, after);
    end
    delay = (found < 0) ? -1 : found - after;
    if (found < 0 || found - after > limit)
      sb.fail(cycle, $sformatf("MOVED listing %0d side %0d price %0d not seen within %0d cycles of edge %0d",
                               listing_for(slice, symbol), side, price, limit, after));
  endtask

  // Pass the next AXI edge and stop between edges
  task automatic axi_edge();
    @(posedge axi_aclk);
    @(negedge clk);
  endtask

  // Edges at which the last write was taken and answered
  longint axi_write_taken = -1;
  longint axi_write_answered = -1;

  // AXI write with each half offered after its own delay, and the response taken after a delay
  task automatic axi_write_body(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
                                input int address_delay, input int data_delay, input int response_delay);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    response = 2'd3;
    for (int position = 0; !(address_done && data_done); position++) begin
      if (position == address_delay) begin
        axi_awvalid = 1'b1;
        axi_awaddr = address;
      end
      if (position == data_delay) begin
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      axi_edge();
      if (axi_seen_aw && axi_awvalid) begin
        address_done = 1;
        axi_awvalid = 1'b0;
      end
      if (axi_seen_w && axi_wvalid) begin
        data_done = 1;
        axi_wvalid = 1'b0;
      end
      axi_write_taken = cycle - 1;
      if (position > 200) begin
        sb.fail(cycle, $sformatf("AXI write to 0x%02h not taken", address));
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
    end
    repeat (response_delay)
      axi_edge();
    axi_bready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (++waited > 200) begin
        sb.fail(cycle, $sformatf("AXI write to 0x%02h got no response", address));
        break;
      end
    end while (!axi_seen_b);
    axi_write_answered = cycle - 1;
    response = axi_seen_bresp;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read_body(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                               input int response_delay);
    int waited;
    waited = 0;
    data = '0;
    response = 2'd3;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    do begin
      axi_edge();
      if (++waited > 200) begin
        sb.fail(cycle, $sformatf("AXI read of 0x%02h not taken", address));
        axi_arvalid = 1'b0;
        return;
      end
    end while (!axi_seen_ar);
    axi_arvalid = 1'b0;
    repeat (response_delay)
      axi_edge();
    axi_rready = 1'b1;
    waited = 0;
    do begin
      axi_edge();
      if (++waited > 200) begin
        sb.fail(cycle, $sformatf("AXI read of 0x%02h got no response", address));
        break;
      end
    end while (!axi_seen_r);
    data = axi_seen_rdata;
    response = axi_seen_rresp;
    axi_rready = 1'b0;
  endtask

  // Offer a write and wait until both halves are taken
  task automatic axi_offer_write(logic [7:0] address, logic [31:0] data);
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    finish_write_offer();
  endtask

  task automatic finish_write_offer();
    for (int waited = 0; waited < 100 && (axi_awvalid || axi_wvalid); waited++) begin
      axi_edge();
      if (axi_seen_aw)
        axi_awvalid = 1'b0;
      if (axi_seen_w)
        axi_wvalid = 1'b0;
    end
    axi_write_taken = cycle - 1;
    if (axi_awvalid || axi_wvalid)
      sb.fail(cycle, "AXI write not taken");
  endtask

  // Take a write response
  task automatic axi_take_response(output logic [1:0] response);
    axi_bready = 1'b1;
    axi_edge();
    for (int waited = 0; waited < 100 && !axi_seen_b; waited++)
      axi_edge();
    if (!axi_seen_b)
      sb.fail(cycle, "AXI write got no response");
    axi_write_answered = cycle - 1;
    response = axi_seen_b ? axi_seen_bresp : 2'd3;
    axi_bready = 1'b0;
  endtask

  // Offer a read that must be taken at the next AXI edge, and take its data
  task automatic axi_read_at_once(logic [7:0] address, output logic [31:0] data, input string what);
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_edge();
    if (!axi_seen_ar)
      sb.fail(cycle, $sformatf("read offered in the first AXI cycle after %s not taken", what));
    for (int waited = 0; waited < 100 && !axi_seen_ar; waited++)
      axi_edge();
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    axi_edge();
    for (int waited = 0; waited < 100 && !axi_seen_r; waited++)
      axi_edge();
    data = axi_seen_rdata;
    if (!axi_seen_r || axi_seen_rresp != 2'd0)
      sb.fail(cycle, $sformatf("read after %s not answered OKAY", what));
    axi_rready = 1'b0;
  endtask

  // One process carries out every AXI access, so that the access code exists once
  int axi_request = 0;
  bit axi_request_done = 1'b0;
  bit axi_in_use = 1'b0;
  logic [7:0] axi_request_address;
  logic [31:0] axi_request_data;
  logic [3:0] axi_request_strobe;
  int axi_request_delays[3];
  logic [31:0] axi_reply_data;
  logic [1:0] axi_reply;

  initial begin
    forever begin
      while (axi_request == 0)
        @(negedge clk);
      if (axi_request == 1)
        axi_write_body(axi_request_address, axi_request_data, axi_request_strobe, axi_reply, axi_request_delays[0],
                       axi_request_delays[1], axi_request_delays[2]);
      else
        axi_read_body(axi_request_address, axi_reply_data, axi_reply, axi_request_delays[2]);
      axi_request = 0;
      axi_request_done = 1'b1;
    end
  end

  task automatic axi_access(int kind, logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int address_delay,
                            int data_delay, int response_delay);
    while (axi_in_use)
      @(negedge clk);
    axi_in_use = 1'b1;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_delays[0] = address_delay;
    axi_request_delays[1] = data_delay;
    axi_request_delays[2] = response_delay;
    axi_request_done = 1'b0;
    axi_request = kind;
    while (!axi_request_done)
      @(negedge clk);
    axi_in_use = 1'b0;
  endtask

  task automatic axi_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = 0);
    axi_access(1, address, data, strobe, address_delay, data_delay, response_delay);
    response = axi_reply;
  endtask

  task automatic axi_read(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          input int response_delay = 0);
    axi_access(2, address, '0, '0, 0, 0, response_delay);
    data = axi_reply_data;
    response = axi_reply;
  endtask

  // Write a register, check its response and follow it in the model
  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                int address_delay = 0, int data_delay = 0, int response_delay = 0);
    logic [1:0] response;
    if ({address[7:2], 2'b00} == REG_CTRL && strobe[0] && data[0])
      entry_closed_from = -1;
    update_holds++;
    axi_write(address, data, strobe, response, address_delay, data_delay, response_delay);
    sb.check_write(cycle, address, data, strobe, response, axi_write_taken, axi_write_answered);
    step(4);
    update_holds--;
    entry_closed_from = sb.model.control[0] ? -1 : cycle;
  endtask

  // Clear CTRL bit 0 and wait until order entry is quiet, so that a TICK_SIZE write may be carried out
  task automatic close_entry(logic [31:0] control);
    write_register(REG_CTRL, control);
    while (cycle - 1 < axi_write_answered + 34 || !sb.model.entry_quiet)
      step();
  endtask

  // Read a register and check it
  task automatic read_register(logic [7:0] address, output logic [31:0] data, input bit check_value = 0,
                               input int response_delay = 0);
    logic [1:0] response;
    axi_read(address, data, response, response_delay);
    sb.check_read(cycle, address, data, response, check_value);
  endtask

  // Compare status and counters with the model at quiescence
  task automatic check_counters();
    logic [31:0] data;
    read_register(REG_STATUS, data, 1);
    read_register(REG_ORDERS, data, 1);
    read_register(REG_EVENTS, data, 1);
    read_register(REG_REJECTS, data, 1);
    read_register(REG_UPDATES, data, 1);
    read_register(REG_RESTING, data, 1);
    read_register(REG_DROPS, data, 0);
    if (data < sb.drops_min || data > sb.drops_max)
      sb.fail(cycle, $sformatf("DROPS reads %0d, expected %0d to %0d", data, sb.drops_min, sb.drops_max));
    read_register(REG_CTRL, data, 1);
    read_register(REG_TICK_SIZE, data, 1);
  endtask

  // Wait until no order, update, sweep, release or MOVED is left, then check the end state
  task automatic settle_body(string label);
    logic [31:0] status;
    longint start;
    start = cycle;
    wait_updates();
    wait_orders();

    // STATUS does not cover updates still waiting in a slice
    while (cycle < last_update_edge + 64)
      step();
    status = 32'h2;
    while (status[1]) begin
      read_register(REG_STATUS, status);
      if (cycle - start > 40000) begin
        sb.fail(cycle, "STATUS still shows a sweep, release or MOVED pending");
        break;
      end
      if (status[1])
        step(32);
    end
    step(64);
    sb.check_quiet(cycle);
    check_counters();
    $display("cycle %0d: %s settled, %0d resting, %0d events so far", cycle, label, sb.model.resting(),
             sb.model.events);
  endtask

  // One process settles the design, so that the settling code exists once
  bit settle_requested = 1'b0;
  string settle_label;

  initial begin
    forever begin
      while (!settle_requested)
        @(negedge clk);
      settle_body(settle_label);
      settle_requested = 1'b0;
    end
  end

  task automatic settle(string label);
    settle_label = label;
    settle_requested = 1'b1;
    while (settle_requested)
      @(negedge clk);
  endtask

  // Hold or release core reset, and align changes to AXI edges when asked
  task automatic align_axi();
    @(negedge clk);
    if (cycle % 2 != 0)
      @(negedge clk);
  endtask

  task automatic core_reset(int cycles);
    align_axi();
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  // Start a run with both resets, and grant event credits
  task automatic start_run(logic [1:0] copy, int credits = 32);
    copy_id = copy;
    stim.copy = copy;
    sb.model.copy = copy;
    foreach (sb.model.slices[slice])
      sb.model.slices[slice].copy = copy;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    step(8);
    align_axi();
    judging = 1'b1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    credit_target = credits;
    step(4);
    $display("cycle %0d: run %s started, copy %0d, %s rule", cycle, test_name, copy, sb.model.rule.name());
  endtask

  // Give every listed symbol a band and a quote around a centre price
  task automatic setup_books(int slice_mask, int symbols, int centre);
    for (int symbol = 0; symbol < symbols; symbol++)
      for (int slice = 0; slice < SLICES; slice++)
        if (slice_mask[slice]) begin
          band(slice, symbol, centre - 500, centre + 500);
          quote(slice, symbol, centre - 10, centre + 10);
        end
    wait_updates();
  endtask

  // Offer one order in every cycle, and an update every so many cycles
  task automatic traffic(int cycles, int slice_mask, int symbols, int update_interval, int passive_pct,
                         int repriced_pct);
    for (int count = 0; count < cycles && !stop_traffic; count++) begin
      while (stim.order_fifo.size() < 3)
        void'(send(random_order(slice_mask, symbols, passive_pct, repriced_pct)));
      if (update_interval > 0 && count % update_interval == 0)
        random_update(slice_mask, symbols);
      step();
    end
  endtask

  // Run traffic beside the caller, counting the traffic processes still running. The count replaces
  // wait fork, for which Verilator emits C++ that does not compile once it splits the model's functions.
  int background_running = 0;

  task automatic background_traffic(int cycles, int slice_mask, int symbols, int update_interval, int passive_pct,
                                    int repriced_pct);
    background_running++;
    fork
      begin
        traffic(cycles, slice_mask, symbols, update_interval, passive_pct, repriced_pct);
        background_running--;
      end
    join_none
  endtask

  task automatic wait_background();
    while (background_running != 0)
      step();
  endtask

  // Offer a passive order of one symbol in every cycle until stop_traffic is set, beside the caller
  task automatic background_passive(int slice, int symbol);
    background_running++;
    fork
      begin
        for (int count = 0; !stop_traffic; count++) begin
          while (stim.order_fifo.size() < 3)
            void'(send(new_word(slice, symbol, count % 2, first_illegal(book_of(slice, symbol), count % 2)
                                                           + ((count % 2 == 0) ? -10 : 10), 5, fresh_id())));
          step();
        end
        background_running--;
      end
    join_none
  endtask

  // Drain a queue by cancels and level moves, so that a broken list or queue state shows in the events
  task automatic probe(int slice, int symbol);
    int slots[$];
    book_t book;
    slice_model state;
    state = sb.model.slices[slice];
    wait_orders();
    for (int side = 0; side < 2; side++) begin
      slots.delete();
      for (int slot = 0; slot < SLOTS; slot++)
        if (state.held[slot] && symbol_of(state.slot_listing[slot]) == symbol && state.slot_side[slot] == side)
          slots.push_back(slot);
      for (int position = slots.size() - 1; position >= 1; position--)
        void'(send(cancel_word({slice[2:0], slots[position][8:0]}, state.slot_listing[slots[position]], side,
                               state.slot_id[slots[position]])));
    end
    wait_orders();
    book = book_of(slice, symbol);
    quote(slice, symbol, (book.bid > 3) ? book.bid - 3 : 0, book.ask - 3);
    settle($sformatf("probe of slice %0d symbol %0d with one order a side", slice, symbol));
    for (int slot = 0; slot < SLOTS; slot++)
      if (state.held[slot] && symbol_of(state.slot_listing[slot]) == symbol)
        void'(send(cancel_word({slice[2:0], slot[8:0]}, state.slot_listing[slot], state.slot_side[slot],
                               state.slot_id[slot])));
    wait_orders();
    book = book_of(slice, symbol);
    quote(slice, symbol, (book.bid > 3) ? book.bid - 3 : 0, book.ask - 3);
    band(slice, symbol, (book.low > 2) ? book.low - 2 : 0, book.high - 2);
    book = book_of(slice, symbol);
    void'(send(new_word(slice, symbol, 0, first_illegal(book, 0) + 5, 77, fresh_id())));
    void'(send(new_word(slice, symbol, 1, first_illegal(book, 1) - 5, 78, fresh_id())));
    settle($sformatf("probe of slice %0d symbol %0d emptied and refilled", slice, symbol));
  endtask

  // Measure one order's latency without contention, in edges from the edge that takes the order to the edge
  // at which matching samples its event
  task automatic measure(int tag, logic [3:0] kind, inout int worst, input bit from_slice);
    longint latency;
    expect_answer(tag, kind);
    latency = sb.records[tag].answered + 1 - sb.records[tag].taken;
    $display("cycle %0d: %s latency %0d edges", cycle, type_name(kind), latency);
    if (from_slice && latency != 13)
      sb.fail(cycle, $sformatf("%s from a slice sampled %0d edges after its order was taken, expected 13",
                               type_name(kind), latency));
    if (!from_slice && latency >= 13)
      sb.fail(cycle, $sformatf("top REJECTED sampled %0d edges after its order was taken, expected fewer than 13",
                               latency));
    if (latency > worst)
      worst = latency;
    step(6);
  endtask

  // One order per cycle into all slices, then into one slice, then with updates
  task automatic run_workload();
    longint window_start;
    longint taken_start;
    longint taken_end;
    longint window;
    longint load_start;
    longint load_edge;
    longint delay;
    real rate;
    start_run(2'd1, 64);
    setup_books(8'hFF, 16, 10000);
    $display("cycle %0d: prefill", cycle);
    traffic(600, 8'hFF, 16, 0, 20, 60);
    settle("prefill");

    // Measured window with no update, release or announcement waiting
    void'(send(random_order(8'hFF, 16, 35, 35)));
    step();
    window_start = cycle;
    load_start = cycle;
    taken_start = orders_taken;
    $display("cycle %0d: window into all slices", cycle);
    traffic(1000, 8'hFF, 16, 0, 35, 35);
    $display("cycle %0d: window into slice 4", cycle);
    traffic(1000, 8'h10, 8, 0, 35, 35);
    taken_end = orders_taken;
    window = cycle - window_start;
    rate = 100.0 * real'(taken_end - taken_start) / real'(window);
    $display("cycle %0d: %0d orders taken in %0d cycles", cycle, taken_end - taken_start, window);
    $display("FIGURE order_rate_pct %0.2f", rate);
    if (rate < 99.0)
      sb.fail(cycle, $sformatf("%0.2f%% of cycles took an order in a window that must sustain one per cycle", rate));

    // Releases and their MOVED drain while every cycle offers an order to the same slice
    $display("cycle %0d: releases under a full order load", cycle);
    for (int count = 0; count < 10; count++)
      void'(send(new_word(4, 12, 0, first_illegal(book_of(4, 12), 0) + count, 50 + count, fresh_id())));
    wait_orders();
    // Only NEW orders, since every CANCEL would also lengthen the sweep by a cycle
    background_traffic(400, 8'h10, 8, 0, 60, 40);
    step(50);
    quote(4, 12, book_of(4, 12).bid, first_illegal(book_of(4, 12), 0) + 5);
    wait_updates();
    load_edge = last_update_edge;
    while (released_after(4, 12, load_edge) < 5 && cycle < load_edge + 256 + 17 * 6 + 60)
      step();
    $display("cycle %0d: %0d releases %0d cycles after the update under load", cycle,
             released_after(4, 12, load_edge), cycle - load_edge);
    if (released_after(4, 12, load_edge) < 5)
      sb.fail(cycle, "releases starved under a full order load");
    wait_background();
    settle("releases under load");

    // Full load with band and quote changes, sweeps, releases and MOVED
    $display("cycle %0d: load with updates", cycle);
    traffic(3000, 8'hFF, 16, 6, 35, 40);
    $display("FIGURE workload_start_ns %0.1f", real'(load_start) * period_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(cycle) * period_ns);
    settle("workload");

    // Announcements under a full order load into each slice. A level change in every group of 32 symbols is
    // announced while passive orders of symbol 0, then of symbol 1, arrive in every cycle. Once the MOVED
    // events are out nothing waits, so the slice must take an order in every cycle again.
    $display("cycle %0d: order rate after announcements, every slice", cycle);
    for (int each = 0; each < SLICES; each++)
      for (int group = 0; group < 8; group++) begin
        band(each, 32 * group + 17, 1000, 2000);
        quote(each, 32 * group + 17, 1400, 1500);
      end
    wait_updates();
    for (int each = 0; each < SLICES; each++)
      for (int group = 0; group < 8; group++)
        void'(send(new_word(each, 32 * group + 17, 0, 1600, 17, fresh_id())));
    settle("one buy in every group of symbols");
    for (int each = 0; each < SLICES; each++)
      for (int round = 0; round < 2; round++) begin
        longint trigger_edge;
        longint taken_before;
        int ask;
        int groups;
        ask = 1490 - 10 * round;
        groups = (round == 0) ? 8 : 1;
        stop_traffic = 0;
        background_passive(each, round);
        step(20);
        trigger_edge = cycle;
        for (int group = 0; group < groups; group++)
          quote(each, 32 * group + 17, 1400, ask);
        for (int group = 0; group < groups; group++)
          wait_moved(each, 32 * group + 17, 0, at_ask(ask), trigger_edge, 400, delay);
        step(40);
        taken_before = orders_taken;
        step(200);
        rate = 100.0 * real'(orders_taken - taken_before) / 200.0;
        if (rate < 99.0)
          sb.fail(cycle, $sformatf("slice %0d took an order in %0.1f%% of 200 cycles after its MOVED events", each,
                                   rate));
        stop_traffic = 1;
        wait_background();
        stop_traffic = 0;
      end
    settle("order rate after announcements");
  endtask

  // Configured, with orders resting, then links idle: no order, update, event or credit. The power activity at idle
  task automatic run_idle();
    logic [31:0] status_before;
    logic [31:0] status_after;
    longint events_before;
    longint taken_before;
    longint idle_start;
    start_run(2'd1, 64);
    close_entry(32'h2);
    write_register(REG_TICK_SIZE, 32'h000005);
    write_register(REG_CTRL, 32'h3);
    setup_books(8'hFF, 16, 10000);
    traffic(600, 8'hFF, 16, 0, 20, 60);
    settle("configuration");
    read_register(REG_STATUS, status_before, 1);
    step(8);

    // Quiet window, with ord_ready held and nothing sent
    events_before = sb.model.events;
    taken_before = orders_taken;
    idle_start = cycle;
    $display("cycle %0d: links idle for %0d cycles, %0d resting", cycle, IDLE_CYCLES, sb.model.resting());
    while (cycle < idle_start + IDLE_CYCLES) begin
      if (evt_valid)
        sb.fail(cycle, "event sent with the links idle");
      if (!ord_ready)
        sb.fail(cycle, "ord_ready low with the links idle");
      if (ord_valid || bq_valid || evt_credit)
        sb.fail(cycle, "scenario fault: a link is busy in the idle window");
      step();
    end
    $display("FIGURE idle_start_ns %0.1f", real'(idle_start) * period_ns);
    $display("FIGURE idle_end_ns %0.1f", real'(cycle) * period_ns);

    // Same status and counters after the window
    read_register(REG_STATUS, status_after, 1);
    if (status_after != status_before)
      sb.fail(cycle, $sformatf("STATUS changed from 0x%0h to 0x%0h with the links idle", status_before, status_after));
    if (sb.model.events != events_before || orders_taken != taken_before)
      sb.fail(cycle, "events or orders counted in the idle window");
    settle("idle");
  endtask

  // Idle latency of every slice and kind of order
  task automatic run_latency();
    int worst;
    int tag;
    logic [31:0] id;
    logic [127:0] repriced;
    worst = 0;
    start_run(2'd2);
    for (int slice = 0; slice < SLICES; slice++) begin
      band(slice, 5, 100, 200);
      quote(slice, 5, 140, 150);
    end
    wait_updates();
    step(20);
    for (int slice = SLICES - 1; slice >= 0; slice--) begin
      $display("cycle %0d: latency of slice %0d", cycle, slice);
      tag = send(new_word(slice, 5, 0, 120, 10, fresh_id()));
      measure(tag, EV_ACCEPTED, worst, 1);
      id = fresh_id();
      tag = send(new_word(slice, 5, 0, 160, 20, id));
      measure(tag, EV_REPRICED, worst, 1);
      repriced = answer_of(tag);
      tag = send(new_word(slice, 5, 1, 130, 30, fresh_id()));
      measure(tag, EV_REPRICED, worst, 1);
      tag = send(cancel_of(repriced));
      measure(tag, EV_CANCELLED, worst, 1);
      tag = send(cancel_of(repriced));
      measure(tag, EV_REJECTED, worst, 1);
      tag = send(new_word(slice, 5, 0, 0, 40, fresh_id()));
      measure(tag, EV_REJECTED, worst, 0);
    end
    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 15)
      sb.fail(cycle, $sformatf("idle latency %0d edges, above the limit of 15", worst));
    settle("latency");
  endtask

  // Full slice, band change, update at the pins to MOVED at the pins
  task automatic run_rescan();
    int slice;
    int target;
    int tag;
    int released;
    longint update_edge;
    longint delay;
    logic [31:0] status;
    slice = 3;
    target = 10;
    start_run(2'd0);
    for (int symbol = 10; symbol < 42; symbol++) begin
      band(slice, symbol, 1000, 2000);
      quote(slice, symbol, 1400, 1500);
    end
    wait_updates();

    // Fill all 512 slots
    $display("cycle %0d: fill slice %0d", cycle, slice);
    for (int count = 0; count < 128; count++)
      void'(send(new_word(slice, target, 0, 1600 + count, 100 + count, fresh_id())));
    for (int count = 0; count < 64; count++)
      void'(send(new_word(slice, target, 1, 1300 + count, 300 + count, fresh_id())));
    for (int count = 0; count < 320; count++)
      void'(send(new_word(slice, 11 + count % 31, count % 2, (count % 2 == 0) ? 1500 + count % 97 : 1400 - count % 97,
                          500 + count, fresh_id())));
    wait_orders();
    tag = send(new_word(slice, target, 0, 1700, 1, fresh_id()));
    expect_answer(tag, EV_REJECTED);
    tag = send(new_word(slice, 12, 0, 1450, 2, fresh_id()));
    expect_answer(tag, EV_ACCEPTED);
    settle("full slice");
    if (sb.model.slices[slice].held_count != SLOTS)
      sb.fail(cycle, "scenario fault: the slice is not full");

    // Sweep a full slice and release nothing. FIGURE rescan_cycles counts from the QUOTE taken at the north
    // pins to its MOVED on the east pins, so it holds the sweep of all 512 slots and the announcement.
    quote(slice, target, 1400, 1550);
    wait_updates();
    update_edge = last_update_edge;
    while (cycle < update_edge + 40)
      step();
    read_register(REG_STATUS, status);
    if (!status[1])
      sb.fail(cycle, "STATUS bit 1 clear during a sweep");
    wait_moved(slice, target, 0, at_ask(1550), update_edge, 2000, delay);
    $display("FIGURE rescan_cycles %0d", delay);

    // Sweep that releases 50 buys
    quote(slice, target, 1400, 1650);
    wait_updates();
    update_edge = last_update_edge;
    wait_moved(slice, target, 0, at_ask(1650), update_edge, 2000, delay);
    released = 0;
    foreach (sb.released_log[position])
      if (sb.released_log[position].at > update_edge)
        released++;
    $display("cycle %0d: sweep with %0d releases took %0d cycles to its MOVED", cycle, released, delay);
    if (released != 50)
      sb.fail(cycle, $sformatf("scenario expected 50 releases, seen %0d", released));

    // Sell side sweep, releasing 33
    quote(slice, target, 1330, 1650);
    wait_updates();
    update_edge = last_update_edge;
    wait_moved(slice, target, 1, at_bid(1330), update_edge, 2000, delay);
    settle("rescan");
  endtask

  // Back-to-back appends, unlinks and updates on one queue and symbol
  task automatic run_appends();
    int tags[$];
    int tag;
    int free_slot;
    int other;
    logic [31:0] id;
    slice_model state;
    start_run(2'd1);

    // Four record writes held back by four cancels that read the same record macro, in every slice. Odd
    // slots 1 to 7 are freed first, so that the four NEW orders all write the odd macro.
    $display("cycle %0d: record writes held back by cancels", cycle);
    for (int each = 0; each < SLICES; each++) begin
      band(each, 210, 500, 600);
      quote(each, 210, 540, 550);
    end
    wait_updates();
    for (int each = 0; each < SLICES; each++) begin
      tags.delete();
      for (int count = 0; count < 16; count++)
        tags.push_back(send(new_word(each, 210, 0, 560 + count, 3000 + count, fresh_id())));
      wait_orders();
      for (int count = 1; count < 8; count += 2)
        void'(send(cancel_of(answer_of(tags[count]))));
      wait_orders();
      for (int count = 0; count < 4; count++)
        tags.push_back(send(new_word(each, 210, 0, 580 + count, 3100 + count, fresh_id())));
      for (int count = 9; count < 16; count += 2)
        void'(send(cancel_of(answer_of(tags[count]))));
      wait_orders();
      for (int count = 0; count < 4; count++)
        if (word_handle(answer_of(tags[16 + count])) != {3'(each), 9'(2 * count + 1)})
          sb.fail(cycle, $sformatf("scenario expected slot %0d: %s", 2 * count + 1, describe(answer_of(tags[16 + count]))));
      for (int count = 19; count >= 0; count--)
        if (count >= 16 || count % 2 == 0)
          void'(send(cancel_of(answer_of(tags[count]))));
      wait_orders();
    end

    // Append to a queue that was emptied while its old tail slot now heads another queue, then cancel that
    // head. The other queue must stay linked, and both must be empty once their orders are cancelled.
    $display("cycle %0d: append to an emptied queue, then a cancel of its old tail", cycle);
    for (int each = 0; each < SLICES; each++) begin
      band(each, 211, 500, 600);
      quote(each, 211, 540, 550);
    end
    wait_updates();
    for (int each = 0; each < SLICES; each++) begin
      tags.delete();
      tag = send(new_word(each, 210, 0, 560, 3200, fresh_id()));
      wait_orders();
      void'(send(cancel_of(answer_of(tag))));
      wait_orders();
      tags.push_back(send(new_word(each, 211, 0, 560, 3201, fresh_id())));
      tags.push_back(send(new_word(each, 211, 0, 561, 3202, fresh_id())));
      wait_orders();
      tags.push_back(send(new_word(each, 210, 0, 562, 3203, fresh_id())));
      wait_orders();
      if (word_handle(answer_of(tags[0])) != word_handle(answer_of(tag)))
        sb.fail(cycle, $sformatf("scenario expected the old tail's slot: %s", describe(answer_of(tags[0]))));
      foreach (tags[position]) begin
        tag = send(cancel_of(answer_of(tags[position])));
        wait_orders();
        expect_answer(tag, EV_CANCELLED);
      end
      quote(each, 210, 540, 545);
      quote(each, 211, 540, 545);
    end
    settle("appends to emptied queues");

    // Appends to one queue with one and with two passive orders between, one per cycle, in every slice
    $display("cycle %0d: appends with passive orders between, every slice", cycle);
    for (int each = 0; each < SLICES; each++) begin
      band(each, 212, 500, 600);
      quote(each, 212, 540, 550);
    end
    wait_updates();
    for (int each = 0; each < SLICES; each++) begin
      void'(send(new_word(each, 212, 0, 560, 3300, fresh_id())));
      void'(send(new_word(each, 212, 0, 520, 3301, fresh_id())));
      void'(send(new_word(each, 212, 0, 561, 3302, fresh_id())));
      void'(send(new_word(each, 212, 0, 521, 3303, fresh_id())));
      void'(send(new_word(each, 212, 0, 522, 3304, fresh_id())));
      void'(send(new_word(each, 212, 0, 562, 3305, fresh_id())));
      void'(send(new_word(each, 212, 1, 530, 3306, fresh_id())));
      void'(send(new_word(each, 212, 0, 563, 3307, fresh_id())));
    end
    for (int each = 0; each < SLICES; each++)
      probe(each, 212);

    // Repriced, passive, passive, repriced on one queue, one per cycle
    $display("cycle %0d: interleaved appends", cycle);
    band(0, 1, 500, 600);
    quote(0, 1, 540, 550);
    wait_updates();
    tags.delete();
    tags.push_back(send(new_word(0, 1, 0, 560, 11, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 520, 12, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 530, 13, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 570, 14, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 555, 15, fresh_id())));
    tags.push_back(send(new_word(0, 1, 1, 545, 16, fresh_id())));
    tags.push_back(send(new_word(0, 1, 1, 530, 17, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 600, 18, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 551, 19, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 549, 20, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_REPRICED, at_ask(550));
    expect_answer(tags[1], EV_ACCEPTED);
    expect_answer(tags[3], EV_REPRICED, at_ask(550));
    expect_answer(tags[6], EV_REPRICED, at_bid(540));
    probe(0, 1);

    // Back-to-back updates of one symbol, and an update meeting an order
    $display("cycle %0d: back-to-back updates", cycle);
    quote(1, 2, 300, 310, cycle + 2);
    band(1, 2, 250, 400, cycle + 3);
    tag = send(new_word(1, 2, 0, 320, 21, fresh_id()), cycle + 4);
    wait_orders();
    expect_answer(tag, EV_REPRICED, at_ask(310));
    band(1, 2, 200, 400);
    quote(1, 2, 330, 340);
    quote(1, 2, 335, 345);
    band(1, 2, 100, 338);
    tags.delete();
    for (int count = 0; count < 4; count++)
      tags.push_back(send(new_word(1, 2, 0, 340 + count, 22 + count, fresh_id())));
    wait_orders();
    tag = send(new_word(1, 2, 0, 339, 26, fresh_id()));
    expect_answer(tag, EV_REPRICED, 338);
    step(2);
    quote(1, 3, 100, 120, cycle + 3);
    tag = send(new_word(1, 3, 0, 125, 27, fresh_id()), cycle + 3);
    wait_orders();
    if (sb.records[tag].taken != last_update_edge)
      $display("cycle %0d: note, the order and the update were taken at %0d and %0d", cycle, sb.records[tag].taken,
               last_update_edge);
    expect_answer(tag, EV_REPRICED, at_ask(120));
    step(2);
    tag = send(new_word(1, 3, 0, 130, 28, fresh_id()), cycle + 3);
    quote(1, 3, 100, 140, cycle + 4);
    wait_orders();
    probe(1, 2);
    probe(1, 3);

    // Cancel of the tail, head and middle, each followed by an append to the same queue
    $display("cycle %0d: cancel then append", cycle);
    band(2, 3, 500, 600);
    quote(2, 3, 540, 550);
    wait_updates();
    tags.delete();
    for (int count = 0; count < 3; count++)
      tags.push_back(send(new_word(2, 3, 0, 560 + count, 30 + count, fresh_id())));
    wait_orders();
    for (int victim = 2; victim >= 0; victim--) begin
      tag = send(cancel_of(answer_of(tags[victim])));
      tags[victim] = send(new_word(2, 3, 0, 565 + victim, 40 + victim, fresh_id()));
      wait_orders();
      expect_answer(tag, EV_CANCELLED);
      expect_answer(tags[victim], EV_REPRICED, at_ask(550));
    end
    probe(2, 3);

    // Adjacent cancels, three of them in one link word
    $display("cycle %0d: adjacent cancels", cycle);
    band(3, 4, 500, 600);
    quote(3, 4, 540, 550);
    wait_updates();
    tags.delete();
    for (int count = 0; count < 8; count++)
      tags.push_back(send(new_word(3, 4, 0, 551 + count, 50 + count, fresh_id())));
    wait_orders();
    void'(send(cancel_of(answer_of(tags[1]))));
    void'(send(cancel_of(answer_of(tags[2]))));
    void'(send(cancel_of(answer_of(tags[3]))));
    wait_orders();
    void'(send(cancel_of(answer_of(tags[5]))));
    void'(send(cancel_of(answer_of(tags[6]))));
    void'(send(cancel_of(answer_of(tags[4]))));
    wait_orders();
    probe(3, 4);

    // Three back-to-back appends and unlinks in one link word
    $display("cycle %0d: appends in one link word", cycle);
    band(4, 5, 500, 600);
    quote(4, 5, 540, 550);
    wait_updates();
    tags.delete();
    for (int count = 0; count < 5; count++)
      tags.push_back(send(new_word(4, 5, 0, 551 + count, 60 + count, fresh_id())));
    wait_orders();
    void'(send(cancel_of(answer_of(tags[1]))));
    void'(send(cancel_of(answer_of(tags[2]))));
    wait_orders();
    for (int count = 0; count < 3; count++)
      tags.push_back(send(new_word(4, 5, 0, 560 + count, 65 + count, fresh_id())));
    wait_orders();
    void'(send(cancel_of(answer_of(tags[0]))));
    void'(send(cancel_of(answer_of(tags[5]))));
    void'(send(cancel_of(answer_of(tags[6]))));
    wait_orders();
    probe(4, 5);

    // Record write of a NEW meeting the record read of a CANCEL, for every gap
    $display("cycle %0d: record writes meeting cancels", cycle);
    band(5, 6, 500, 600);
    quote(5, 6, 540, 550);
    band(5, 7, 500, 600);
    quote(5, 7, 540, 550);
    wait_updates();
    for (int count = 0; count < 20; count++)
      void'(send(new_word(5, 6, count % 2, (count % 2 == 0) ? 560 : 530, 80 + count, fresh_id())));
    wait_orders();
    state = sb.model.slices[5];
    for (int gap = 1; gap <= 6; gap++) begin
      for (int same_slot = 0; same_slot < 2; same_slot++) begin
        wait_orders();
        free_slot = state.lowest_free();
        other = -1;
        for (int slot = SLOTS - 1; slot >= 0; slot--)
          if (state.held[slot] && slot % 2 == free_slot % 2 && slot != free_slot && other < 0)
            other = slot;
        id = fresh_id();
        tag = send(new_word(5, 6, 0, 570, 1000 + gap, id));
        for (int filler = 1; filler < gap; filler++)
          void'(send(new_word(5, 7, 0, 520, 2000 + filler, fresh_id())));
        if (same_slot == 1)
          void'(send(cancel_word({3'd5, free_slot[8:0]}, listing_for(5, 6), 0, id)));
        else
          void'(send(cancel_word({3'd5, other[8:0]}, state.slot_listing[other], state.slot_side[other],
                                 state.slot_id[other])));
        wait_orders();
        expect_answer(tag, EV_REPRICED, at_ask(550));
        if (word_handle(answer_of(tag)) != {3'd5, free_slot[8:0]})
          sb.fail(cycle, $sformatf("scenario expected slot %0d", free_slot));
        if (same_slot == 0)
          void'(send(cancel_of(answer_of(tag))));
      end
    end
    wait_orders();
    probe(5, 6);

    // Random orders and updates on two symbols of one slice
    $display("cycle %0d: random interleaving", cycle);
    setup_books(8'h40, 2, 3000);
    traffic(400, 8'h40, 2, 4, 40, 40);
    probe(6, 0);
    probe(6, 1);
    settle("appends");
  endtask

  // Full slice with free slots in one link word or one record macro only
  task automatic run_fullslice();
    int slice;
    int tag;
    int tags[$];
    int free_slots[$];
    logic [127:0] word;
    logic [127:0] old_answer;
    slice_model state;
    slice = 5;
    start_run(2'd3);
    state = sb.model.slices[slice];
    for (int symbol = 0; symbol < 8; symbol++) begin
      band(slice, symbol, 10000, 20000);
      quote(slice, symbol, 14000, 15000);
    end
    wait_updates();
    $display("cycle %0d: fill slice %0d", cycle, slice);
    for (int count = 0; count < SLOTS; count++)
      void'(send(new_word(slice, count % 8, count % 3 == 0, (count % 3 == 0) ? 14000 - count % 200 : 15000 + count % 300,
                          count + 1, fresh_id())));
    wait_orders();
    tag = send(new_word(slice, 1, 0, 15500, 1, fresh_id()));
    expect_answer(tag, EV_REJECTED);
    tag = send(new_word(slice, 1, 1, 13000, 1, fresh_id()));
    expect_answer(tag, EV_REJECTED);
    tag = send(new_word(slice, 1, 0, 14500, 1, fresh_id()));
    expect_answer(tag, EV_ACCEPTED);
    settle("full slice");

    // Free slots in link word 50 only, then three appends to one queue and a reject
    $display("cycle %0d: free slots in one link word", cycle);
    for (int slot = 200; slot < 204; slot++)
      void'(send(cancel_word({slice[2:0], slot[8:0]}, state.slot_listing[slot], state.slot_side[slot],
                             state.slot_id[slot])));
    wait_orders();
    tags.delete();
    for (int count = 0; count < 5; count++)
      tags.push_back(send(new_word(slice, 2, 0, 15100 + count, 7000 + count, fresh_id())));
    wait_orders();
    for (int count = 0; count < 4; count++)
      if (word_handle(answer_of(tags[count])) != {slice[2:0], 9'(200 + count)})
        sb.fail(cycle, $sformatf("scenario expected slot %0d: %s", 200 + count, describe(answer_of(tags[count]))));
    expect_answer(tags[4], EV_REJECTED);

    // Free slots in record macro 1 only, appends meeting cancels of that macro
    $display("cycle %0d: free slots in one record macro", cycle);
    for (int slot = 301; slot < 309; slot += 2)
      void'(send(cancel_word({slice[2:0], slot[8:0]}, state.slot_listing[slot], state.slot_side[slot],
                             state.slot_id[slot])));
    wait_orders();
    for (int count = 0; count < 4; count++) begin
      void'(send(new_word(slice, 3, 0, 15200 + count, 8000 + count, fresh_id())));
      void'(send(cancel_word({slice[2:0], 9'(311 + 2 * count)}, state.slot_listing[311 + 2 * count],
                             state.slot_side[311 + 2 * count], state.slot_id[311 + 2 * count])));
    end
    for (int count = 0; count < 5; count++)
      void'(send(new_word(slice, 3, 1, 13900 - count, 8100 + count, fresh_id())));
    wait_orders();
    if (state.held_count != SLOTS)
      sb.fail(cycle, $sformatf("scenario expected a full slice, %0d held", state.held_count));

    // A NEW after the CANCEL that freed the last slot takes that slot
    $display("cycle %0d: reuse of the last free slot", cycle);
    word = cancel_word({slice[2:0], 9'd100}, state.slot_listing[100], state.slot_side[100], state.slot_id[100]);
    void'(send(word));
    tag = send(new_word(slice, 4, 0, 15300, 9000, fresh_id()));
    wait_orders();
    if (word_handle(answer_of(tag)) != {slice[2:0], 9'd100})
      sb.fail(cycle, $sformatf("scenario expected slot 100: %s", describe(answer_of(tag))));
    old_answer = answer_of(tag);
    tags.delete();
    tags.push_back(send(word));
    tags.push_back(send(new_word(slice, 4, 0, 15300, 9001, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_REJECTED);
    expect_answer(tags[1], EV_REJECTED);
    tag = send(cancel_of(old_answer));
    expect_answer(tag, EV_CANCELLED);
    tag = send(new_word(slice, 4, 0, 15300, 9002, fresh_id()));
    expect_answer(tag, EV_REPRICED);

    // Band change over the full slice releasing some buys of symbol 0
    $display("cycle %0d: sweep of the full slice", cycle);
    quote(slice, 0, 14000, 15100);
    quote(slice, 1, 13950, 15000);
    settle("fullslice");
  endtask

  // Cancels crossing releases, changes during a sweep, wrong side or listing, and the announcement cases
  task automatic run_crossing();
    int tags[$];
    int tag;
    int established;
    int cancelled;
    int rejected;
    logic [127:0] middles[SLICES];
    longint update_edge;
    longint delay;
    logic [127:0] buy;
    logic [127:0] old_answers[$];
    start_run(2'd1);

    // Cancel orders while they are being released. The orders sit in high slots so that the sweep reaches
    // them late, and the cancels leave when the first release is seen.
    $display("cycle %0d: cancels crossing releases", cycle);
    band(2, 20, 100, 1000);
    quote(2, 20, 400, 500);
    band(2, 21, 100, 1000);
    quote(2, 21, 400, 500);
    wait_updates();
    for (int count = 0; count < 400; count++)
      void'(send(new_word(2, 21, 0, 600, 1 + count, fresh_id())));
    tags.delete();
    for (int count = 0; count < 40; count++)
      tags.push_back(send(new_word(2, 20, 0, 510 + count, 100 + count, fresh_id())));
    wait_orders();
    quote(2, 20, 400, 530);
    wait_updates();
    update_edge = last_update_edge;
    while (sb.released_log.size() == 0 || sb.released_log[sb.released_log.size() - 1].at <= update_edge) begin
      step();
      if (cycle > update_edge + 1000) begin
        sb.fail(cycle, "scenario expected releases after the ask rose");
        break;
      end
    end
    old_answers.delete();
    for (int count = 0; count < 40; count++)
      old_answers.push_back(answer_of(tags[count]));
    for (int count = 39; count >= 0; count--)
      tags[count] = send(cancel_of(old_answers[count]));
    wait_orders();
    cancelled = 0;
    rejected = 0;
    for (int count = 0; count < 20; count++)
      if (word_type(answer_of(tags[count])) == EV_CANCELLED)
        cancelled++;
      else
        rejected++;
    $display("cycle %0d: of 20 orders being released, %0d cancelled first and %0d released first", cycle, cancelled,
             rejected);

    // Late cancels against slots that new orders now hold
    for (int count = 0; count < 10; count++)
      void'(send(new_word(2, 20, 0, 600 + count, 200 + count, fresh_id())));
    wait_orders();
    tags.delete();
    for (int count = 0; count < 20; count++)
      tags.push_back(send(cancel_of(old_answers[count])));
    wait_orders();
    for (int count = 0; count < 20; count++)
      expect_answer(tags[count], EV_REJECTED);
    settle("cancels crossing releases");

    // Band changes during a sweep
    $display("cycle %0d: changes during a sweep", cycle);
    band(4, 30, 100, 5000);
    quote(4, 30, 800, 900);
    wait_updates();
    for (int count = 0; count < 60; count++)
      void'(send(new_word(4, 30, 0, 1000 + count, 300 + count, fresh_id())));
    wait_orders();
    quote(4, 30, 800, 1010);
    step(40);
    quote(4, 30, 800, 1030);
    step(40);
    quote(4, 30, 800, 960);
    step(30);
    quote(4, 30, 800, 1045);
    settle("changes during a sweep");
    for (int count = 0; count < 45; count++)
      if (sb.model.slices[4].held[count])
        sb.fail(cycle, $sformatf("scenario expected slot %0d released", count));

    // Cancel with the right handle and order id but another side or listing
    $display("cycle %0d: cancels with a wrong side or listing", cycle);
    band(6, 40, 100, 1000);
    quote(6, 40, 400, 500);
    band(6, 41, 100, 1000);
    quote(6, 41, 400, 500);
    wait_updates();
    tag = send(new_word(6, 40, 0, 600, 401, fresh_id()));
    void'(send(new_word(6, 40, 1, 300, 402, fresh_id())));
    void'(send(new_word(6, 40, 1, 350, 403, fresh_id())));
    wait_orders();
    buy = answer_of(tag);
    tags.delete();
    tags.push_back(send(cancel_word(word_handle(buy), word_listing(buy), 1, word_id(buy))));
    tags.push_back(send(cancel_word(word_handle(buy), listing_for(6, 41), 0, word_id(buy))));
    tags.push_back(send(cancel_word({3'd5, word_handle(buy)[8:0]}, listing_for(5, 40), 0, word_id(buy))));
    wait_orders();
    foreach (tags[position])
      expect_answer(tags[position], EV_REJECTED);
    quote(6, 40, 390, 490);
    step(200);
    tags.delete();
    for (int slot = 1; slot < 3; slot++)
      if (sb.model.slices[6].held[slot] && sb.model.slices[6].slot_side[slot] == 1) begin
        tags.push_back(send(cancel_word({3'd6, slot[8:0]}, listing_for(6, 40), 1, sb.model.slices[6].slot_id[slot])));
        break;
      end
    tags.push_back(send(new_word(6, 40, 0, 700, 404, fresh_id())));
    tags.push_back(send(cancel_of(buy)));
    wait_orders();
    expect_answer(tags[0], EV_CANCELLED);
    expect_answer(tags[1], EV_REPRICED);
    expect_answer(tags[2], EV_CANCELLED);
    quote(6, 40, 380, 480);
    settle("wrong side or listing");
    probe(6, 40);

    // A cancel of a middle order rejected for its order id, then cancels of both its neighbours, in every
    // slice. The middle order must stay in its queue, so that the sweep of a later quote releases it.
    $display("cycle %0d: rejected cancel of a middle order, then its neighbours cancelled", cycle);
    for (int each = 0; each < SLICES; each++) begin
      band(each, 42, 100, 1000);
      quote(each, 42, 400, 500);
    end
    wait_updates();
    for (int each = 0; each < SLICES; each++) begin
      tags.delete();
      for (int count = 0; count < 3; count++)
        tags.push_back(send(new_word(each, 42, 0, 510 + count, 410 + count, fresh_id())));
      wait_orders();
      middles[each] = answer_of(tags[1]);
      tag = send(cancel_word(word_handle(middles[each]), word_listing(middles[each]), 0, word_id(middles[each]) + 1));
      expect_answer(tag, EV_REJECTED);
      tag = send(cancel_of(answer_of(tags[0])));
      expect_answer(tag, EV_CANCELLED);
      tag = send(cancel_of(answer_of(tags[2])));
      expect_answer(tag, EV_CANCELLED);
    end
    for (int each = 0; each < SLICES; each++)
      quote(each, 42, 400, 520);
    settle("middle orders kept");
    for (int each = 0; each < SLICES; each++)
      if (!was_released(word_id(middles[each])))
        sb.fail(cycle, $sformatf("scenario expected the middle order of slice %0d released: %s", each,
                                 describe(middles[each])));

    // Send a MOVED back toward the resting orders at once while the symbol's sweep waits
    $display("cycle %0d: MOVED while a sweep waits", cycle);
    for (int symbol = 50; symbol < 61; symbol++) begin
      band(7, symbol, 1000, 5000);
      quote(7, symbol, 1900, 2000);
    end
    wait_updates();
    for (int symbol = 50; symbol < 58; symbol++)
      for (int count = 0; count < 5; count++)
        void'(send(new_word(7, symbol, 0, 2100 + count, 500 + count, fresh_id())));
    for (int count = 0; count < 3; count++)
      void'(send(new_word(7, 60, 0, 3000 + count, 600 + count, fresh_id())));
    wait_orders();
    for (int symbol = 50; symbol < 58; symbol++)
      quote(7, symbol, 1900, 2010);
    quote(7, 60, 1900, 2030);
    wait_updates();
    step(10);
    quote(7, 60, 1900, 1980);
    wait_updates();
    update_edge = last_update_edge;
    wait_moved(7, 60, 0, at_ask(1980), update_edge, 64, delay);
    $display("cycle %0d: MOVED back toward the orders after %0d cycles", cycle, delay);
    if (moved_after(7, 60, 0, at_ask(2030), 0) >= 0)
      sb.fail(cycle, "scenario saw MOVED 2030 although the ask fell back first");

    // An order joins below the level last sent, then the level rises but stays at or below the level last
    // sent. A MOVED sent at once would pass the new order's limit before its release. The order load keeps
    // the first announcement waiting, and several gaps between the updates are tried.
    $display("cycle %0d: MOVED over an order that joined below the level last sent", cycle);
    setup_books(8'h08, 4, 3000);
    established = 0;
    for (int gap = 3; gap <= 11; gap += 2) begin
      band(3, 90 + gap, 0, 5000);
      quote(3, 90 + gap, 900, 1000);
      wait_updates();
      tag = send(new_word(3, 90 + gap, 0, 1100, 900, fresh_id()));
      expect_answer(tag, EV_REPRICED, at_ask(1000));
      background_traffic(150, 8'h08, 4, 0, 60, 40);
      step(40);
      quote(3, 90 + gap, 900, 950, cycle + 1);
      tag = send(new_word(3, 90 + gap, 0, 960, 901, fresh_id()), cycle + 2);
      quote(3, 90 + gap, 900, 980, cycle + 2 + gap);
      wait_background();
      wait_answer(tag);
      if (word_type(answer_of(tag)) == EV_REPRICED && word_price(answer_of(tag)) == at_ask(950))
        established++;
      settle($sformatf("order joined below the level last sent, gap %0d", gap));
    end
    $display("cycle %0d: an order joined below the level last sent in %0d of 5 tries", cycle, established);

    // MOVED after an order joined at another level, the level having returned
    $display("cycle %0d: MOVED after an order joined elsewhere", cycle);
    for (int symbol = 71; symbol < 79; symbol++) begin
      band(0, symbol, 1000, 5000);
      quote(0, symbol, 1900, 2000);
    end
    band(0, 70, 50, 200);
    quote(0, 70, 90, 100);
    wait_updates();
    for (int symbol = 71; symbol < 79; symbol++)
      for (int count = 0; count < 3; count++)
        void'(send(new_word(0, symbol, 0, 2100 + count, 700 + count, fresh_id())));
    tag = send(new_word(0, 70, 0, 110, 800, fresh_id()));
    wait_orders();
    expect_answer(tag, EV_REPRICED, at_ask(100));
    for (int symbol = 71; symbol < 79; symbol++)
      quote(0, symbol, 1900, 2010);
    quote(0, 70, 90, 105);
    wait_updates();
    tag = send(new_word(0, 70, 0, 110, 801, fresh_id()));
    expect_answer(tag, EV_REPRICED, at_ask(105));
    quote(0, 70, 90, 100);
    wait_updates();
    update_edge = last_update_edge;
    settle("crossing");
    if (moved_after(0, 70, 0, at_ask(100), update_edge) < 0)
      sb.fail(cycle, "scenario expected MOVED 100 after the order joined at 105");
  endtask

  // Update bursts with event credits withheld, then an overflowing burst
  task automatic run_credits();
    int slice;
    int dropped;
    logic [31:0] data;
    start_run(2'd2, 0);
    slice = 2;

    // Send a lone reject, then eight that withheld credits hold back, at eight gaps. The lone reject's
    // credit returns while the distribution stage is idle.
    $display("cycle %0d: reject bursts with event credits withheld", cycle);
    for (int gap = 0; gap < 8; gap++) begin
      credit_grants = 1;
      void'(send(new_word(5, 0, 0, 0, 1, fresh_id())));
      step(24 + gap);
      for (int count = 0; count < 8; count++)
        void'(send(new_word(5, count, count % 2, 0, 2, fresh_id())));
      step(40);
      credit_grants = 8;
      wait_orders();
    end

    for (int symbol = 0; symbol < 16; symbol++) begin
      band(slice, symbol, 1000, 3000);
      quote(slice, symbol, 1900, 2000);
    end
    wait_updates();
    $display("cycle %0d: orders with event credits withheld", cycle);
    for (int count = 0; count < 48; count++)
      void'(send(new_word(slice, count % 16, 0, 2041 + 20 * (count / 16), 100 + count, fresh_id())));
    step(150);
    $display("cycle %0d: %0d orders taken, %0d still offered", cycle, orders_taken, stim.order_fifo.size());

    // Bursts of 16 that must all be kept
    update_burst = 1'b1;
    for (int burst = 0; burst < 3; burst++) begin
      for (int symbol = 0; symbol < 16; symbol++)
        if (burst == 2)
          band(slice, symbol, 1000, 2065);
        else
          quote(slice, symbol, 1900, 2050 + 20 * burst);
      wait_updates();
      step(60);
    end
    update_burst = 1'b0;
    read_register(REG_DROPS, data);
    if (data != 0)
      sb.fail(cycle, $sformatf("DROPS %0d after bursts of 16 with event credits withheld", data));
    read_register(REG_UPDATES, data, 1);
    $display("cycle %0d: credits returned", cycle);
    credit_target = 32;
    settle("bursts with credits withheld");

    // Burst of 40 into each slice in turn, of which at least 4 and at most 24 are dropped
    $display("cycle %0d: overflowing bursts", cycle);
    dropped = 0;
    for (int each = 0; each < SLICES; each++) begin
      update_burst = 1'b1;
      for (int symbol = 100; symbol < 140; symbol++)
        quote(each, symbol, 500, 600);
      wait_updates();
      update_burst = 1'b0;
      step(100);
      read_register(REG_DROPS, data);
      $display("cycle %0d: %0d of 40 updates into slice %0d dropped", cycle, data - dropped, each);
      if (data - dropped < 4 || data - dropped > 24)
        sb.fail(cycle, $sformatf("DROPS rose by %0d after 40 updates back to back into slice %0d, expected 4 to 24",
                                 data - dropped, each));
      dropped = data;
    end
    sb.drops_min = dropped;
    sb.drops_max = dropped;

    // Rewrite the books that the bursts left uncertain, then use them
    for (int symbol = 100; symbol < 140; symbol++)
      for (int each = 0; each < SLICES; each++) begin
        band(each, symbol, 400, 700, cycle + 6 * (symbol - 100));
        quote(each, symbol, 550, 560, cycle + 6 * (symbol - 100) + 3);
      end
    wait_updates();
    credit_target = 255;
    for (int symbol = 100; symbol < 140; symbol++)
      for (int each = 0; each < SLICES; each++)
        void'(send(new_word(each, symbol, symbol % 2, (symbol % 2 == 0) ? 570 : 540, symbol, fresh_id())));
    traffic(300, 8'hFF, 16, 0, 40, 40);
    settle("credits");
  endtask

  // Each reset alone in mid-traffic, and both, with accesses in the first cycle after
  task automatic run_resets();
    int tag;
    int second;
    longint release_edge;
    logic [31:0] data;
    logic [31:0] expected_control;
    logic [1:0] response;
    bit taken;
    int idle_slices[2] = '{6, 0};
    start_run(2'd1, 48);
    close_entry(32'h2);
    write_register(REG_TICK_SIZE, 32'h000777);
    write_register(REG_CTRL, 32'h3);

    // Core reset alone in mid-traffic, slice 6 idle with resting orders and stale book entries
    $display("cycle %0d: core reset alone in mid-traffic", cycle);
    setup_books(8'hFF, 8, 5000);
    foreach (idle_slices[position]) begin
      band(idle_slices[position], 9, 100, 450);
      quote(idle_slices[position], 10, 100, 200);
      for (int count = 0; count < 10; count++)
        void'(send(new_word(idle_slices[position], count % 8, 0, 5100 + count, 10 + count, fresh_id())));
    end
    wait_orders();
    traffic(300, 8'hBE, 8, 5, 30, 50);
    quote(1, 0, 4990, 5040);
    drain_stimulus();
    credit_target = 0;
    align_axi();
    rst_n = 1'b0;
    step(1);
    quote(6, 11, 40, 50);
    tag = send(new_word(6, 9, 0, 750, 900, fresh_id()));
    step(5);
    release_edge = cycle;
    rst_n = 1'b1;
    quote(6, 9, 300, 700, release_edge + 1);
    credit_grants = 1;
    second = send(new_word(6, 9, 0, 600, 901, fresh_id()));
    void'(send(new_word(6, 10, 0, 500, 902, fresh_id())));
    void'(send(new_word(6, 11, 0, 100, 903, fresh_id())));
    fork
      read_register(REG_TICK_SIZE, data);
    join_none
    step(40);
    if (!sb.records.exists(tag) || sb.records[tag].taken != release_edge + 1)
      sb.fail(cycle, "order offered through core reset not taken in the first cycle after it");
    expect_answer(tag, EV_REPRICED, at_ask(700));
    if (word_handle(answer_of(tag)) != {3'd6, 9'd0})
      sb.fail(cycle, $sformatf("first order after core reset did not take slot 0: %s", describe(answer_of(tag))));
    if (answered(second))
      sb.fail(cycle, "second event sent with only one credit granted after core reset");

    // Slice 0 must keep no event credit from before the reset, so a burst of its events made while matching
    // withholds credits must come out whole once credits return
    for (int count = 0; count < 12; count++)
      void'(send(new_word(0, 11, 0, 100 + count, 910 + count, fresh_id())));
    step(80);
    credit_target = 32;
    expect_answer(second, EV_ACCEPTED);
    wait_orders();

    // Slice 0 was idle through the reset as well, and must have lost its band, quote and slots
    quote(0, 9, 300, 700);
    wait_updates();
    tag = send(new_word(0, 9, 0, 750, 905, fresh_id()));
    expect_answer(tag, EV_REPRICED, at_ask(700));
    if (word_handle(answer_of(tag)) != {3'd0, 9'd0})
      sb.fail(cycle, $sformatf("first order into slice 0 after core reset did not take slot 0: %s",
                               describe(answer_of(tag))));
    tag = send(new_word(0, 10, 0, 500, 906, fresh_id()));
    expect_answer(tag, EV_ACCEPTED);

    // Queues that held orders before the reset start empty in both idle slices
    foreach (idle_slices[position]) begin
      quote(idle_slices[position], 1, 300, 700);
      wait_updates();
      tag = send(new_word(idle_slices[position], 1, 0, 750, 907, fresh_id()));
      expect_answer(tag, EV_REPRICED, at_ask(700));
      tag = send(cancel_of(answer_of(tag)));
      expect_answer(tag, EV_CANCELLED);
      quote(idle_slices[position], 1, 300, 690);
    end
    band(6, 10, 50, 1000);
    wait_updates();
    tag = send(new_word(6, 10, 0, 500, 904, fresh_id()));
    expect_answer(tag, EV_ACCEPTED);
    read_register(REG_CTRL, data);
    settle("core reset alone");

    // Core reset with a write response waiting
    $display("cycle %0d: core reset with a write response waiting", cycle);
    fork
      begin
        logic [1:0] kept;
        axi_write(REG_CTRL, 32'h3, 4'hF, kept, 0, 0, 20);
        if (kept != 2'd0)
          sb.fail(cycle, $sformatf("write response kept through core reset is %0d", kept));
      end
      begin
        while (!axi_bvalid)
          step();
        core_reset(8);
      end
    join
    step(4);

    // Write taken at the first AXI edge of a core reset, and one offered during it. The second write has no
    // strobe, so CTRL keeps its reset value unless the first write takes effect.
    $display("cycle %0d: core reset meeting AXI writes", cycle);
    expected_control = 32'h3;
    align_axi();
    axi_awvalid = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h0;
    axi_wstrb = 4'hF;
    rst_n = 1'b0;
    fork
      begin
        step(24);
        rst_n = 1'b1;
      end
      begin
        axi_edge();
        taken = axi_seen_aw && axi_seen_w;
        if (axi_seen_aw)
          axi_awvalid = 1'b0;
        if (axi_seen_w)
          axi_wvalid = 1'b0;
        if (taken) begin
          axi_take_response(response);
          if (response != 2'd2)
            sb.fail(cycle, $sformatf("write taken as core reset began answered %0d, not SLVERR", response));
          if (!rst_n)
            $display("cycle %0d: offering a write during core reset", cycle);
          else
            $display("cycle %0d: note, core reset ended before the second write was offered", cycle);
          axi_awvalid = 1'b1;
          axi_awaddr = REG_CTRL;
          axi_wvalid = 1'b1;
          axi_wdata = 32'h0;
          axi_wstrb = 4'h0;
        end else begin
          $display("cycle %0d: note, the write offered at the first AXI edge of core reset waits through it", cycle);
          expected_control = 32'h0;
        end
      end
    join
    finish_write_offer();
    axi_take_response(response);
    if (response != 2'd0)
      sb.fail(cycle, "write offered during core reset and taken after it was not answered OKAY");
    step(4);
    sb.model.set_control(expected_control[1:0]);
    read_register(REG_CTRL, data);

    // Read taken at the first AXI edge of a core reset, answered SLVERR
    $display("cycle %0d: core reset meeting an AXI read", cycle);
    align_axi();
    axi_arvalid = 1'b1;
    axi_araddr = REG_TICK_SIZE;
    rst_n = 1'b0;
    axi_edge();
    taken = axi_seen_ar;
    axi_arvalid = 1'b0;
    if (!taken)
      sb.fail(cycle, "read offered as core reset began not taken at the first AXI edge");
    axi_rready = 1'b1;
    for (int waited = 0; waited < 20 && taken && !axi_seen_r; waited++)
      axi_edge();
    axi_rready = 1'b0;
    if (taken && (!axi_seen_r || axi_seen_rresp != 2'd2))
      sb.fail(cycle, "read taken as core reset began not answered SLVERR");
    step(8);
    rst_n = 1'b1;
    step(4);
    read_register(REG_CTRL, data);
    close_entry(32'h0);
    write_register(REG_TICK_SIZE, 32'h0ABCDE);
    write_register(REG_CTRL, 32'h1);

    // AXI reset alone in mid-traffic, updates disabled, a read abandoned and one in the first cycle after
    $display("cycle %0d: AXI reset alone in mid-traffic", cycle);
    setup_books(8'hFF, 8, 5000);
    stop_traffic = 0;
    background_traffic(400, 8'hFF, 8, 4, 30, 50);
    step(100);
    axi_arvalid = 1'b1;
    axi_araddr = REG_ORDERS;
    for (int waited = 0; waited < 100 && axi_arvalid; waited++) begin
      axi_edge();
      if (axi_seen_ar)
        axi_arvalid = 1'b0;
    end
    align_axi();
    axi_aresetn = 1'b0;
    step(2);
    axi_awvalid = 1'b1;
    axi_awaddr = REG_CTRL;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h3;
    step(6);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_aresetn = 1'b1;
    axi_edge();
    axi_read_at_once(REG_CTRL, data, "AXI reset");
    if (data != 32'h1)
      sb.fail(cycle, $sformatf("CTRL reads 0x%08h after AXI reset, expected 0x1", data));
    step(2);
    read_register(REG_TICK_SIZE, data);
    read_register(REG_COPY, data);
    read_register(REG_ORDERS, data);
    if (data == 0)
      sb.fail(cycle, "ORDERS cleared by AXI reset");

    // Cut by AXI reset a write whose data was taken, after which either value may stand
    update_holds++;
    axi_offer_write(REG_CTRL, 32'h3);
    align_axi();
    axi_aresetn = 1'b0;
    step(8);
    axi_aresetn = 1'b1;
    step(8);
    axi_read(REG_CTRL, data, response);
    if (data != 32'h1 && data != 32'h3)
      sb.fail(cycle, $sformatf("CTRL reads 0x%08h after a write cut by AXI reset", data));
    sb.model.set_control(data[1:0]);
    step(4);
    update_holds--;
    stop_traffic = 1;
    wait_background();
    stop_traffic = 0;
    write_register(REG_CTRL, 32'h3);
    settle("AXI reset alone");

    // Both resets in mid-traffic, and every port in the first cycle after
    $display("cycle %0d: both resets in mid-traffic", cycle);
    setup_books(8'hFF, 8, 5000);
    traffic(200, 8'hFF, 8, 5, 30, 50);
    drain_stimulus();
    credit_target = 0;
    align_axi();
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    step(3);
    band(3, 3, 100, 900);
    step(5);
    release_edge = cycle;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    tag = send(new_word(3, 3, 0, 950, 1000, fresh_id()), release_edge + 1);
    quote(3, 4, 100, 300, release_edge + 1);
    second = send(new_word(3, 4, 0, 350, 1001, fresh_id()));
    credit_grants = 1;
    axi_edge();
    axi_read_at_once(REG_TICK_SIZE, data, "both resets");
    if (data != 32'h1)
      sb.fail(cycle, $sformatf("TICK_SIZE reads 0x%08h after both resets", data));
    step(30);
    if (!sb.records.exists(tag) || sb.records[tag].taken != release_edge + 1)
      sb.fail(cycle, "order offered in the first cycle after both resets not taken at once");
    expect_answer(tag, EV_ACCEPTED);
    if (answered(second))
      sb.fail(cycle, "second event sent with only one credit granted after both resets");
    credit_target = 32;
    expect_answer(second, EV_REPRICED, at_ask(300));
    settle("resets");
  endtask

  // Every register, strobes, SLVERR, a write and a read in one cycle, TICK_SIZE rules
  task automatic run_axi();
    logic [31:0] data;
    logic [1:0] write_reply;
    logic [1:0] read_reply;
    int tag;
    logic [127:0] rested;
    start_run(2'd3);

    // Reset values
    $display("cycle %0d: reset values", cycle);
    check_counters();
    read_register(REG_COPY, data);

    // Unmapped and read-only offsets
    $display("cycle %0d: SLVERR cases", cycle);
    read_register(8'h28, data);
    read_register(8'h2C, data);
    read_register(8'h40, data);
    read_register(8'hFC, data);
    write_register(8'h28, 32'hFFFFFFFF);
    write_register(8'hFC, 32'hFFFFFFFF);
    for (int offset = 8; offset <= 8'h24; offset += 4)
      write_register(8'(offset), 32'hFFFFFFFF);
    write_register(REG_STATUS, 32'h0, 4'h0);
    check_counters();

    // Low address bits ignored, strobes on CTRL
    $display("cycle %0d: strobes and address bits", cycle);
    read_register(8'h05, data);
    read_register(8'h0E, data);
    write_register(8'h01, 32'hFFFFFFFC, 4'h1);
    read_register(REG_CTRL, data);
    write_register(REG_CTRL, 32'h00000303, 4'h2);
    read_register(8'h03, data);
    write_register(REG_CTRL, 32'h2, 4'h1);

    // Take no order while entry is disabled, and carry out TICK_SIZE with nothing in flight
    $display("cycle %0d: TICK_SIZE", cycle);
    tag = send(new_word(0, 0, 0, 100, 1, fresh_id()));
    write_register(REG_TICK_SIZE, 32'h00123456);
    step(22);
    write_register(REG_TICK_SIZE, 32'h00654321);
    read_register(REG_CTRL, data);
    read_register(REG_TICK_SIZE, data);
    step(34);
    if (sb.records.exists(tag))
      sb.fail(cycle, "order taken while CTRL bit 0 is clear");

    // TICK_SIZE with entry disabled and nothing resting, byte by byte
    write_register(REG_TICK_SIZE, 32'h00123456);
    read_register(REG_TICK_SIZE, data);
    write_register(REG_TICK_SIZE, 32'h00AB0000, 4'h4);
    read_register(REG_TICK_SIZE, data);
    write_register(REG_TICK_SIZE, 32'hFF0000CD, 4'h9);
    read_register(REG_TICK_SIZE, data);
    write_register(REG_TICK_SIZE, 32'h00000000, 4'h0);
    read_register(REG_TICK_SIZE, data);

    // Refuse TICK_SIZE while an order rests, with entry enabled or disabled
    quote(0, 0, 50, 90);
    wait_updates();
    write_register(REG_CTRL, 32'h3);
    expect_answer(tag, EV_REPRICED, at_ask(90));
    rested = answer_of(tag);
    settle("one order resting");
    write_register(REG_TICK_SIZE, 32'h00000005);
    close_entry(32'h2);
    write_register(REG_TICK_SIZE, 32'h00000005);
    read_register(REG_TICK_SIZE, data);
    write_register(REG_CTRL, 32'h3);
    tag = send(cancel_of(rested));
    expect_answer(tag, EV_CANCELLED);
    settle("order cancelled");
    write_register(REG_TICK_SIZE, 32'h00000006);
    close_entry(32'h2);
    write_register(REG_TICK_SIZE, 32'h00000007);
    read_register(REG_TICK_SIZE, data);
    write_register(REG_CTRL, 32'h3);

    // Updates dropped while CTRL bit 1 is clear
    $display("cycle %0d: update entry disabled", cycle);
    write_register(REG_CTRL, 32'h1);
    quote(1, 1, 50, 60);
    band(1, 2, 100, 110);
    wait_updates();
    tag = send(new_word(1, 1, 0, 70, 2, fresh_id()));
    expect_answer(tag, EV_ACCEPTED);
    tag = send(new_word(1, 2, 0, 120, 3, fresh_id()));
    expect_answer(tag, EV_ACCEPTED);
    write_register(REG_CTRL, 32'h3);
    quote(1, 1, 50, 60);
    wait_updates();
    tag = send(new_word(1, 1, 0, 70, 4, fresh_id()));
    expect_answer(tag, EV_REPRICED, at_ask(60));
    settle("update entry");
    tag = send(cancel_of(answer_of(tag)));
    expect_answer(tag, EV_CANCELLED);
    settle("nothing resting");

    // Write and read one register in one cycle, where the write goes first
    $display("cycle %0d: write and read in one cycle", cycle);
    for (int round = 0; round < 4; round++) begin
      logic [31:0] value;
      logic [31:0] previous;
      logic [31:0] expected;
      logic [1:0] expected_reply;
      logic [7:0] address;
      longint taken;
      longint answered;
      address = (round < 2) ? REG_CTRL : REG_TICK_SIZE;
      value = (round == 0) ? 32'h2 : (round == 1) ? 32'h3 : (round == 2) ? 32'h00654321 : 32'h00000009;
      if (round == 2)
        close_entry(32'h2);
      void'(sb.model.register_value(address, previous));
      update_holds++;
      axi_awvalid = 1'b1;
      axi_awaddr = address;
      axi_wvalid = 1'b1;
      axi_wdata = value;
      axi_wstrb = 4'hF;
      axi_arvalid = 1'b1;
      axi_araddr = address;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      write_reply = 2'd3;
      read_reply = 2'd3;
      taken = -1;
      answered = -1;
      for (int waited = 0; waited < 100 && (write_reply == 2'd3 || read_reply == 2'd3); waited++) begin
        axi_edge();
        if (axi_seen_aw)
          axi_awvalid = 1'b0;
        if (axi_seen_w)
          axi_wvalid = 1'b0;
        if (!axi_awvalid && !axi_wvalid && taken < 0)
          taken = cycle - 1;
        if (axi_seen_ar)
          axi_arvalid = 1'b0;
        if (axi_seen_b) begin
          write_reply = axi_seen_bresp;
          answered = cycle - 1;
          axi_bready = 1'b0;
        end
        if (axi_seen_r) begin
          read_reply = axi_seen_rresp;
          data = axi_seen_rdata;
          axi_rready = 1'b0;
        end
      end
      expected_reply = sb.write_response(address, taken, answered);
      expected = previous;
      if (expected_reply == 2'd0)
        expected = value & ((address == REG_CTRL) ? 32'h3 : 32'hFFFFFF);
      if (write_reply != expected_reply || read_reply != 2'd0 || data != expected)
        sb.fail(cycle, {$sformatf("write 0x%08h and read of 0x%02h in one cycle: responses %0d %0d, read 0x%08h, ",
                                  value, address, write_reply, read_reply, data),
                        $sformatf("expected %0d 0 0x%08h", expected_reply, expected)});
      if (write_reply == 2'd0)
        sb.apply_write(address, value, 4'hF, taken, answered);
      step(4);
      update_holds--;
      if (round == 3)
        write_register(REG_CTRL, 32'h3);
    end
    entry_closed_from = -1;

    // Address before data, data before address, responses held back
    $display("cycle %0d: split and held transfers", cycle);
    write_register(REG_CTRL, 32'h3, 4'hF, 0, 3, 0);
    write_register(REG_CTRL, 32'h3, 4'hF, 3, 0, 5);
    read_register(REG_TICK_SIZE, data, 0, 5);

    // STATUS bit 0 with an order resting, and the counters after traffic
    $display("cycle %0d: counters", cycle);
    setup_books(8'hFF, 4, 2000);
    traffic(200, 8'hFF, 4, 7, 30, 50);
    settle("axi");
  endtask

  // Each malformed kind, outside this copy, and ignored updates
  task automatic run_malformed();
    logic [127:0] word;
    int tags[$];
    start_run(2'd2);
    setup_books(8'h0F, 4, 1000);

    // Updates that must be ignored
    $display("cycle %0d: ignored updates", cycle);
    send_update(make_update(2'd0, listing_for(4, 1), 24'd100, 24'd200));
    send_update(make_update(2'd3, listing_for(4, 2), 24'd100, 24'd200));
    send_update(make_update(KIND_QUOTE, {2'd0, 8'd3, 3'd4}, 24'd100, 24'd200));
    send_update(make_update(KIND_QUOTE, {2'd3, 8'd4, 3'd4}, 24'd100, 24'd200));
    send_update(make_update(KIND_QUOTE, listing_for(4, 5), 24'd100, 24'd200) | 64'h2000_0000_0000_0000);
    wait_updates();
    for (int symbol = 1; symbol < 6; symbol++)
      tags.push_back(send(new_word(4, symbol, 0, 250, symbol, fresh_id())));
    wait_orders();
    for (int position = 0; position < 4; position++)
      expect_answer(tags[position], EV_ACCEPTED);
    expect_answer(tags[4], EV_REPRICED, at_ask(200));

    // Malformed and outside orders between valid ones
    $display("cycle %0d: malformed and outside orders", cycle);
    for (int opcode = 0; opcode < 16; opcode++) begin
      word = new_word(opcode % 4, 0, 0, 990, 5, fresh_id());
      word[127:124] = opcode[3:0];
      if (opcode == 2)
        word[105:103] = word[83:81];
      void'(send(word));
      void'(send(new_word(opcode % 4, 1, opcode % 2, 1000 + opcode, 6, fresh_id())));
    end
    void'(send(new_word(1, 0, 0, 0, 7, fresh_id())));
    void'(send(new_word(1, 0, 1, 24'hFFFFFF, 8, fresh_id())));
    void'(send(new_word(1, 0, 0, 1, 9, fresh_id())));
    void'(send(new_word(1, 0, 1, 24'hFFFFFE, 10, fresh_id())));
    for (int other = 0; other < 4; other++) begin
      word = new_word(2, 0, 0, 995, 11, fresh_id());
      word[93:92] = other[1:0];
      void'(send(word));
      word = cancel_word({3'd2, 9'd0}, listing_for(2, 0), 0, 32'h1);
      word[93:92] = other[1:0];
      void'(send(word));
      word = cancel_word({3'd3, 9'd0}, listing_for(2, 0), 0, 32'h1);
      word[93:92] = other[1:0];
      void'(send(word));
      word = new_word(2, 0, 0, 0, 12, fresh_id());
      word[93:92] = other[1:0];
      void'(send(word));
      word = new_word(2, 0, 0, 995, 13, fresh_id());
      word[93:92] = other[1:0];
      word[127:124] = 4'd7;
      void'(send(word));
    end
    for (int count = 0; count < 60; count++)
      void'(send(random_wide()));
    wait_orders();
    traffic(300, 8'h0F, 4, 0, 30, 40);
    for (int count = 0; count < 40; count++) begin
      void'(send(random_wide()));
      void'(send(random_order(8'h0F, 4, 30, 40)));
    end
    settle("malformed");
  endtask

  // Orders at the band edge and at the ask, on both sides, and values that must not wrap
  task automatic run_edges();
    int tags[$];
    longint update_edge;
    longint delay;
    start_run(2'd0);

    // Buys with the level set by the band, then by the ask
    $display("cycle %0d: buys at the band edge and at the ask", cycle);
    band(0, 1, 0, 95);
    quote(0, 1, 50, 105);
    band(0, 2, 0, 110);
    quote(0, 2, 50, 98);
    band(0, 3, 0, 100);
    quote(0, 3, 50, 100);
    wait_updates();
    tags.delete();
    tags.push_back(send(new_word(0, 1, 0, 95, 1, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 96, 2, fresh_id())));
    tags.push_back(send(new_word(0, 1, 0, 100, 3, fresh_id())));
    tags.push_back(send(new_word(0, 2, 0, 100, 4, fresh_id())));
    tags.push_back(send(new_word(0, 2, 0, 98, 5, fresh_id())));
    tags.push_back(send(new_word(0, 2, 0, 97, 6, fresh_id())));
    tags.push_back(send(new_word(0, 3, 0, 100, 7, fresh_id())));
    tags.push_back(send(new_word(0, 3, 0, 101, 8, fresh_id())));
    tags.push_back(send(new_word(0, 3, 0, 99, 9, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_ACCEPTED);
    expect_answer(tags[1], EV_REPRICED, 95);
    expect_answer(tags[2], EV_REPRICED, 95);
    expect_answer(tags[3], EV_REPRICED, at_ask(98));
    expect_answer(tags[4], EV_REPRICED, at_ask(98));
    expect_answer(tags[5], EV_ACCEPTED);
    expect_answer(tags[6], EV_REPRICED, at_ask(100));
    expect_answer(tags[7], EV_REPRICED, at_ask(100));
    expect_answer(tags[8], EV_ACCEPTED);
    band(0, 1, 0, 100);
    quote(0, 2, 50, 100);
    quote(0, 3, 50, 105);
    settle("buys at the edges");
    if (!was_released(word_id(answer_of(tags[1]))) || !was_released(word_id(answer_of(tags[2]))))
      sb.fail(cycle, "scenario expected both buys released when U rose to 100");
    if (was_released(word_id(answer_of(tags[3]))) || !was_released(word_id(answer_of(tags[4]))))
      sb.fail(cycle, "scenario expected the buy at 98 released and the buy at 100 kept when A rose to 100");
    if (!was_released(word_id(answer_of(tags[6]))) || was_released(word_id(answer_of(tags[7]))))
      sb.fail(cycle, "scenario expected the buy at 100 released and the buy at 101 kept for A = U = 100 then A = 105");

    // Sell side mirror
    $display("cycle %0d: sells at the band edge and at the bid", cycle);
    band(1, 1, 105, 500);
    quote(1, 1, 95, 300);
    band(1, 2, 90, 500);
    quote(1, 2, 102, 300);
    band(1, 3, 100, 500);
    quote(1, 3, 100, 300);
    wait_updates();
    tags.delete();
    tags.push_back(send(new_word(1, 1, 1, 105, 11, fresh_id())));
    tags.push_back(send(new_word(1, 1, 1, 104, 12, fresh_id())));
    tags.push_back(send(new_word(1, 1, 1, 100, 13, fresh_id())));
    tags.push_back(send(new_word(1, 2, 1, 100, 14, fresh_id())));
    tags.push_back(send(new_word(1, 2, 1, 102, 15, fresh_id())));
    tags.push_back(send(new_word(1, 2, 1, 103, 16, fresh_id())));
    tags.push_back(send(new_word(1, 3, 1, 100, 17, fresh_id())));
    tags.push_back(send(new_word(1, 3, 1, 99, 18, fresh_id())));
    tags.push_back(send(new_word(1, 3, 1, 101, 19, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_ACCEPTED);
    expect_answer(tags[1], EV_REPRICED, 105);
    expect_answer(tags[2], EV_REPRICED, 105);
    expect_answer(tags[3], EV_REPRICED, at_bid(102));
    expect_answer(tags[4], EV_REPRICED, at_bid(102));
    expect_answer(tags[5], EV_ACCEPTED);
    expect_answer(tags[6], EV_REPRICED, at_bid(100));
    expect_answer(tags[7], EV_REPRICED, at_bid(100));
    expect_answer(tags[8], EV_ACCEPTED);
    band(1, 1, 100, 500);
    quote(1, 2, 100, 300);
    quote(1, 3, 95, 300);
    settle("sells at the edges");
    if (!was_released(word_id(answer_of(tags[1]))) || !was_released(word_id(answer_of(tags[2]))))
      sb.fail(cycle, "scenario expected both sells released when L fell to 100");
    if (was_released(word_id(answer_of(tags[3]))) || !was_released(word_id(answer_of(tags[4]))))
      sb.fail(cycle, "scenario expected the sell at 102 released and the sell at 100 kept when B fell to 100");
    if (!was_released(word_id(answer_of(tags[6]))) || was_released(word_id(answer_of(tags[7]))))
      sb.fail(cycle, "scenario expected the sell at 100 released and the sell at 99 kept for B = L = 100 then B = 95");

    // L = 0 and U = 0xFFFFFF must not wrap
    $display("cycle %0d: band limits that must not wrap", cycle);
    band(2, 1, 0, 1000);
    quote(2, 1, 5, 900);
    band(2, 2, 0, 24'hFFFFFF);
    quote(2, 2, 0, 200);
    wait_updates();
    tags.delete();
    tags.push_back(send(new_word(2, 1, 1, 5, 21, fresh_id())));
    tags.push_back(send(new_word(2, 1, 1, 3, 22, fresh_id())));
    tags.push_back(send(new_word(2, 2, 0, 300, 23, fresh_id())));
    tags.push_back(send(new_word(2, 2, 0, 24'hFFFFFE, 24, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_REPRICED, at_bid(5));
    expect_answer(tags[1], EV_REPRICED, at_bid(5));
    expect_answer(tags[2], EV_REPRICED, at_ask(200));
    expect_answer(tags[3], EV_REPRICED, at_ask(200));
    quote(2, 1, 0, 900);
    quote(2, 2, 0, 24'hFFFFFF);
    settle("limits that must not wrap");
    for (int position = 0; position < 4; position++)
      if (!was_released(word_id(answer_of(tags[position]))))
        sb.fail(cycle, $sformatf("scenario expected order %0d released", position));
    tags.delete();
    tags.push_back(send(new_word(2, 2, 0, 24'hFFFFFE, 25, fresh_id())));
    tags.push_back(send(new_word(2, 1, 1, 1, 26, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_ACCEPTED);
    expect_answer(tags[1], EV_ACCEPTED);

    // Quote without a band, then bands moving the level away and back
    $display("cycle %0d: default band and levels moving both ways", cycle);
    quote(3, 1, 100, 200);
    wait_updates();
    tags.delete();
    tags.push_back(send(new_word(3, 1, 0, 24'hFFFFFE, 31, fresh_id())));
    tags.push_back(send(new_word(3, 1, 1, 1, 32, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_REPRICED, at_ask(200));
    expect_answer(tags[1], EV_REPRICED, at_bid(100));
    band(3, 1, 0, 150);
    wait_updates();
    update_edge = last_update_edge;
    wait_moved(3, 1, 0, 150, update_edge, 64, delay);
    $display("cycle %0d: level moved away, MOVED after %0d cycles", cycle, delay);
    band(3, 1, 0, 24'hFFFFFE);
    settle("default band");

    // Raise the level without moving the first illegal price, which needs no sweep. With a tick of 1 the
    // one-tick-inside rule keeps the level at 99, and the scoreboard then refuses any MOVED.
    $display("cycle %0d: more aggressive level without a sweep", cycle);
    band(4, 1, 0, 99);
    quote(4, 1, 50, 100);
    wait_updates();
    tags.delete();
    tags.push_back(send(new_word(4, 1, 0, 100, 41, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_REPRICED, 99);
    band(4, 1, 0, 100);
    wait_updates();
    update_edge = last_update_edge;
    if (level_now(4, 1, 0) != 99) begin
      wait_moved(4, 1, 0, level_now(4, 1, 0), update_edge, 64, delay);
      $display("cycle %0d: level raised without a sweep, MOVED after %0d cycles", cycle, delay);
    end
    settle("level raised without a sweep");

    // An update that needs a sweep follows one that moved the level away, at every gap, so that it meets the
    // announcement of the first in the pipeline. The MOVED must still wait for the buy at 1050 to be released.
    $display("cycle %0d: sweep update meeting an announcement", cycle);
    for (int gap = 1; gap <= 8; gap++)
      for (int round = 0; round < 2; round++) begin
        int each;
        int symbol;
        each = (round == 0) ? 0 : gap % SLICES;
        symbol = 128 + 8 * gap + round;
        quote(each, symbol, 900, 1000);
        wait_updates();
        void'(send(new_word(each, symbol, 0, 1050, 50 + gap, fresh_id())));
        void'(send(new_word(each, symbol, 0, 1100, 60 + gap, fresh_id())));
        wait_orders();
        quote(each, symbol, 900, 990, cycle + 2);
        quote(each, symbol, 900, 1060, cycle + 2 + gap);
        wait_updates();
        step(40);
      end
    settle("sweep updates meeting announcements");

    // A sweep follows another at once, so a second symbol's MOVED comes one sweep after its update
    $display("cycle %0d: sweep right after a sweep", cycle);
    for (int each = 0; each < SLICES; each++) begin
      quote(each, 40, 900, 1000);
      quote(each, 41, 900, 1000);
    end
    wait_updates();
    for (int each = 0; each < SLICES; each++) begin
      void'(send(new_word(each, 40, 0, 1100, 70, fresh_id())));
      void'(send(new_word(each, 41, 0, 1100, 71, fresh_id())));
    end
    settle("two queues per slice");
    for (int each = 0; each < SLICES; each++)
      quote(each, 40, 900, 1010);
    wait_updates();
    update_edge = last_update_edge;
    for (int each = 0; each < SLICES; each++)
      wait_moved(each, 40, 0, at_ask(1010), update_edge - SLICES, 400, delay);
    update_edge = cycle;
    for (int each = 0; each < SLICES; each++)
      quote(each, 41, 900, 1010);
    for (int each = 0; each < SLICES; each++) begin
      wait_moved(each, 41, 0, at_ask(1010), update_edge, SWEEP_BOUND + SLICES, delay);
      $display("cycle %0d: slice %0d announced the second sweep %0d cycles after its update", cycle, each, delay);
    end
    settle("edges");
    run_group_sweeps();
  endtask

  // Sweeps of every symbol of one group of eight, 160 to 167 in slice 0. The pending symbols are taken in
  // round-robin order, so each symbol of the group is taken in turn as the lowest one left, behind two lower
  // symbols. Then 166 and 167 are swept alone.
  task automatic run_group_sweeps();
    int symbols[$];
    int kept[$];
    longint update_edge;
    longint delay;
    symbols = '{20, 100, 160, 161, 162, 163, 164, 165, 166, 167};

    // Load two buys on each symbol, at the ask
    $display("cycle %0d: sweeps of symbols 160 to 167 behind lower symbols in slice 0", cycle);
    foreach (symbols[position])
      quote(0, symbols[position], 900, 1000);
    wait_updates();
    foreach (symbols[position]) begin
      void'(send(new_word(0, symbols[position], 0, 1050, 80 + position, fresh_id())));
      kept.push_back(send(new_word(0, symbols[position], 0, 1150, 90 + position, fresh_id())));
    end
    settle("buys on ten symbols");

    // Raise every ask at once, so that all ten symbols wait for a sweep together
    update_edge = cycle;
    foreach (symbols[position])
      quote(0, symbols[position], 900, 1060);
    wait_updates();
    foreach (symbols[position])
      wait_moved(0, symbols[position], 0, at_ask(1060), update_edge, symbols.size() * SWEEP_BOUND, delay);
    $display("cycle %0d: waited for ten sweeps, %0d cycles from the first update", cycle, cycle - update_edge);
    settle("sweeps of symbols 160 to 167");
    foreach (symbols[position])
      if (released_after(0, symbols[position], update_edge) != 1 || was_released(word_id(answer_of(kept[position]))))
        sb.fail(cycle, $sformatf("scenario expected only the buy at 1050 of symbol %0d released", symbols[position]));

    // Sweep the top two symbols of the group one at a time, each with no other symbol waiting
    for (int symbol = 166; symbol <= 167; symbol++) begin
      quote(0, symbol, 900, 1100);
      wait_updates();
      update_edge = last_update_edge;
      wait_moved(0, symbol, 0, at_ask(1100), update_edge, SWEEP_BOUND, delay);
      $display("cycle %0d: sweep of symbol %0d alone announced after %0d cycles", cycle, symbol, delay);
      settle($sformatf("sweep of symbol %0d alone", symbol));
    end
  endtask

  // Quote ticks on empty symbols beside a band change of a loaded one
  task automatic run_quotes();
    int slice;
    longint update_edge;
    longint delay;
    int tags[$];
    slice = 4;
    start_run(2'd0);

    // Buys rest at the band edge 950, half of them legal once U rises
    band(slice, 200, 500, 950);
    quote(slice, 200, 900, 1000);
    wait_updates();
    for (int count = 0; count < 10; count++) begin
      void'(send(new_word(slice, 200, 0, 951 + count, count + 1, fresh_id())));
      void'(send(new_word(slice, 200, 0, 1100 + count, count + 21, fresh_id())));
      void'(send(new_word(slice, 200, 1, 800 - count, count + 41, fresh_id())));
    end
    wait_orders();

    // Rising quote ticks on 100 empty symbols, one update every four cycles
    $display("cycle %0d: quote ticks on empty symbols", cycle);
    for (int round = 0; round < 2; round++)
      for (int count = 0; count < 100; count++)
        quote(slice, count, 1000 + count + 5 * round, 1010 + 2 * count + 5 * round, cycle + 4 * (100 * round + count));
    step(500);
    band(slice, 200, 500, 1050);
    wait_updates();
    update_edge = last_update_edge;
    wait_moved(slice, 200, 0, at_ask(1000), update_edge, 400, delay);
    $display("cycle %0d: band change of the loaded symbol announced after %0d cycles", cycle, delay);
    settle("ticks beside a band change");

    // Quote without a band and band without a quote on fresh symbols
    $display("cycle %0d: missing halves", cycle);
    quote(slice, 150, 300, 400);
    band(slice, 151, 300, 400);
    wait_updates();
    tags.push_back(send(new_word(slice, 150, 0, 24'hFFFFFE, 1, fresh_id())));
    tags.push_back(send(new_word(slice, 150, 1, 300, 2, fresh_id())));
    tags.push_back(send(new_word(slice, 151, 0, 401, 3, fresh_id())));
    tags.push_back(send(new_word(slice, 151, 1, 299, 4, fresh_id())));
    tags.push_back(send(new_word(slice, 151, 0, 400, 5, fresh_id())));
    wait_orders();
    expect_answer(tags[0], EV_REPRICED, at_ask(400));
    expect_answer(tags[1], EV_REPRICED, at_bid(300));
    expect_answer(tags[2], EV_REPRICED, 400);
    expect_answer(tags[3], EV_REPRICED, 300);
    expect_answer(tags[4], EV_ACCEPTED);

    // Ticks on loaded and empty symbols of every slice
    setup_books(8'hFF, 6, 4000);
    traffic(300, 8'hFF, 6, 2, 30, 50);
    settle("quotes");

    // One buy and one sell on every queue of every slice, which fills every slot, then a quote on every
    // symbol that moves both levels away from the orders and gives two MOVED at once. A core reset empties
    // the slices first.
    $display("cycle %0d: every queue of every slice", cycle);
    core_reset(8);
    step(4);
    for (int symbol = 0; symbol < 256; symbol++)
      for (int each = 0; each < SLICES; each++)
        quote(each, symbol, 1000, 2000);
    wait_updates();
    for (int symbol = 0; symbol < 256; symbol++)
      for (int each = 0; each < SLICES; each++) begin
        void'(send(new_word(each, symbol, 0, 2500, symbol + 1, fresh_id())));
        void'(send(new_word(each, symbol, 1, 500, symbol + 1, fresh_id())));
      end
    wait_orders(6000);
    update_edge = cycle;
    for (int symbol = 0; symbol < 256; symbol++)
      for (int each = 0; each < SLICES; each++)
        quote(each, symbol, 1001, 1999);
    wait_updates();

    // Wait for the last symbol's MOVED, since many events still wait for the east port when STATUS clears
    for (int each = 0; each < SLICES; each++) begin
      wait_moved(each, 255, 0, at_ask(1999), update_edge, 6000, delay);
      wait_moved(each, 255, 1, at_bid(1001), update_edge, 6000, delay);
    end
    settle("every queue of every slice");
    if (sb.model.resting() != SLICES * SLOTS)
      sb.fail(cycle, $sformatf("scenario expected every slot held, %0d held", sb.model.resting()));

    // Release one buy from a different part of each full slice
    for (int each = 0; each < SLICES; each++)
      quote(each, (180 + 37 * each) % 256, 1001, 2600);
    settle("one release from each full slice");
    if (sb.model.resting() != SLICES * SLOTS - SLICES)
      sb.fail(cycle, $sformatf("scenario expected one release in each slice, %0d held", sb.model.resting()));
  endtask

  // Pick the outcome that the run's rule gives
  function automatic int by_rule(int base, int tick_inside);
    return sb.model.rule.tick_inside ? tick_inside : base;
  endfunction

  // Cancel every resting order, so that TICK_SIZE may be written
  task automatic cancel_all();
    logic [127:0] word;
    settle("before the cancels");
    for (int each = 0; each < SLICES; each++)
      while (sb.resting_cancel(each, 0, word)) begin
        void'(send(word));
        wait_orders();
      end
    settle("nothing resting");
  endtask

  // Change the tick size with order entry closed for 31 cycles and nothing resting
  task automatic set_tick(int tick);
    logic [31:0] data;
    cancel_all();
    close_entry(32'h2);
    write_register(REG_TICK_SIZE, tick);
    read_register(REG_TICK_SIZE, data);
    if (data != tick)
      sb.fail(cycle, $sformatf("scenario expected TICK_SIZE %0d, read %0d", tick, data));
    write_register(REG_CTRL, 32'h3);
    $display("cycle %0d: tick size %0d", cycle, tick);
  endtask

  // Offer a NEW order and check the price at which it rests
  task automatic expect_rest(int slice, int symbol, bit side, int price, int expected);
    int tag;
    tag = send(new_word(slice, symbol, side, price, 10 + symbol, fresh_id()));
    expect_answer(tag, EV_REPRICED, expected);
  endtask

  // Quote changes on a few symbols beside the caller, one every three cycles
  task automatic background_quotes(int cycles, int slice, int first_symbol);
    background_running++;
    fork
      begin
        for (int count = 0; count < cycles; count++) begin
          if (count % 3 == 0)
            quote(slice, first_symbol + count % 4, 600 + count % 7, 800 + count % 11);
          step();
        end
        background_running--;
      end
    join_none
  endtask

  // Edge cases of the one-tick-inside rule. Every case gives both rules' prices, base first.
  task automatic run_ticks();
    logic [1:0] response;
    longint update_edge;
    longint delay;
    int tag;
    start_run(2'd0);
    $display("cycle %0d: rule %s", cycle, sb.model.rule.name());

    // Ask less tick at or below 0 gives 1, an ask of 0 stays put
    set_tick(10);
    $display("cycle %0d: results at or past 0 and the no-offer value", cycle);
    quote(0, 1, 0, 8);
    quote(0, 2, 0, 10);
    quote(0, 3, 0, 11);
    quote(0, 4, 0, 12);
    quote(0, 5, 0, 0);
    quote(0, 6, 24'hFFFFF8, 24'hFFFFFF);
    quote(0, 7, 24'hFFFFF5, 24'hFFFFFF);
    quote(0, 8, 24'hFFFFF4, 24'hFFFFFF);
    quote(0, 9, 24'hFFFFF3, 24'hFFFFFF);
    quote(0, 10, 24'hFFFFFF, 24'hFFFFFF);
    wait_updates();
    expect_rest(0, 1, 0, 9, by_rule(8, 1));
    expect_rest(0, 2, 0, 10, by_rule(10, 1));
    expect_rest(0, 3, 0, 11, by_rule(11, 1));
    expect_rest(0, 4, 0, 20, by_rule(12, 2));
    expect_rest(0, 5, 0, 5, by_rule(0, 0));
    expect_rest(0, 6, 1, 24'hFFFFF0, by_rule(24'hFFFFF8, 24'hFFFFFE));
    expect_rest(0, 7, 1, 24'hFFFFF5, by_rule(24'hFFFFF5, 24'hFFFFFE));
    expect_rest(0, 8, 1, 24'hFFFFF0, by_rule(24'hFFFFF4, 24'hFFFFFE));
    expect_rest(0, 9, 1, 24'hFFFFF0, by_rule(24'hFFFFF3, 24'hFFFFFD));
    expect_rest(0, 10, 1, 24'hFFFFFE, by_rule(24'hFFFFFF, 24'hFFFFFF));

    // Levels moving across the stop at 1: a sweep and MOVED for one, no level change for the other
    quote(0, 4, 0, 15);
    quote(0, 3, 0, 9);
    wait_updates();
    update_edge = last_update_edge;
    wait_moved(0, 4, 0, by_rule(15, 5), update_edge, SWEEP_BOUND, delay);
    if (!sb.model.rule.tick_inside)
      wait_moved(0, 3, 0, 9, update_edge, SWEEP_BOUND, delay);
    settle("results at the ends of the price range");

    // A tick of 0 gives the base rule's prices under both rules
    set_tick(0);
    $display("cycle %0d: tick size 0", cycle);
    band(0, 11, 100, 1000);
    quote(0, 11, 400, 500);
    wait_updates();
    expect_rest(0, 11, 0, 600, 500);
    expect_rest(0, 11, 1, 300, 400);
    settle("tick size 0");

    // One-tick spread, locked and crossed quotes
    set_tick(1);
    $display("cycle %0d: one-tick spread, locked and crossed quotes", cycle);
    quote(0, 12, 400, 401);
    quote(0, 13, 500, 500);
    quote(0, 14, 610, 600);
    wait_updates();
    expect_rest(0, 12, 0, 450, by_rule(401, 400));
    expect_rest(0, 12, 1, 350, by_rule(400, 401));
    expect_rest(0, 13, 0, 500, by_rule(500, 499));
    expect_rest(0, 13, 1, 500, by_rule(500, 501));
    expect_rest(0, 14, 0, 605, by_rule(600, 599));
    expect_rest(0, 14, 1, 605, by_rule(610, 611));
    settle("narrow, locked and crossed quotes");

    // Band edge inside the tick, at its end and beyond it, and a spread of one tick of 5
    set_tick(5);
    $display("cycle %0d: band edges inside the tick", cycle);
    band(0, 15, 0, 97);
    quote(0, 15, 50, 100);
    band(0, 16, 0, 95);
    quote(0, 16, 50, 100);
    band(0, 17, 0, 94);
    quote(0, 17, 50, 100);
    band(0, 18, 103, 1000);
    quote(0, 18, 100, 200);
    band(0, 19, 105, 1000);
    quote(0, 19, 100, 200);
    band(0, 20, 106, 1000);
    quote(0, 20, 100, 200);
    quote(0, 21, 300, 305);
    band(0, 22, 0, 99);
    quote(0, 22, 50, 100);
    wait_updates();
    expect_rest(0, 15, 0, 98, by_rule(97, 95));
    expect_rest(0, 15, 0, 100, by_rule(97, 95));
    expect_rest(0, 16, 0, 99, 95);
    expect_rest(0, 17, 0, 99, 94);
    expect_rest(0, 18, 1, 102, by_rule(103, 105));
    expect_rest(0, 18, 1, 100, by_rule(103, 105));
    expect_rest(0, 19, 1, 101, 105);
    expect_rest(0, 20, 1, 101, 106);
    expect_rest(0, 21, 0, 310, by_rule(305, 300));
    expect_rest(0, 21, 1, 290, by_rule(300, 305));
    expect_rest(0, 22, 0, 100, by_rule(99, 95));

    // The band edge leaves the tick: the buy at 98 is released under both rules, and only the base rule
    // moves the level
    band(0, 15, 0, 100);
    wait_updates();
    update_edge = last_update_edge;
    if (!sb.model.rule.tick_inside)
      wait_moved(0, 15, 0, 100, update_edge, SWEEP_BOUND, delay);

    // The ask rises with the band edge inside the tick: no sweep, and only the one-tick-inside rule moves
    // the level, at once
    quote(0, 22, 50, 103);
    wait_updates();
    update_edge = last_update_edge;
    if (sb.model.rule.tick_inside)
      wait_moved(0, 22, 0, 98, update_edge, 64, delay);
    settle("band edges inside the tick");

    // TICK_SIZE refused while an order rests, so later orders keep the tick size of 5
    $display("cycle %0d: TICK_SIZE writes meeting traffic", cycle);
    close_entry(32'h2);
    write_register(REG_TICK_SIZE, 32'd2);
    write_register(REG_CTRL, 32'h3);
    expect_rest(0, 21, 0, 320, by_rule(305, 300));

    // Write with updates arriving, then an order in the first cycle that entry is open again
    cancel_all();
    quote(0, 30, 700, 800);
    wait_updates();
    write_register(REG_CTRL, 32'h2);
    background_quotes(120, 0, 31);
    while (cycle - 1 < axi_write_answered + 34)
      step();
    axi_write(REG_TICK_SIZE, 32'd2, 4'hF, response, 0, 0, 0);
    sb.check_write(cycle, REG_TICK_SIZE, 32'd2, 4'hF, response, axi_write_taken, axi_write_answered);
    if (response != 2'd0)
      sb.fail(cycle, "scenario expected the TICK_SIZE write beside updates carried out");
    tag = send(new_word(0, 30, 0, 810, 31, fresh_id()));
    write_register(REG_CTRL, 32'h3);
    expect_answer(tag, EV_REPRICED, by_rule(800, 798));
    if (sb.records[tag].taken > axi_write_answered + 16)
      $display("cycle %0d: note, the first order after entry opened was taken at %0d", cycle, sb.records[tag].taken);
    for (int count = 0; count < 4; count++)
      void'(send(new_word(0, 31 + count, count % 2, (count % 2 == 0) ? 900 : 500, 40 + count, fresh_id())));
    wait_background();
    settle("ticks");
    run_ticks_stops();
  endtask

  // Levels moving into the stops at 0xFFFFFE and 1 in every slice, from levels one bit away from the stop, with
  // the tick size of 2 written above. Every level differs from its stop, so each queue must see its MOVED.
  task automatic run_ticks_stops();
    int tags[$];
    int levels[$];
    longint update_edge;
    $display("cycle %0d: levels into the stops from one bit away, in every slice", cycle);

    // Sell queues below 0xFFFFFE and buy queues above 1
    for (int each = 0; each < SLICES; each++)
      for (int bit_index = 1; bit_index < 24; bit_index++) begin
        quote(each, 64 + bit_index, by_rule(24'hFFFFFE ^ (1 << bit_index), (24'hFFFFFE ^ (1 << bit_index)) - 2),
              NO_OFFER);
        quote(each, 96 + bit_index, NO_BID, by_rule(1 | (1 << bit_index), (1 | (1 << bit_index)) + 2));
      end
    wait_updates();

    // Rest a crossing order on each queue at its level
    for (int each = 0; each < SLICES; each++)
      for (int bit_index = 1; bit_index < 24; bit_index++) begin
        tags.push_back(send(new_word(each, 64 + bit_index, 1, book_of(each, 64 + bit_index).bid, 10 + bit_index,
                                     fresh_id())));
        levels.push_back(24'hFFFFFE ^ (1 << bit_index));
        tags.push_back(send(new_word(each, 96 + bit_index, 0, book_of(each, 96 + bit_index).ask, 10 + bit_index,
                                     fresh_id())));
        levels.push_back(1 | (1 << bit_index));
      end
    foreach (tags[position])
      expect_answer(tags[position], EV_REPRICED, levels[position]);
    wait_orders();

    // A bid of 0xFFFFFE and an ask of 1 stop both levels under either rule
    update_edge = cycle;
    for (int each = 0; each < SLICES; each++)
      for (int bit_index = 1; bit_index < 24; bit_index++) begin
        quote(each, 64 + bit_index, 24'hFFFFFE, NO_OFFER);
        quote(each, 96 + bit_index, NO_BID, 1);
      end
    settle("levels into the stops");
    for (int each = 0; each < SLICES; each++)
      for (int bit_index = 1; bit_index < 24; bit_index++) begin
        if (moved_after(each, 64 + bit_index, 1, 24'hFFFFFE, update_edge) < 0)
          sb.fail(cycle, $sformatf("scenario expected MOVED listing %0d side 1 at 0xFFFFFE",
                                   listing_for(each, 64 + bit_index)));
        if (moved_after(each, 96 + bit_index, 0, 1, update_edge) < 0)
          sb.fail(cycle, $sformatf("scenario expected MOVED listing %0d side 0 at 1", listing_for(each, 96 + bit_index)));
      end
  endtask

  // Cycles from the edge that takes an order to the cycle in which its slice event is on the east port, with no
  // contention
  localparam int SLICE_EVENT_CYCLES = 12;

  // Orders in each stream of the mixes run
  localparam int MIX_ORDERS = 3000;

  // Offer a stream of NEW orders back to back. Each is outside this copy by the given chance, or in turn for runs
  // of the given length when that is not 0, and otherwise a passive buy at 1000 in a slice of the mask. The west
  // port must take an order in every cycle of the stream. The east port must send an event in every cycle from
  // the first event to the last, except for the lead that a top REJECTED has over a slice event.
  task automatic order_mix(string name, int outside_pct, int slice_mask, int run_length);
    int tags[$];
    logic [127:0] word;
    bit outside;
    int outside_count;
    int fastest_reject;
    longint taken_span;
    longint first_answer;
    longint last_answer;
    longint idle;

    // Queue the whole stream once matching has granted every credit
    while (credits_held < 255)
      step();
    outside_count = 0;
    for (int count = 0; count < MIX_ORDERS; count++) begin
      if (run_length > 0)
        outside = (count / run_length) % 2 == 1;
      else
        outside = stim.random_below(100) < outside_pct;
      word = new_word(stim.pick_slice(slice_mask), stim.random_below(SYMBOLS), 0, 1000, 1 + count, fresh_id());
      if (outside) begin
        word[93:92] = copy_id ^ 2'(1 + stim.random_below(3));
        outside_count++;
      end
      tags.push_back(send(word));
    end
    $display("cycle %0d: %s, %0d orders back to back, %0d outside this copy", cycle, name, MIX_ORDERS, outside_count);
    wait_orders(2 * MIX_ORDERS);

    // Measure both ports over the stream
    fastest_reject = SLICE_EVENT_CYCLES;
    first_answer = -1;
    last_answer = -1;
    foreach (tags[position]) begin
      if (!answered(tags[position])) begin
        sb.fail(cycle, $sformatf("%s: order %0d of the stream was never answered", name, position));
        return;
      end
      if (first_answer < 0 || sb.records[tags[position]].answered < first_answer)
        first_answer = sb.records[tags[position]].answered;
      if (sb.records[tags[position]].answered > last_answer)
        last_answer = sb.records[tags[position]].answered;
      if (word_type(answer_of(tags[position])) == EV_REJECTED
          && sb.records[tags[position]].answered - sb.records[tags[position]].taken < fastest_reject)
        fastest_reject = sb.records[tags[position]].answered - sb.records[tags[position]].taken;
    end
    taken_span = sb.records[tags[MIX_ORDERS - 1]].taken - sb.records[tags[0]].taken + 1;
    idle = last_answer - first_answer + 1 - MIX_ORDERS;
    $display("cycle %0d: %s, %0d orders taken in %0d cycles, %0d events sent in %0d cycles, fastest reject %0d",
             cycle, name, MIX_ORDERS, taken_span, MIX_ORDERS, last_answer - first_answer + 1, fastest_reject);
    $display("FIGURE %s_orders_per_cycle %0.4f", name, real'(MIX_ORDERS) / real'(taken_span));
    if (taken_span != MIX_ORDERS)
      sb.fail(cycle, $sformatf("%s: the west port took %0d orders in %0d cycles, expected one in every cycle", name,
                               MIX_ORDERS, taken_span));
    if (idle > SLICE_EVENT_CYCLES - fastest_reject)
      sb.fail(cycle, $sformatf("%s: the east port sent no event in %0d cycles of the stream, at most %0d expected",
                               name, idle, SLICE_EVENT_CYCLES - fastest_reject));
  endtask

  // Streams mixing orders outside this copy with ACCEPTED ones, with 255 event credits and one back per event
  task automatic run_mixes();
    start_run(2'd1, 255);
    order_mix("outside25", 25, 8'hFF, 0);
    order_mix("outside50", 50, 8'hFF, 0);
    order_mix("outside75", 75, 8'hFF, 0);
    order_mix("outside90", 90, 8'hFF, 0);
    order_mix("one_slice", 50, 8'h01, 0);
    order_mix("runs_of_8", 0, 8'hFF, 8);
    order_mix("runs_of_8_one_slice", 0, 8'h01, 8);
    settle("mixes");
  endtask

  // Write TICK_SIZE directly, check the response with the model and against the scenario
  task automatic tick_write(int tick, logic [1:0] expected, string reason);
    logic [1:0] response;
    axi_write(REG_TICK_SIZE, tick, 4'hF, response, 0, 0, 0);
    sb.check_write(cycle, REG_TICK_SIZE, tick, 4'hF, response, axi_write_taken, axi_write_answered);
    $display("cycle %0d: TICK_SIZE write of %0d answered %0d, %s", cycle, tick, response, reason);
    if (response != expected)
      sb.fail(cycle, $sformatf("TICK_SIZE write of %0d answered %0d, expected %0d, %s", tick, response, expected,
                               reason));
  endtask

  // TICK_SIZE refused while orders taken before order entry closed are unanswered, or while orders rest
  task automatic run_tickguard();
    int slice;
    int symbol;
    int held;
    int grants;
    int buys[4];
    longint start;
    logic [31:0] data;
    slice = 0;
    symbol = 40;
    start_run(2'd2, 0);
    set_tick(10);
    quote(slice, symbol, 1000, 2000);
    wait_updates();

    // Grant 16 event credits and no more, and offer passive orders to one slice until the west port holds
    $display("cycle %0d: passive orders into slice %0d with 16 event credits", cycle, slice);
    credit_grants = 16;
    held = 0;
    for (int count = 0; held < 40 && count < 2000; count++) begin
      while (stim.order_fifo.size() < 3)
        void'(send(new_word(slice, count % 32, 0, 900, 1 + count, fresh_id())));
      step();
      held = (ord_valid && !ord_ready) ? held + 1 : 0;
    end
    if (held < 40)
      sb.fail(cycle, "scenario fault: the west port never held");

    // Queue four buys behind the offered orders, and grant one credit at a time until all four are taken
    foreach (buys[position])
      buys[position] = send(new_word(slice, symbol, 0, 2500, 100 + position, fresh_id()));
    for (grants = 0; grants < 40 && !sb.records.exists(buys[3]); grants++) begin
      credit_grants = 1;
      step(40);
    end
    step(40);
    $display("cycle %0d: four buys taken after %0d more credits", cycle, grants);

    // Close order entry, and write TICK_SIZE 100 cycles later with the buys unanswered and nothing resting
    write_register(REG_CTRL, 32'h2);
    step(100);
    read_register(REG_STATUS, data, 1);
    if (data != 32'h1)
      sb.fail(cycle, $sformatf("scenario expected STATUS 1 before the write, read %0d", data));
    read_register(REG_RESTING, data, 1);
    if (data != 0)
      sb.fail(cycle, $sformatf("scenario expected RESTING 0 before the write, read %0d", data));
    foreach (buys[position])
      if (!sb.records.exists(buys[position]) || answered(buys[position]))
        sb.fail(cycle, $sformatf("scenario fault: buy %0d not taken, or answered, before the write", position));
    $display("cycle %0d: %0d orders taken before the close unanswered", cycle, sb.outstanding());
    tick_write(1000, 2'd2, "orders taken before the close unanswered");
    read_register(REG_TICK_SIZE, data);

    // Return credits. The buys rest at the ask less the tick in force when they were taken.
    credit_target = 32;
    foreach (buys[position])
      expect_answer(buys[position], EV_REPRICED, by_rule(2000, 1990));
    start = cycle;
    while (sb.outstanding() != 0 && cycle < start + 1000)
      step();
    if (sb.outstanding() != 0)
      sb.fail(cycle, $sformatf("scenario fault: %0d orders unanswered with credits returned", sb.outstanding()));
    step(20);
    tick_write(1000, 2'd2, "four buys resting");

    // Release the buys by raising the ask, with order entry still closed
    quote(slice, symbol, 1000, 2600);
    settle("buys released");
    if (sb.model.resting() != 0)
      sb.fail(cycle, $sformatf("scenario expected every buy released, %0d rest", sb.model.resting()));
    tick_write(1000, 2'd0, "every order answered and none resting");
    read_register(REG_TICK_SIZE, data);
    if (data != 1000)
      sb.fail(cycle, $sformatf("TICK_SIZE reads %0d after the write was carried out", data));

    // Price a new buy with the new tick size
    write_register(REG_CTRL, 32'h3);
    expect_rest(slice, symbol, 0, 3000, by_rule(2600, 1600));
    settle("tickguard");
  endtask

  // Cycles that a release, announcement or sweep may wait behind updates before it takes the symbol table: 16
  // cycles of waiting and the next free table cycle
  localparam int URGENT_WAIT = 17;

  // Update at the pins to MOVED at the pins for an announcement owed at once, under updates to its slice at one
  // every two cycles. It may follow the start of another symbol's sweep and the three releases found at the
  // start of that sweep, each after the wait above, and the path through both ports adds about 30 cycles.
  localparam int ANNOUNCE_BOUND = 5 * URGENT_WAIT + 30;

  // A sweep, releases and MOVED events of one slice while updates arrive for it at one every two cycles
  task automatic run_scanwait();
    int slice;
    int swept;
    int moved;
    int sweep_bound;
    longint quote_edge;
    longint delay;
    longint latest;
    logic [31:0] data;
    slice = 0;
    swept = 8;
    moved = 9;
    start_run(2'd3);
    for (int symbol = swept; symbol <= moved; symbol++) begin
      band(slice, symbol, 100, 100000);
      quote(slice, symbol, 1000, 2000);
    end
    wait_updates();
    for (int count = 0; count < 6; count++)
      expect_rest(slice, swept, 0, (count < 3) ? 2500 : 2700, at_ask(2000));
    expect_rest(slice, moved, 0, 2500, at_ask(2000));
    settle("six buys on one symbol and one on another");

    // Raise one ask past three limits, lower the other a cycle later, then quote 20 empty symbols of the slice
    // at one every two cycles for 4,000 cycles
    $display("cycle %0d: sweep and announcement under updates at one every two cycles", cycle);
    update_burst = 1'b1;
    quote_edge = cycle + 8;
    quote(slice, swept, 1000, 2600, quote_edge);
    quote(slice, moved, 1000, 1900, quote_edge + 1);
    for (int count = 0; count < 2000; count++)
      quote(slice, 100 + count % 20, 500 + count % 7, 800 + count % 11, quote_edge + 3 + 2 * count);

    // Wait for the announcement owed at once
    wait_moved(slice, moved, 0, at_ask(1900), quote_edge + 1, ANNOUNCE_BOUND, delay);
    $display("FIGURE moved_under_updates_cycles %0d", delay);

    // Wait for the releases and the swept symbol's MOVED. Each of the sweep's start, the announcement, the three
    // releases and the MOVED may wait behind updates once.
    sweep_bound = SWEEP_BOUND + 6 * URGENT_WAIT;
    while ((released_after(slice, swept, quote_edge) < 3 || moved_after(slice, swept, 0, at_ask(2600), quote_edge) < 0)
           && cycle < quote_edge + sweep_bound + 20)
      step();
    latest = -1;
    foreach (sb.released_log[position])
      if (sb.released_log[position].at > quote_edge
          && symbol_of(word_listing(sb.released_log[position].word)) == swept
          && word_handle(sb.released_log[position].word)[11:9] == slice)
        latest = sb.released_log[position].at;
    delay = moved_after(slice, swept, 0, at_ask(2600), quote_edge);
    delay = (delay < 0) ? -1 : delay - quote_edge;
    $display("FIGURE sweep_under_updates_cycles %0d", delay);
    if (released_after(slice, swept, quote_edge) != 3 || latest - quote_edge > sweep_bound)
      sb.fail(cycle, $sformatf("%0d releases of listing %0d by %0d cycles after its quote, expected 3 within %0d",
                               released_after(slice, swept, quote_edge), listing_for(slice, swept),
                               (latest < 0) ? cycle - quote_edge : latest - quote_edge, sweep_bound));
    if (delay < 0 || delay > sweep_bound)
      sb.fail(cycle, $sformatf("MOVED of listing %0d came %0d cycles after its quote, expected within %0d",
                               listing_for(slice, swept), delay, sweep_bound));
    if (sb.model.slices[slice].taken_at[swept][$] != quote_edge
        || sb.model.slices[slice].taken_at[moved][$] != quote_edge + 1)
      sb.fail(cycle, "scenario fault: the two quotes were not taken at the planned edges");

    // Check that no update was dropped
    wait_updates();
    update_burst = 1'b0;
    step(64);
    read_register(REG_DROPS, data);
    if (data != 0)
      sb.fail(cycle, $sformatf("DROPS reads %0d after updates at one every two cycles", data));
    settle("scanwait");
  endtask

  // Read the run's arguments and build the checker
  bit setup_done = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("error_limit=%d", error_limit));
    sb = new(2'd0);
    stim = new(sb);
    sb.trace = $test$plusargs("trace");
    void'($value$plusargs("rule=%s", rule_name));
    if (rule_name == "tick_inside")
      sb.model.rule.tick_inside = 1;
    else if (rule_name != "base")
      sb.fail(0, $sformatf("unknown rule '%s'", rule_name));
    case (test_name)
      "quotes": watchdog_cycles = 20000;
      "appends": watchdog_cycles = 20000;
      "workload": watchdog_cycles = 24000;
      "edges": watchdog_cycles = 16000;
      "mixes": watchdog_cycles = 30000;
      "crossing", "resets", "credits", "ticks", "scanwait": watchdog_cycles = 12000;
      "tickguard": watchdog_cycles = 8000;
      "rescan", "fullslice", "idle": watchdog_cycles = 8000;
      default: watchdog_cycles = 6000;
    endcase
    setup_done = 1'b1;
    case (test_name)
      "workload", "idle", "latency", "rescan", "appends", "fullslice", "crossing", "credits", "resets", "axi",
      "malformed", "edges", "quotes", "ticks", "mixes", "tickguard", "scanwait":
        if (sb.errors != 0)
          end_run();
      default: begin
        sb.fail(0, $sformatf("unknown run '%s'", test_name));
        end_run();
      end
    endcase
  end

  task automatic finish_test();
    $display("cycle %0d: run %s done", cycle, test_name);
    end_run();
  endtask

  // Each run is its own process, which keeps the simulator's code for each one small
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      run_workload();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "idle") begin
      run_idle();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      run_latency();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rescan") begin
      run_rescan();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "appends") begin
      run_appends();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "fullslice") begin
      run_fullslice();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "crossing") begin
      run_crossing();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "credits") begin
      run_credits();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets") begin
      run_resets();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "axi") begin
      run_axi();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "malformed") begin
      run_malformed();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "edges") begin
      run_edges();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "quotes") begin
      run_quotes();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ticks") begin
      run_ticks();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "mixes") begin
      run_mixes();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "tickguard") begin
      run_tickguard();
      finish_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "scanwait") begin
      run_scanwait();
      finish_test();
    end
  end

endmodule
