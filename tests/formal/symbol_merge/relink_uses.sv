// Relink engine's use of the price check's results
module relink_uses #(
  parameter bit FREE_FOR_RELEASE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 s0_new,
  input  logic                 s0_cancel,
  input  logic                 s0_release,
  input  logic                 s0_announce,
  input  logic [105:0]         s0_data,
  input  logic                 s1_valid,
  input  logic [105:0]         s1_data,
  input  logic                 s2_valid,
  input  logic                 s2_update,
  input  logic                 s2_new,
  input  logic                 s2_cancel,
  input  logic                 s2_release,
  input  logic                 s2_announce,
  input  logic [105:0]         s2_data,
  input  logic [105:0]         s3_data,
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
  input  logic                 free_repriced,
  input  logic                 free_release_legal,
  input  logic [23:0]          free_level_buy,
  input  logic [23:0]          free_level_sell
);

  logic        price_used;
  logic        repriced;
  logic        release_legal;
  logic [23:0] level_buy;
  logic [23:0] level_sell;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, s0_new, s0_cancel, s0_release, s0_announce, s0_data, s1_valid, s1_data, s2_valid,
               s2_update, s2_new, s2_cancel, s2_release, s2_announce, s2_data, s3_data, s2_repriced,
               s2_release_legal, s2_level_buy, s2_level_sell, s2_symbol_waits, sweep_read_request,
               sweep_read_word, sweep_read_upper, link_read_data, queue_read_data, record_rdata, free_repriced,
               free_release_legal, free_level_buy, free_level_sell}),
    .judged  ()
  );

  // Take one operation a stage
  always_comb begin
    assume ((3'(s0_new) + 3'(s0_cancel) + 3'(s0_release) + 3'(s0_announce)) <= 3'd1);
    assume ((3'(s2_update) + 3'(s2_new) + 3'(s2_cancel) + 3'(s2_release) + 3'(s2_announce)) <= 3'd1);
    assume (!(s2_update | s2_new | s2_cancel | s2_release | s2_announce) || s2_valid);
  end

  // Give the second engine free results of the price check unless S2 holds an operation other than a CANCEL
  assign price_used = s2_valid & ~s2_cancel & ~(FREE_FOR_RELEASE & s2_release);
  assign repriced = price_used ? s2_repriced : free_repriced;
  assign release_legal = price_used ? s2_release_legal : free_release_legal;
  assign level_buy = price_used ? s2_level_buy : free_level_buy;
  assign level_sell = price_used ? s2_level_sell : free_level_sell;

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
    .s2_symbol_waits    (s2_symbol_waits),
    .sweep_read_request (sweep_read_request),
    .sweep_read_word    (sweep_read_word),
    .sweep_read_upper   (sweep_read_upper),
    .sweep_read_grant   (),
    .s1_link1_word      (),
    .s1_link2_word      (),
    .s1_link3_word      (),
    .free_map           (),
    .s3_slot            (),
    .s3_join_side       (),
    .s3_join_announce   (),
    .s3_nonempty_buy    (),
    .s3_nonempty_sell   (),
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
  ) u_free (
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
    .s2_repriced        (repriced),
    .s2_release_legal   (release_legal),
    .s2_level_buy       (level_buy),
    .s2_level_sell      (level_sell),
    .s2_release_limit   (),
    .s2_release_side    (),
    .s2_symbol_waits    (s2_symbol_waits),
    .sweep_read_request (sweep_read_request),
    .sweep_read_word    (sweep_read_word),
    .sweep_read_upper   (sweep_read_upper),
    .sweep_read_grant   (),
    .s1_link1_word      (),
    .s1_link2_word      (),
    .s1_link3_word      (),
    .free_map           (),
    .s3_slot            (),
    .s3_join_side       (),
    .s3_join_announce   (),
    .s3_nonempty_buy    (),
    .s3_nonempty_sell   (),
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

  // Compare every output and every register
  for (genvar group = 0; group < 8; group++) begin : g_group
    always_comb begin
      assert (u_reference.u_queue_empty.g_group[group].group_bits == u_free.u_queue_empty.g_group[group].group_bits);
      assert (u_reference.u_free_map.g_group[group].group_bits == u_free.u_free_map.g_group[group].group_bits);
    end
  end

  always_comb begin
    assert (u_reference.s2_release_limit == u_free.s2_release_limit);
    assert (u_reference.s2_release_side == u_free.s2_release_side);
    assert (u_reference.sweep_read_grant == u_free.sweep_read_grant);
    assert (u_reference.s1_link1_word == u_free.s1_link1_word);
    assert (u_reference.s1_link2_word == u_free.s1_link2_word);
    assert (u_reference.s1_link3_word == u_free.s1_link3_word);
    assert (u_reference.free_map == u_free.free_map);
    assert (u_reference.s3_slot == u_free.s3_slot);
    assert (u_reference.s3_join_side == u_free.s3_join_side);
    assert (u_reference.s3_event_type == u_free.s3_event_type);
    assert (u_reference.s3_event_reason == u_free.s3_event_reason);
    assert (u_reference.s3_record == u_free.s3_record);
    assert (u_reference.link_read_en == u_free.link_read_en);
    assert (u_reference.link_read_addr == u_free.link_read_addr);
    assert (u_reference.link_write_en == u_free.link_write_en);
    assert (u_reference.link_write_addr == u_free.link_write_addr);
    assert (u_reference.link_write_data == u_free.link_write_data);
    assert (u_reference.link_write_mask == u_free.link_write_mask);
    assert (u_reference.queue_read_en == u_free.queue_read_en);
    assert (u_reference.queue_read_addr == u_free.queue_read_addr);
    assert (u_reference.queue_write_en == u_free.queue_write_en);
    assert (u_reference.queue_write_addr == u_free.queue_write_addr);
    assert (u_reference.queue_write_data == u_free.queue_write_data);
    assert (u_reference.queue_write_mask == u_free.queue_write_mask);
    assert (u_reference.record_ce == u_free.record_ce);
    assert (u_reference.record_we == u_free.record_we);
    assert (u_reference.record_addr == u_free.record_addr);
    assert (u_reference.record_wdata == u_free.record_wdata);

    assert (u_reference.u_w1_record.q == u_free.u_w1_record.q);
    assert (u_reference.u_record_queue.g_entry[0].u_entry.q == u_free.u_record_queue.g_entry[0].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[1].u_entry.q == u_free.u_record_queue.g_entry[1].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[2].u_entry.q == u_free.u_record_queue.g_entry[2].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[3].u_entry.q == u_free.u_record_queue.g_entry[3].u_entry.q);
    assert (u_reference.u_record_queue.entry_valid == u_free.u_record_queue.entry_valid);
    assert (u_reference.u_w2.q == u_free.u_w2.q);
    assert (u_reference.u_w1.q == u_free.u_w1.q);
    assert (u_reference.u_s3.q == u_free.u_s3.q);
    assert (u_reference.u_s2.q == u_free.u_s2.q);
    assert (u_reference.g_record_raw[0].u_raw.q == u_free.g_record_raw[0].u_raw.q);
    assert (u_reference.g_record_raw[1].u_raw.q == u_free.g_record_raw[1].u_raw.q);
    assert (u_reference.u_link0_raw.q == u_free.u_link0_raw.q);
    assert (u_reference.u_link1_raw.q == u_free.u_link1_raw.q);
    assert (u_reference.u_link2_raw.q == u_free.u_link2_raw.q);
    assert (u_reference.u_link3_raw.q == u_free.u_link3_raw.q);
    assert (u_reference.g_queue_raw[0].u_raw.q == u_free.g_queue_raw[0].u_raw.q);
    assert (u_reference.g_queue_raw[1].u_raw.q == u_free.g_queue_raw[1].u_raw.q);
    assert (u_reference.g_queue_raw[2].u_raw.q == u_free.g_queue_raw[2].u_raw.q);
    assert (u_reference.g_queue_raw[3].u_raw.q == u_free.g_queue_raw[3].u_raw.q);
    assert (u_reference.s3_empty_write == u_free.s3_empty_write);
    assert (u_reference.s3_unlink == u_free.s3_unlink);
    assert (u_reference.s3_append == u_free.s3_append);
    assert (u_reference.w1_record_valid == u_free.w1_record_valid);
    assert (u_reference.w2_entry_valid == u_free.w2_entry_valid);
    assert (u_reference.w1_entry_valid == u_free.w1_entry_valid);
    assert (u_reference.w2_prev_valid == u_free.w2_prev_valid);
    assert (u_reference.w1_prev_valid == u_free.w1_prev_valid);
    assert (u_reference.s3_prev_valid == u_free.s3_prev_valid);
    assert (u_reference.w2_next_valid == u_free.w2_next_valid);
    assert (u_reference.w1_next_valid == u_free.w1_next_valid);
    assert (u_reference.s3_next_valid == u_free.s3_next_valid);
    assert (u_reference.w2_desc_valid == u_free.w2_desc_valid);
    assert (u_reference.w1_desc_valid == u_free.w1_desc_valid);
    assert (u_reference.s3_desc_valid == u_free.s3_desc_valid);
    assert (u_reference.sa_record_reads == u_free.sa_record_reads);
    assert (u_reference.sa_link_banks == u_free.sa_link_banks);
    assert (u_reference.sa_queue_banks == u_free.sa_queue_banks);
    assert (u_reference.stat_resting == u_free.stat_resting);
    assert (u_reference.s3_event_valid == u_free.s3_event_valid);
    assert (u_reference.s3_nonempty_sell == u_free.s3_nonempty_sell);
    assert (u_reference.s3_nonempty_buy == u_free.s3_nonempty_buy);
    assert (u_reference.s3_join_announce == u_free.s3_join_announce);
  end

endmodule
