// Relink engine in two copies
module relink_pair #(
  parameter bit SECOND_MUTANT = 1'b0,
  parameter bit HISTORY_WHILE_VALID = 1'b0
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
  input  logic [1:0]           repriced,
  input  logic [1:0]           release_legal,
  input  logic [1:0][23:0]     level_buy,
  input  logic [1:0][23:0]     level_sell,
  input  logic [1:0]           symbol_waits,
  input  logic [1:0]           sweep_request,
  input  logic [1:0][6:0]      sweep_word,
  input  logic [1:0]           sweep_upper,
  input  logic [3:0][63:0]     link_read_data,
  input  logic [3:0][63:0]     queue_read_data,
  input  logic [1:0][127:0]    record_rdata,
  input  logic                 release_limit_needed,
  input  logic                 link2_needed,
  input  logic                 record1_needed,
  input  logic                 s2_record_needed,
  input  logic                 s3_record_needed,
  output logic [1:0]           sweep_grant,
  output logic [1:0][63:0]     link1_word,
  output logic [1:0][63:0]     link2_word,
  output logic [1:0][63:0]     link3_word,
  output logic [1:0][511:0]    free_slots,
  output logic [1:0]           join_side,
  output logic [1:0]           join_announce,
  output logic [1:0]           nonempty_buy,
  output logic [1:0]           nonempty_sell
);

  logic w1_any;
  logic w2_any;

  // Reference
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
    .s2_repriced        (repriced[0]),
    .s2_release_legal   (release_legal[0]),
    .s2_level_buy       (level_buy[0]),
    .s2_level_sell      (level_sell[0]),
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

  // Second copy, the mutant made from the patch or an engine that the script or its inputs change
  if (SECOND_MUTANT) begin : g_second
    relink_engine_mutant #(
      .SCAN_LANES (rpu_pkg::SCAN_LANES)
    ) u_engine (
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
      .s2_repriced        (repriced[1]),
      .s2_release_legal   (release_legal[1]),
      .s2_level_buy       (level_buy[1]),
      .s2_level_sell      (level_sell[1]),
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
  end else begin : g_second
    relink_engine #(
      .SCAN_LANES (rpu_pkg::SCAN_LANES)
    ) u_engine (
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
      .s2_repriced        (repriced[1]),
      .s2_release_legal   (release_legal[1]),
      .s2_level_buy       (level_buy[1]),
      .s2_level_sell      (level_sell[1]),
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
  end

  // Compare every output, and every register. The needed flags leave out only what a harness shows unused.
  assign w1_any = u_reference.w1_desc_valid | u_reference.w1_next_valid | u_reference.w1_prev_valid
                | u_reference.w1_entry_valid;
  assign w2_any = u_reference.w2_desc_valid | u_reference.w2_next_valid | u_reference.w2_prev_valid
                | u_reference.w2_entry_valid;

  for (genvar group = 0; group < 8; group++) begin : g_group
    always_comb begin
      assert (u_reference.u_queue_empty.g_group[group].group_bits == g_second.u_engine.u_queue_empty.g_group[group].group_bits);
      assert (u_reference.u_free_map.g_group[group].group_bits == g_second.u_engine.u_free_map.g_group[group].group_bits);
    end
  end

  always_comb begin
    if (release_limit_needed) begin
      assert (u_reference.s2_release_limit == g_second.u_engine.s2_release_limit);
    end
    assert (u_reference.s2_release_side == g_second.u_engine.s2_release_side);
    assert (u_reference.sweep_read_grant == g_second.u_engine.sweep_read_grant);
    assert (u_reference.s1_link1_word == g_second.u_engine.s1_link1_word);
    if (link2_needed) begin
      assert (u_reference.s1_link2_word == g_second.u_engine.s1_link2_word);
    end
    assert (u_reference.s1_link3_word == g_second.u_engine.s1_link3_word);
    assert (u_reference.free_map == g_second.u_engine.free_map);
    assert (u_reference.s3_slot == g_second.u_engine.s3_slot);
    assert (u_reference.s3_join_side == g_second.u_engine.s3_join_side);
    assert (u_reference.s3_event_type == g_second.u_engine.s3_event_type);
    assert (u_reference.s3_event_reason == g_second.u_engine.s3_event_reason);
    if (s3_record_needed) begin
      assert (u_reference.s3_record == g_second.u_engine.s3_record);
    end
    assert (u_reference.link_read_en == g_second.u_engine.link_read_en);
    assert (u_reference.link_read_addr == g_second.u_engine.link_read_addr);
    assert (u_reference.link_write_en == g_second.u_engine.link_write_en);
    assert (u_reference.link_write_addr == g_second.u_engine.link_write_addr);
    assert (u_reference.link_write_data == g_second.u_engine.link_write_data);
    assert (u_reference.link_write_mask == g_second.u_engine.link_write_mask);
    assert (u_reference.queue_read_en == g_second.u_engine.queue_read_en);
    assert (u_reference.queue_read_addr == g_second.u_engine.queue_read_addr);
    assert (u_reference.queue_write_en == g_second.u_engine.queue_write_en);
    assert (u_reference.queue_write_addr == g_second.u_engine.queue_write_addr);
    assert (u_reference.queue_write_data == g_second.u_engine.queue_write_data);
    assert (u_reference.queue_write_mask == g_second.u_engine.queue_write_mask);
    assert (u_reference.record_ce == g_second.u_engine.record_ce);
    assert (u_reference.record_we == g_second.u_engine.record_we);
    assert (u_reference.record_addr == g_second.u_engine.record_addr);
    assert (u_reference.record_wdata == g_second.u_engine.record_wdata);

    assert (u_reference.u_w1_record.q == g_second.u_engine.u_w1_record.q);
    assert (u_reference.u_record_queue.g_entry[0].u_entry.q == g_second.u_engine.u_record_queue.g_entry[0].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[1].u_entry.q == g_second.u_engine.u_record_queue.g_entry[1].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[2].u_entry.q == g_second.u_engine.u_record_queue.g_entry[2].u_entry.q);
    assert (u_reference.u_record_queue.g_entry[3].u_entry.q == g_second.u_engine.u_record_queue.g_entry[3].u_entry.q);
    assert (u_reference.u_record_queue.entry_valid == g_second.u_engine.u_record_queue.entry_valid);
    if (!HISTORY_WHILE_VALID || w2_any) begin
      assert (u_reference.u_w2.q == g_second.u_engine.u_w2.q);
    end
    if (!HISTORY_WHILE_VALID || w1_any) begin
      assert (u_reference.u_w1.q == g_second.u_engine.u_w1.q);
    end
    assert (u_reference.u_s3.q[231:95] == g_second.u_engine.u_s3.q[231:95]);
    if (s3_record_needed) begin
      assert (u_reference.u_s3.q[94:1] == g_second.u_engine.u_s3.q[94:1]);
    end
    assert (u_reference.u_s3.q[0] == g_second.u_engine.u_s3.q[0]);
    assert (u_reference.u_s2.q[233:129] == g_second.u_engine.u_s2.q[233:129]);
    if (release_limit_needed) begin
      assert (u_reference.u_s2.q[128:97] == g_second.u_engine.u_s2.q[128:97]);
    end
    if (s2_record_needed) begin
      assert (u_reference.u_s2.q[96:3] == g_second.u_engine.u_s2.q[96:3]);
    end
    assert (u_reference.u_s2.q[2:0] == g_second.u_engine.u_s2.q[2:0]);
    assert (u_reference.g_record_raw[0].u_raw.q == g_second.u_engine.g_record_raw[0].u_raw.q);
    if (record1_needed) begin
      assert (u_reference.g_record_raw[1].u_raw.q == g_second.u_engine.g_record_raw[1].u_raw.q);
    end
    assert (u_reference.u_link0_raw.q == g_second.u_engine.u_link0_raw.q);
    assert (u_reference.u_link1_raw.q == g_second.u_engine.u_link1_raw.q);
    if (link2_needed) begin
      assert (u_reference.u_link2_raw.q == g_second.u_engine.u_link2_raw.q);
    end
    assert (u_reference.u_link3_raw.q == g_second.u_engine.u_link3_raw.q);
    assert (u_reference.g_queue_raw[0].u_raw.q == g_second.u_engine.g_queue_raw[0].u_raw.q);
    assert (u_reference.g_queue_raw[1].u_raw.q == g_second.u_engine.g_queue_raw[1].u_raw.q);
    assert (u_reference.g_queue_raw[2].u_raw.q == g_second.u_engine.g_queue_raw[2].u_raw.q);
    assert (u_reference.g_queue_raw[3].u_raw.q == g_second.u_engine.g_queue_raw[3].u_raw.q);
    assert (u_reference.s3_empty_write == g_second.u_engine.s3_empty_write);
    assert (u_reference.s3_unlink == g_second.u_engine.s3_unlink);
    assert (u_reference.s3_append == g_second.u_engine.s3_append);
    assert (u_reference.w1_record_valid == g_second.u_engine.w1_record_valid);
    assert (u_reference.w2_entry_valid == g_second.u_engine.w2_entry_valid);
    assert (u_reference.w1_entry_valid == g_second.u_engine.w1_entry_valid);
    assert (u_reference.w2_prev_valid == g_second.u_engine.w2_prev_valid);
    assert (u_reference.w1_prev_valid == g_second.u_engine.w1_prev_valid);
    assert (u_reference.s3_prev_valid == g_second.u_engine.s3_prev_valid);
    assert (u_reference.w2_next_valid == g_second.u_engine.w2_next_valid);
    assert (u_reference.w1_next_valid == g_second.u_engine.w1_next_valid);
    assert (u_reference.s3_next_valid == g_second.u_engine.s3_next_valid);
    assert (u_reference.w2_desc_valid == g_second.u_engine.w2_desc_valid);
    assert (u_reference.w1_desc_valid == g_second.u_engine.w1_desc_valid);
    assert (u_reference.s3_desc_valid == g_second.u_engine.s3_desc_valid);
    assert (u_reference.sa_record_reads == g_second.u_engine.sa_record_reads);
    assert (u_reference.sa_link_banks == g_second.u_engine.sa_link_banks);
    assert (u_reference.sa_queue_banks == g_second.u_engine.sa_queue_banks);
    assert (u_reference.stat_resting == g_second.u_engine.stat_resting);
    assert (u_reference.s3_event_valid == g_second.u_engine.s3_event_valid);
    assert (u_reference.s3_nonempty_sell == g_second.u_engine.s3_nonempty_sell);
    assert (u_reference.s3_nonempty_buy == g_second.u_engine.s3_nonempty_buy);
    assert (u_reference.s3_join_announce == g_second.u_engine.s3_join_announce);
  end

endmodule
