// Relink engine against its mutants at the output registers of u_link_2 and u_record_1
module relink_raw_gates #(
  parameter bit RECORD_GATE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 s0_update,
  input  logic                 s0_new,
  input  logic                 s0_cancel,
  input  logic                 s0_release,
  input  logic                 s0_announce,
  input  logic                 s0_sweep,
  input  logic [105:0]         s0_data,
  input  logic                 s2_repriced,
  input  logic                 s2_release_legal,
  input  logic [23:0]          s2_level_buy,
  input  logic [23:0]          s2_level_sell,
  input  logic                 s2_symbol_waits,
  input  logic                 sweep_read_request,
  input  logic [6:0]           sweep_read_word,
  input  logic                 sweep_read_upper,
  input  logic [3:0][63:0]     link_read_data,
  input  logic [3:0][63:0]     queue_read_data,
  input  logic [1:0][127:0]    record_rdata,
  input  logic                 scan_taken,
  input  logic [23:0]          s3_fip_buy,
  input  logic [23:0]          s3_fip_sell,
  input  logic                 s3_buy_toward,
  input  logic                 s3_sell_toward,
  input  logic                 s3_buy_level_change,
  input  logic                 s3_sell_level_change
);

  logic         sa_update;
  logic         sa_new;
  logic         sa_release;
  logic         sa_announce;
  logic         sa_sweep;
  logic         s1_update;
  logic         s1_new;
  logic         s1_cancel;
  logic         s1_release;
  logic         s1_announce;
  logic         s1_sweep;
  logic [105:0] s1_data;
  logic         s2_update;
  logic         s2_new;
  logic         s2_cancel;
  logic         s2_release;
  logic         s2_announce;
  logic         s2_sweep;
  logic [105:0] s2_data;
  logic         s3_update;
  logic         s3_new;
  logic         s3_cancel;
  logic         s3_release;
  logic         s3_announce;
  logic         s3_sweep;
  logic [105:0] s3_data;
  logic         s1_valid;
  logic         s2_valid;
  logic         w1_any;
  logic         w2_any;
  logic         loaded_link2 = 1'b0;
  logic         loaded_record1 = 1'b0;
  logic         link2_needed;
  logic         record1_needed;
  logic         release_limit_needed;
  logic         s2_record_needed;
  logic         s3_record_needed;

  // Links between each engine and its relocation scan
  logic         symbol_waits [2];
  logic         sweep_request [2];
  logic [6:0]   sweep_word [2];
  logic         sweep_upper [2];
  logic         sweep_grant [2];
  logic [63:0]  link1_word [2];
  logic [63:0]  link2_word [2];
  logic [63:0]  link3_word [2];
  logic [511:0] free_slots [2];
  logic         nonempty_buy [2];
  logic         nonempty_sell [2];
  logic         join_announce [2];
  logic         join_side [2];

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, s0_update, s0_new, s0_cancel, s0_release, s0_announce, s0_sweep, s0_data, s2_repriced,
               s2_release_legal, s2_level_buy, s2_level_sell, s2_symbol_waits, sweep_read_request,
               sweep_read_word, sweep_read_upper, link_read_data, queue_read_data, record_rdata, scan_taken,
               s3_fip_buy, s3_fip_sell, s3_buy_toward, s3_sell_toward, s3_buy_level_change, s3_sell_level_change}),
    .judged  ()
  );

  // Take one operation at S0
  always_comb begin
    assume ((3'(s0_update) + 3'(s0_new) + 3'(s0_cancel) + 3'(s0_release) + 3'(s0_announce) + 3'(s0_sweep)) <= 3'd1);
  end

  // Stages after S0, as in the slice
  assign s1_valid = s1_update | s1_new | s1_cancel | s1_release | s1_announce | s1_sweep;
  assign s2_valid = s2_update | s2_new | s2_cancel | s2_release | s2_announce | s2_sweep;

  slice_op_pipeline u_pipeline (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .s0_update   (s0_update),
    .s0_new      (s0_new),
    .s0_cancel   (s0_cancel),
    .s0_release  (s0_release),
    .s0_announce (s0_announce),
    .s0_sweep    (s0_sweep),
    .s0_data     (s0_data),
    .sa_update   (sa_update),
    .sa_new      (sa_new),
    .sa_release  (sa_release),
    .sa_announce (sa_announce),
    .sa_sweep    (sa_sweep),
    .s1_update   (s1_update),
    .s1_new      (s1_new),
    .s1_cancel   (s1_cancel),
    .s1_release  (s1_release),
    .s1_announce (s1_announce),
    .s1_sweep    (s1_sweep),
    .s1_data     (s1_data),
    .s2_update   (s2_update),
    .s2_new      (s2_new),
    .s2_cancel   (s2_cancel),
    .s2_release  (s2_release),
    .s2_announce (s2_announce),
    .s2_sweep    (s2_sweep),
    .s2_data     (s2_data),
    .s3_update   (s3_update),
    .s3_new      (s3_new),
    .s3_cancel   (s3_cancel),
    .s3_release  (s3_release),
    .s3_announce (s3_announce),
    .s3_sweep    (s3_sweep),
    .s3_data     (s3_data)
  );

  // Reference and mutant, which the script changes after elaboration
  relink_engine #(
    .SCAN_LANES (rpu_pkg::SCAN_LANES)
  ) u_reference (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s0_new             (s0_new),
    .s0_cancel          (s0_cancel),
    .s0_release         (s0_release),
    .s0_announce        (s0_announce),
    .s0_data            (s0_data),
    .s1_valid           (s1_valid),
    .s1_data            (s1_data),
    .s2_valid           (s2_valid),
    .s2_update          (s2_update),
    .s2_new             (s2_new),
    .s2_cancel          (s2_cancel),
    .s2_release         (s2_release),
    .s2_announce        (s2_announce),
    .s2_data            (s2_data),
    .s3_data            (s3_data),
    .s2_repriced        (s2_repriced),
    .s2_release_legal   (s2_release_legal),
    .s2_level_buy       (s2_level_buy),
    .s2_level_sell      (s2_level_sell),
    .s2_release_limit   (),
    .s2_release_side    (),
    .s2_symbol_waits    (symbol_waits[0]),
    .sweep_read_request (sweep_request[0]),
    .sweep_read_word    (sweep_word[0]),
    .sweep_read_upper   (sweep_upper[0]),
    .sweep_read_grant   (sweep_grant[0]),
    .s1_link1_word      (link1_word[0]),
    .s1_link2_word      (link2_word[0]),
    .s1_link3_word      (link3_word[0]),
    .free_map           (free_slots[0]),
    .s3_slot            (),
    .s3_join_side       (join_side[0]),
    .s3_join_announce   (join_announce[0]),
    .s3_nonempty_buy    (nonempty_buy[0]),
    .s3_nonempty_sell   (nonempty_sell[0]),
    .s3_event_valid     (),
    .s3_event_type      (),
    .s3_event_reason    (),
    .s3_record          (),
    .stat_resting       (),
    .link_read_en       (),
    .link_read_addr     (),
    .link_read_data     (link_read_data),
    .link_write_en      (),
    .link_write_addr    (),
    .link_write_data    (),
    .link_write_mask    (),
    .queue_read_en      (),
    .queue_read_addr    (),
    .queue_read_data    (queue_read_data),
    .queue_write_en     (),
    .queue_write_addr   (),
    .queue_write_data   (),
    .queue_write_mask   (),
    .record_ce          (),
    .record_we          (),
    .record_addr        (),
    .record_wdata       (),
    .record_rdata       (record_rdata)
  );

  relink_engine #(
    .SCAN_LANES (rpu_pkg::SCAN_LANES)
  ) u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .s0_new             (s0_new),
    .s0_cancel          (s0_cancel),
    .s0_release         (s0_release),
    .s0_announce        (s0_announce),
    .s0_data            (s0_data),
    .s1_valid           (s1_valid),
    .s1_data            (s1_data),
    .s2_valid           (s2_valid),
    .s2_update          (s2_update),
    .s2_new             (s2_new),
    .s2_cancel          (s2_cancel),
    .s2_release         (s2_release),
    .s2_announce        (s2_announce),
    .s2_data            (s2_data),
    .s3_data            (s3_data),
    .s2_repriced        (s2_repriced),
    .s2_release_legal   (s2_release_legal),
    .s2_level_buy       (s2_level_buy),
    .s2_level_sell      (s2_level_sell),
    .s2_release_limit   (),
    .s2_release_side    (),
    .s2_symbol_waits    (symbol_waits[1]),
    .sweep_read_request (sweep_request[1]),
    .sweep_read_word    (sweep_word[1]),
    .sweep_read_upper   (sweep_upper[1]),
    .sweep_read_grant   (sweep_grant[1]),
    .s1_link1_word      (link1_word[1]),
    .s1_link2_word      (link2_word[1]),
    .s1_link3_word      (link3_word[1]),
    .free_map           (free_slots[1]),
    .s3_slot            (),
    .s3_join_side       (join_side[1]),
    .s3_join_announce   (join_announce[1]),
    .s3_nonempty_buy    (nonempty_buy[1]),
    .s3_nonempty_sell   (nonempty_sell[1]),
    .s3_event_valid     (),
    .s3_event_type      (),
    .s3_event_reason    (),
    .s3_record          (),
    .stat_resting       (),
    .link_read_en       (),
    .link_read_addr     (),
    .link_read_data     (link_read_data),
    .link_write_en      (),
    .link_write_addr    (),
    .link_write_data    (),
    .link_write_mask    (),
    .queue_read_en      (),
    .queue_read_addr    (),
    .queue_read_data    (queue_read_data),
    .queue_write_en     (),
    .queue_write_addr   (),
    .queue_write_data   (),
    .queue_write_mask   (),
    .record_ce          (),
    .record_we          (),
    .record_addr        (),
    .record_wdata       (),
    .record_rdata       (record_rdata)
  );

  // Relocation scans, which read s1_link2_word, behind the engines that read the link banks. With the
  // record gates, the scan's requests stay free inputs.
  if (RECORD_GATE) begin : g_free_scan
    for (genvar copy = 0; copy < 2; copy++) begin : g_copy
      assign symbol_waits[copy] = s2_symbol_waits;
      assign sweep_request[copy] = sweep_read_request;
      assign sweep_word[copy] = sweep_read_word;
      assign sweep_upper[copy] = sweep_read_upper;
    end
  end else begin : g_link2
    for (genvar copy = 0; copy < 2; copy++) begin : g_scan
      relocation_scan #(
        .SCAN_LANES (rpu_pkg::SCAN_LANES)
      ) u_relocation (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (scan_en),
        .s0_release           (s0_release),
        .sa_release           (sa_release),
        .s1_release           (s1_release),
        .s1_valid             (s1_valid),
        .s1_data              (s1_data),
        .s2_release           (s2_release),
        .s2_valid             (s2_valid),
        .s2_data              (s2_data),
        .s3_release           (s3_release),
        .s3_update            (s3_update),
        .s3_sweep             (s3_sweep),
        .s3_data              (s3_data),
        .scan_offer_valid     (),
        .scan_offer_release   (),
        .scan_offer_announce  (),
        .scan_offer_sweep     (),
        .scan_offer_slot      (),
        .scan_offer_symbol    (),
        .scan_offer_side      (),
        .scan_taken           (scan_taken),
        .sweep_read_request   (sweep_request[copy]),
        .sweep_read_word      (sweep_word[copy]),
        .sweep_read_upper     (sweep_upper[copy]),
        .sweep_read_grant     (sweep_grant[copy]),
        .s1_link1_word        (link1_word[copy]),
        .s1_link2_word        (link2_word[copy]),
        .s1_link3_word        (link3_word[copy]),
        .free_map             (free_slots[copy]),
        .s3_fip_buy           (s3_fip_buy),
        .s3_fip_sell          (s3_fip_sell),
        .s3_buy_toward        (s3_buy_toward),
        .s3_sell_toward       (s3_sell_toward),
        .s3_buy_level_change  (s3_buy_level_change),
        .s3_sell_level_change (s3_sell_level_change),
        .s3_nonempty_buy      (nonempty_buy[copy]),
        .s3_nonempty_sell     (nonempty_sell[copy]),
        .s3_join_announce     (join_announce[copy]),
        .s3_join_side         (join_side[copy]),
        .s2_symbol_waits      (symbol_waits[copy]),
        .stat_busy            ()
      );
    end

    // Take only what the scan offers
    always_comb assume (!scan_taken || g_scan[0].u_relocation.scan_offer_valid);

    // Read u_link_2's word only in the cycle after its read, and only during a sweep
    always_comb begin
      if (g_scan[0].u_relocation.sa_sweep || g_scan[0].u_relocation.s1_sweep) begin
        assert (g_scan[0].u_relocation.sweep_busy);
      end
      if (g_scan[0].u_relocation.sa_sweep && !g_scan[0].u_relocation.sa_step[0]) begin
        assert (u_reference.sa_link_banks[2]);
      end
      if (g_scan[0].u_relocation.s1_sweep && !g_scan[0].u_relocation.s1_step[0]) begin
        assert (loaded_link2);
      end
    end

    // Compare every register and output of the two scans
    always_comb begin
      assert (g_scan[0].u_relocation.pending_map == g_scan[1].u_relocation.pending_map);
      assert (g_scan[0].u_relocation.candidate_map == g_scan[1].u_relocation.candidate_map);
      assert (g_scan[0].u_relocation.announce_map == g_scan[1].u_relocation.announce_map);
      assert (g_scan[0].u_relocation.s2_pending_reg == g_scan[1].u_relocation.s2_pending_reg);
      assert (g_scan[0].u_relocation.turn == g_scan[1].u_relocation.turn);
      assert (g_scan[0].u_relocation.announce_clear == g_scan[1].u_relocation.announce_clear);
      assert (g_scan[0].u_relocation.announce_cleared == g_scan[1].u_relocation.announce_cleared);
      assert (g_scan[0].u_relocation.u_release_pick.pick_valid == g_scan[1].u_relocation.u_release_pick.pick_valid);
      assert (g_scan[0].u_relocation.u_release_pick.pick == g_scan[1].u_relocation.u_release_pick.pick);
      assert (g_scan[0].u_relocation.u_release_pick.restart == g_scan[1].u_relocation.u_release_pick.restart);
      assert (g_scan[0].u_relocation.u_release_pick.exhausted == g_scan[1].u_relocation.u_release_pick.exhausted);
      assert (g_scan[0].u_relocation.u_announce_pick.pick_valid == g_scan[1].u_relocation.u_announce_pick.pick_valid);
      assert (g_scan[0].u_relocation.u_announce_pick.pick == g_scan[1].u_relocation.u_announce_pick.pick);
      assert (g_scan[0].u_relocation.u_announce_pick.restart == g_scan[1].u_relocation.u_announce_pick.restart);
      assert (g_scan[0].u_relocation.u_announce_pick.exhausted == g_scan[1].u_relocation.u_announce_pick.exhausted);
      assert (g_scan[0].u_relocation.u_pending_pick.pick_valid == g_scan[1].u_relocation.u_pending_pick.pick_valid);
      assert (g_scan[0].u_relocation.u_pending_pick.pick == g_scan[1].u_relocation.u_pending_pick.pick);
      assert (g_scan[0].u_relocation.u_pending_pick.restart == g_scan[1].u_relocation.u_pending_pick.restart);
      assert (g_scan[0].u_relocation.u_pending_pick.exhausted == g_scan[1].u_relocation.u_pending_pick.exhausted);
      assert (g_scan[0].u_relocation.sweep_busy == g_scan[1].u_relocation.sweep_busy);
      assert (g_scan[0].u_relocation.sweep_prices_ready == g_scan[1].u_relocation.sweep_prices_ready);
      assert (g_scan[0].u_relocation.sweep_reading_done == g_scan[1].u_relocation.sweep_reading_done);
      assert (g_scan[0].u_relocation.sweep_step == g_scan[1].u_relocation.sweep_step);
      assert (g_scan[0].u_relocation.sweep_starting == g_scan[1].u_relocation.sweep_starting);
      assert (g_scan[0].u_relocation.sa_sweep == g_scan[1].u_relocation.sa_sweep);
      assert (g_scan[0].u_relocation.s1_sweep == g_scan[1].u_relocation.s1_sweep);
      assert (g_scan[0].u_relocation.sweep_set_recent == g_scan[1].u_relocation.sweep_set_recent);
      assert (g_scan[0].u_relocation.sweep_symbol == g_scan[1].u_relocation.sweep_symbol);
      assert (g_scan[0].u_relocation.u_sweep_prices.q == g_scan[1].u_relocation.u_sweep_prices.q);
      assert (g_scan[0].u_relocation.sa_step == g_scan[1].u_relocation.sa_step);
      assert (g_scan[0].u_relocation.s1_step == g_scan[1].u_relocation.s1_step);
      assert (g_scan[0].u_relocation.map_written == g_scan[1].u_relocation.map_written);
      assert (g_scan[0].u_relocation.stat_busy == g_scan[1].u_relocation.stat_busy);
      assert (g_scan[0].u_relocation.scan_offer_valid == g_scan[1].u_relocation.scan_offer_valid);
      assert (g_scan[0].u_relocation.scan_offer_release == g_scan[1].u_relocation.scan_offer_release);
      assert (g_scan[0].u_relocation.scan_offer_announce == g_scan[1].u_relocation.scan_offer_announce);
      assert (g_scan[0].u_relocation.scan_offer_sweep == g_scan[1].u_relocation.scan_offer_sweep);
      assert (g_scan[0].u_relocation.scan_offer_slot == g_scan[1].u_relocation.scan_offer_slot);
      assert (g_scan[0].u_relocation.scan_offer_symbol == g_scan[1].u_relocation.scan_offer_symbol);
      assert (g_scan[0].u_relocation.scan_offer_side == g_scan[1].u_relocation.scan_offer_side);
      assert (g_scan[0].u_relocation.lane_hits == g_scan[1].u_relocation.lane_hits);
      assert (sweep_request[0] == sweep_request[1]);
      assert (sweep_word[0] == sweep_word[1]);
      assert (sweep_upper[0] == sweep_upper[1]);
      assert (symbol_waits[0] == symbol_waits[1]);
    end
  end

  // Note the macro output registers loaded at the last edge
  always_ff @(posedge clk) begin
    loaded_link2 <= u_reference.sa_link_banks[2];
    loaded_record1 <= u_reference.sa_record_reads[1];
  end

  // Compare the data that an open gate changes only where it is used
  assign link2_needed = RECORD_GATE | loaded_link2;
  assign record1_needed = ~RECORD_GATE | loaded_record1;
  assign release_limit_needed = RECORD_GATE | s2_release;
  assign s2_record_needed = ~RECORD_GATE | s2_cancel | s2_release;
  assign s3_record_needed = ~RECORD_GATE | s3_cancel | s3_release;

  // Compare every output, and every register, each write history stage only while it is valid
  assign w1_any = u_reference.w1_desc_valid | u_reference.w1_next_valid | u_reference.w1_prev_valid
                | u_reference.w1_entry_valid;
  assign w2_any = u_reference.w2_desc_valid | u_reference.w2_next_valid | u_reference.w2_prev_valid
                | u_reference.w2_entry_valid;

  for (genvar group = 0; group < 8; group++) begin : g_group
    always_comb begin
      assert (u_reference.u_queue_empty.g_group[group].group_bits == u_mutant.u_queue_empty.g_group[group].group_bits);
      assert (u_reference.u_free_map.g_group[group].group_bits == u_mutant.u_free_map.g_group[group].group_bits);
    end
  end

  always_comb begin
    if (release_limit_needed) begin
      assert (u_reference.s2_release_limit == u_mutant.s2_release_limit);
    end
    assert (u_reference.s2_release_side == u_mutant.s2_release_side);
    assert (u_reference.sweep_read_grant == u_mutant.sweep_read_grant);
    assert (u_reference.s1_link1_word == u_mutant.s1_link1_word);
    if (link2_needed) begin
      assert (u_reference.s1_link2_word == u_mutant.s1_link2_word);
    end
    assert (u_reference.s1_link3_word == u_mutant.s1_link3_word);
    assert (u_reference.free_map == u_mutant.free_map);
    assert (u_reference.s3_slot == u_mutant.s3_slot);
    assert (u_reference.s3_join_side == u_mutant.s3_join_side);
    assert (u_reference.s3_event_type == u_mutant.s3_event_type);
    assert (u_reference.s3_event_reason == u_mutant.s3_event_reason);
    if (s3_record_needed) begin
      assert (u_reference.s3_record == u_mutant.s3_record);
    end
    assert (u_reference.link_read_en == u_mutant.link_read_en);
    assert (u_reference.link_read_addr == u_mutant.link_read_addr);
    assert (u_reference.link_write_en == u_mutant.link_write_en);
    assert (u_reference.link_write_addr == u_mutant.link_write_addr);
    assert (u_reference.link_write_data == u_mutant.link_write_data);
    assert (u_reference.link_write_mask == u_mutant.link_write_mask);
    assert (u_reference.queue_read_en == u_mutant.queue_read_en);
    assert (u_reference.queue_read_addr == u_mutant.queue_read_addr);
    assert (u_reference.queue_write_en == u_mutant.queue_write_en);
    assert (u_reference.queue_write_addr == u_mutant.queue_write_addr);
    assert (u_reference.queue_write_data == u_mutant.queue_write_data);
    assert (u_reference.queue_write_mask == u_mutant.queue_write_mask);
    assert (u_reference.record_ce == u_mutant.record_ce);
    assert (u_reference.record_we == u_mutant.record_we);
    assert (u_reference.record_addr == u_mutant.record_addr);
    assert (u_reference.record_wdata == u_mutant.record_wdata);

    assert (u_reference.u_w1_record.q == u_mutant.u_w1_record.q);
    assert (u_reference.u_record_queue.g_entry[0].u_entry.q == u_mutant.u_record_queue.g_entry[0].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[1].u_entry.q == u_mutant.u_record_queue.g_entry[1].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[2].u_entry.q == u_mutant.u_record_queue.g_entry[2].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[3].u_entry.q == u_mutant.u_record_queue.g_entry[3].u_entry.q);
    assert (u_reference.u_record_queue.entry_valid == u_mutant.u_record_queue.entry_valid);
    if (w2_any) begin
      assert (u_reference.u_w2.q == u_mutant.u_w2.q);
    end
    if (w1_any) begin
      assert (u_reference.u_w1.q == u_mutant.u_w1.q);
    end
    assert (u_reference.u_s3.q[231:95] == u_mutant.u_s3.q[231:95]);
    if (s3_record_needed) begin
      assert (u_reference.u_s3.q[94:1] == u_mutant.u_s3.q[94:1]);
    end
    assert (u_reference.u_s3.q[0] == u_mutant.u_s3.q[0]);
    assert (u_reference.u_s2.q[233:129] == u_mutant.u_s2.q[233:129]);
    if (release_limit_needed) begin
      assert (u_reference.u_s2.q[128:97] == u_mutant.u_s2.q[128:97]);
    end
    if (s2_record_needed) begin
      assert (u_reference.u_s2.q[96:3] == u_mutant.u_s2.q[96:3]);
    end
    assert (u_reference.u_s2.q[2:0] == u_mutant.u_s2.q[2:0]);
    assert (u_reference.g_record_raw[0].u_raw.q == u_mutant.g_record_raw[0].u_raw.q);
    if (record1_needed) begin
      assert (u_reference.g_record_raw[1].u_raw.q == u_mutant.g_record_raw[1].u_raw.q);
    end
    assert (u_reference.u_link0_raw.q == u_mutant.u_link0_raw.q);
    assert (u_reference.u_link1_raw.q == u_mutant.u_link1_raw.q);
    if (link2_needed) begin
      assert (u_reference.u_link2_raw.q == u_mutant.u_link2_raw.q);
    end
    assert (u_reference.u_link3_raw.q == u_mutant.u_link3_raw.q);
    assert (u_reference.g_queue_raw[0].u_raw.q == u_mutant.g_queue_raw[0].u_raw.q);
    assert (u_reference.g_queue_raw[1].u_raw.q == u_mutant.g_queue_raw[1].u_raw.q);
    assert (u_reference.g_queue_raw[2].u_raw.q == u_mutant.g_queue_raw[2].u_raw.q);
    assert (u_reference.g_queue_raw[3].u_raw.q == u_mutant.g_queue_raw[3].u_raw.q);
    assert (u_reference.s3_empty_write == u_mutant.s3_empty_write);
    assert (u_reference.s3_unlink == u_mutant.s3_unlink);
    assert (u_reference.s3_append == u_mutant.s3_append);
    assert (u_reference.w1_record_valid == u_mutant.w1_record_valid);
    assert (u_reference.w2_entry_valid == u_mutant.w2_entry_valid);
    assert (u_reference.w1_entry_valid == u_mutant.w1_entry_valid);
    assert (u_reference.w2_prev_valid == u_mutant.w2_prev_valid);
    assert (u_reference.w1_prev_valid == u_mutant.w1_prev_valid);
    assert (u_reference.s3_prev_valid == u_mutant.s3_prev_valid);
    assert (u_reference.w2_next_valid == u_mutant.w2_next_valid);
    assert (u_reference.w1_next_valid == u_mutant.w1_next_valid);
    assert (u_reference.s3_next_valid == u_mutant.s3_next_valid);
    assert (u_reference.w2_desc_valid == u_mutant.w2_desc_valid);
    assert (u_reference.w1_desc_valid == u_mutant.w1_desc_valid);
    assert (u_reference.s3_desc_valid == u_mutant.s3_desc_valid);
    assert (u_reference.sa_record_reads == u_mutant.sa_record_reads);
    assert (u_reference.sa_link_banks == u_mutant.sa_link_banks);
    assert (u_reference.sa_queue_banks == u_mutant.sa_queue_banks);
    assert (u_reference.stat_resting == u_mutant.stat_resting);
    assert (u_reference.s3_event_valid == u_mutant.s3_event_valid);
    assert (u_reference.s3_nonempty_sell == u_mutant.s3_nonempty_sell);
    assert (u_reference.s3_nonempty_buy == u_mutant.s3_nonempty_buy);
    assert (u_reference.s3_join_announce == u_mutant.s3_join_announce);
  end

endmodule
