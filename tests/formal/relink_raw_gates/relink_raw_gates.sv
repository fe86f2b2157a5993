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
  logic         loaded_link2 = 1'b0;
  logic         loaded_record1 = 1'b0;
  logic         link2_needed;
  logic         record1_needed;
  logic         release_limit_needed;
  logic         s2_record_needed;
  logic         s3_record_needed;

  // Links between each engine and its relocation scan
  logic [1:0]        symbol_waits;
  logic [1:0]        sweep_request;
  logic [1:0][6:0]   sweep_word;
  logic [1:0]        sweep_upper;
  logic [1:0]        sweep_grant;
  logic [1:0][63:0]  link1_word;
  logic [1:0][63:0]  link2_word;
  logic [1:0][63:0]  link3_word;
  logic [1:0][511:0] free_slots;
  logic [1:0]        nonempty_buy;
  logic [1:0]        nonempty_sell;
  logic [1:0]        join_announce;
  logic [1:0]        join_side;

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
  relink_pair #(
    .SECOND_MUTANT       (1'b0),
    .HISTORY_WHILE_VALID (1'b1)
  ) u_engines (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s0_new               (s0_new),
    .s0_cancel            (s0_cancel),
    .s0_release           (s0_release),
    .s0_announce          (s0_announce),
    .s0_data              (s0_data),
    .s1_valid             (s1_valid),
    .s1_data              (s1_data),
    .s2_valid             (s2_valid),
    .s2_update            (s2_update),
    .s2_new               (s2_new),
    .s2_cancel            (s2_cancel),
    .s2_release           (s2_release),
    .s2_announce          (s2_announce),
    .s2_data              (s2_data),
    .s3_data              (s3_data),
    .repriced             ({2{s2_repriced}}),
    .release_legal        ({2{s2_release_legal}}),
    .level_buy            ({2{s2_level_buy}}),
    .level_sell           ({2{s2_level_sell}}),
    .symbol_waits         (symbol_waits),
    .sweep_request        (sweep_request),
    .sweep_word           (sweep_word),
    .sweep_upper          (sweep_upper),
    .link_read_data       (link_read_data),
    .queue_read_data      (queue_read_data),
    .record_rdata         (record_rdata),
    .release_limit_needed (release_limit_needed),
    .link2_needed         (link2_needed),
    .record1_needed       (record1_needed),
    .s2_record_needed     (s2_record_needed),
    .s3_record_needed     (s3_record_needed),
    .sweep_grant          (sweep_grant),
    .link1_word           (link1_word),
    .link2_word           (link2_word),
    .link3_word           (link3_word),
    .free_slots           (free_slots),
    .join_side            (join_side),
    .join_announce        (join_announce),
    .nonempty_buy         (nonempty_buy),
    .nonempty_sell        (nonempty_sell)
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
        assert (u_engines.u_reference.sa_link_banks[2]);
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
    loaded_link2 <= u_engines.u_reference.sa_link_banks[2];
    loaded_record1 <= u_engines.u_reference.sa_record_reads[1];
  end

  // Compare the data that an open gate changes only where it is used
  assign link2_needed = RECORD_GATE | loaded_link2;
  assign record1_needed = ~RECORD_GATE | loaded_record1;
  assign release_limit_needed = RECORD_GATE | s2_release;
  assign s2_record_needed = ~RECORD_GATE | s2_cancel | s2_release;
  assign s3_record_needed = ~RECORD_GATE | s3_cancel | s3_release;

endmodule
