// Takes and clears of the pending pick in the relocation scan
module scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         s0_release,
  input  logic         sa_release,
  input  logic         s1_release,
  input  logic         s1_valid,
  input  logic [105:0] s1_data,
  input  logic         s2_release,
  input  logic         s2_valid,
  input  logic [105:0] s2_data,
  input  logic         s3_release_offered,
  input  logic         s3_update_offered,
  input  logic [105:0] s3_data_offered,
  input  logic         scan_taken,
  input  logic         sweep_read_grant,
  input  logic [63:0]  s1_link1_word,
  input  logic [63:0]  s1_link2_word,
  input  logic [63:0]  s1_link3_word,
  input  logic [511:0] free_map,
  input  logic [23:0]  s3_fip_buy,
  input  logic [23:0]  s3_fip_sell,
  input  logic         s3_buy_toward,
  input  logic         s3_sell_toward,
  input  logic         s3_buy_level_change,
  input  logic         s3_sell_level_change,
  input  logic         s3_nonempty_buy,
  input  logic         s3_nonempty_sell,
  input  logic         s3_join_announce,
  input  logic         s3_join_side
);

  logic         judged;
  logic         scan_offer_valid;
  logic         scan_offer_sweep;
  logic [7:0]   scan_offer_symbol;
  logic         sweep_read_request;
  logic         sweep_taken;
  logic [4:0]   stage = '0;
  logic [7:0]   stage_symbol [5];
  logic         s3_sweep;
  logic         s3_update;
  logic         s3_release;
  logic [105:0] s3_data;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, s0_release, sa_release, s1_release, s1_valid, s1_data, s2_release, s2_valid, s2_data,
               s3_release_offered, s3_update_offered, s3_data_offered, scan_taken, sweep_read_grant,
               s1_link1_word, s1_link2_word, s1_link3_word, free_map, s3_fip_buy, s3_fip_sell,
               s3_buy_toward, s3_sell_toward, s3_buy_level_change, s3_sell_level_change,
               s3_nonempty_buy, s3_nonempty_sell, s3_join_announce, s3_join_side}),
    .judged  (judged)
  );

  // Model S0 to S3 for a SWEEP, which reaches S3 five edges after it is taken and holds S3 alone
  assign sweep_taken = scan_taken & scan_offer_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], sweep_taken};
    end
    stage_symbol[0] <= scan_offer_symbol;
    for (int index = 1; index < 5; index++) begin
      stage_symbol[index] <= stage_symbol[index - 1];
    end
  end

  assign s3_sweep = stage[4];
  assign s3_update = s3_update_offered & ~s3_sweep;
  assign s3_release = s3_release_offered & ~s3_sweep & ~s3_update_offered;
  assign s3_data = s3_sweep ? {s3_data_offered[105:92], stage_symbol[4], s3_data_offered[83:0]} : s3_data_offered;

  relocation_scan #(
    .SCAN_LANES (rpu_pkg::SCAN_LANES)
  ) u_scan (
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
    .scan_offer_valid     (scan_offer_valid),
    .scan_offer_release   (),
    .scan_offer_announce  (),
    .scan_offer_sweep     (scan_offer_sweep),
    .scan_offer_slot      (),
    .scan_offer_symbol    (scan_offer_symbol),
    .scan_offer_side      (),
    .scan_taken           (scan_taken),
    .sweep_read_request   (sweep_read_request),
    .sweep_read_word      (),
    .sweep_read_upper     (),
    .sweep_read_grant     (sweep_read_grant),
    .s1_link1_word        (s1_link1_word),
    .s1_link2_word        (s1_link2_word),
    .s1_link3_word        (s1_link3_word),
    .free_map             (free_map),
    .s3_fip_buy           (s3_fip_buy),
    .s3_fip_sell          (s3_fip_sell),
    .s3_buy_toward        (s3_buy_toward),
    .s3_sell_toward       (s3_sell_toward),
    .s3_buy_level_change  (s3_buy_level_change),
    .s3_sell_level_change (s3_sell_level_change),
    .s3_nonempty_buy      (s3_nonempty_buy),
    .s3_nonempty_sell     (s3_nonempty_sell),
    .s3_join_announce     (s3_join_announce),
    .s3_join_side         (s3_join_side),
    .s2_symbol_waits      (),
    .stat_busy            ()
  );

  // Take only what is offered, and grant the link ports only on request
  always_comb begin
    assume (!scan_taken || scan_offer_valid);
    assume (!sweep_read_grant || sweep_read_request);
  end

  // Keep one SWEEP at most on its way to S3, with the scan busy and no prices yet
  always_comb begin
    if (judged && rst_n) begin
      if (stage != '0) begin
        assert (u_scan.sweep_busy && !u_scan.sweep_prices_ready && !u_scan.sweep_reading_done);
      end
      assert ((3'(stage[0]) + 3'(stage[1]) + 3'(stage[2]) + 3'(stage[3]) + 3'(stage[4])) <= 3'd1);
      assert (!(u_scan.u_pending_pick.taken && u_scan.u_pending_pick.clear_valid));
      assert (!u_scan.u_pending_pick.taken || u_scan.u_pending_pick.pick_valid);
    end
  end

endmodule
