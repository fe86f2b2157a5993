// Relocation scan's use of the price check's results
module scan_uses #(
  parameter bit FREE_AT_SWEEP = 1'b0
) (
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
  input  logic         s3_release,
  input  logic         s3_update,
  input  logic         s3_sweep,
  input  logic [105:0] s3_data,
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
  input  logic         s3_join_side,
  input  logic [23:0]  free_fip_buy,
  input  logic [23:0]  free_fip_sell
);

  logic [23:0] fip_buy;
  logic [23:0] fip_sell;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, s0_release, sa_release, s1_release, s1_valid, s1_data, s2_release, s2_valid, s2_data,
               s3_release, s3_update, s3_sweep, s3_data, scan_taken, sweep_read_grant,
               s1_link1_word, s1_link2_word, s1_link3_word, free_map, s3_fip_buy, s3_fip_sell,
               s3_buy_toward, s3_sell_toward, s3_buy_level_change, s3_sell_level_change,
               s3_nonempty_buy, s3_nonempty_sell, s3_join_announce, s3_join_side, free_fip_buy,
               free_fip_sell}),
    .judged  ()
  );

  // Give the second scan free first illegal prices unless a SWEEP is in S3
  assign fip_buy = (s3_sweep && !FREE_AT_SWEEP) ? s3_fip_buy : free_fip_buy;
  assign fip_sell = (s3_sweep && !FREE_AT_SWEEP) ? s3_fip_sell : free_fip_sell;

  relocation_scan #(
    .SCAN_LANES (rpu_pkg::SCAN_LANES)
  ) u_reference (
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
    .sweep_read_request   (),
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

  relocation_scan #(
    .SCAN_LANES (rpu_pkg::SCAN_LANES)
  ) u_free (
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
    .sweep_read_request   (),
    .sweep_read_word      (),
    .sweep_read_upper     (),
    .sweep_read_grant     (sweep_read_grant),
    .s1_link1_word        (s1_link1_word),
    .s1_link2_word        (s1_link2_word),
    .s1_link3_word        (s1_link3_word),
    .free_map             (free_map),
    .s3_fip_buy           (fip_buy),
    .s3_fip_sell          (fip_sell),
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

  // Take only what the scan offers, and grant the link ports only on request
  always_comb begin
    assume (!scan_taken || u_reference.scan_offer_valid);
    assume (!sweep_read_grant || u_reference.sweep_read_request);
  end

  // Test the lanes only during a sweep whose prices are taken
  always_comb begin
    assert (u_reference.turn != 2'd3);
    if (u_reference.sa_sweep || u_reference.s1_sweep) begin
      assert (u_reference.sweep_busy && u_reference.sweep_prices_ready);
    end
  end

  // Compare every register and output, the sweep's prices once they are taken
  always_comb begin
    assert (u_reference.pending_map == u_free.pending_map);
    assert (u_reference.candidate_map == u_free.candidate_map);
    assert (u_reference.announce_map == u_free.announce_map);
    assert (u_reference.s2_pending_reg == u_free.s2_pending_reg);
    assert (u_reference.turn == u_free.turn);
    assert (u_reference.announce_clear == u_free.announce_clear);
    assert (u_reference.announce_cleared == u_free.announce_cleared);
    assert (u_reference.u_release_pick.pick_valid == u_free.u_release_pick.pick_valid);
    assert (u_reference.u_release_pick.pick == u_free.u_release_pick.pick);
    assert (u_reference.u_release_pick.restart == u_free.u_release_pick.restart);
    assert (u_reference.u_release_pick.exhausted == u_free.u_release_pick.exhausted);
    assert (u_reference.u_announce_pick.pick_valid == u_free.u_announce_pick.pick_valid);
    assert (u_reference.u_announce_pick.pick == u_free.u_announce_pick.pick);
    assert (u_reference.u_announce_pick.restart == u_free.u_announce_pick.restart);
    assert (u_reference.u_announce_pick.exhausted == u_free.u_announce_pick.exhausted);
    assert (u_reference.u_pending_pick.pick_valid == u_free.u_pending_pick.pick_valid);
    assert (u_reference.u_pending_pick.pick == u_free.u_pending_pick.pick);
    assert (u_reference.u_pending_pick.restart == u_free.u_pending_pick.restart);
    assert (u_reference.u_pending_pick.exhausted == u_free.u_pending_pick.exhausted);
    assert (u_reference.sweep_busy == u_free.sweep_busy);
    assert (u_reference.sweep_prices_ready == u_free.sweep_prices_ready);
    assert (u_reference.sweep_reading_done == u_free.sweep_reading_done);
    assert (u_reference.sweep_step == u_free.sweep_step);
    assert (u_reference.sweep_starting == u_free.sweep_starting);
    assert (u_reference.sa_sweep == u_free.sa_sweep);
    assert (u_reference.s1_sweep == u_free.s1_sweep);
    assert (u_reference.sweep_set_recent == u_free.sweep_set_recent);
    assert (u_reference.sweep_symbol == u_free.sweep_symbol);
    assert (u_reference.sa_step == u_free.sa_step);
    assert (u_reference.s1_step == u_free.s1_step);
    assert (u_reference.map_written == u_free.map_written);
    assert (u_reference.stat_busy == u_free.stat_busy);
    assert (u_reference.scan_offer_valid == u_free.scan_offer_valid);
    assert (u_reference.scan_offer_release == u_free.scan_offer_release);
    assert (u_reference.scan_offer_announce == u_free.scan_offer_announce);
    assert (u_reference.scan_offer_sweep == u_free.scan_offer_sweep);
    assert (u_reference.scan_offer_slot == u_free.scan_offer_slot);
    assert (u_reference.scan_offer_symbol == u_free.scan_offer_symbol);
    assert (u_reference.scan_offer_side == u_free.scan_offer_side);
    assert (u_reference.sweep_read_request == u_free.sweep_read_request);
    assert (u_reference.sweep_read_word == u_free.sweep_read_word);
    assert (u_reference.sweep_read_upper == u_free.sweep_read_upper);
    assert (u_reference.s2_symbol_waits == u_free.s2_symbol_waits);
    assert (u_reference.lane_hits == u_free.lane_hits);
    if (u_reference.sweep_prices_ready) begin
      assert (u_reference.u_sweep_prices.q == u_free.u_sweep_prices.q);
    end
  end

endmodule
