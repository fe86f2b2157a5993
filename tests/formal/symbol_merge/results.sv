// Price check's results while the merge of the write two cycles old is free
module price_results #(
  parameter bit FREE_WHILE_W1 = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              ord_valid,
  input  logic [106:0]      ord_data,
  input  logic              bq_valid,
  input  logic [61:0]       bq_data,
  input  logic              evt_credit,
  input  logic [23:0]       cfg_tick_size,
  input  logic [127:0]      symtab_rdata,
  input  logic [3:0][63:0]  link_read_data,
  input  logic [3:0][63:0]  queue_read_data,
  input  logic [1:0][127:0] record_rdata,
  input  logic [108:0]      free_word
);

  logic         judged;
  logic         s3_valid;
  logic         s1_reads;
  logic         merge_free;
  logic [108:0] merged_free;
  logic         symtab_ce [2];
  logic         symtab_we [2];
  logic [7:0]   symtab_addr [2];
  logic [127:0] symtab_wdata [2];
  logic [3:0]   s3_event_type;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, ord_valid, ord_data, bq_valid, bq_data, evt_credit, cfg_tick_size, symtab_rdata,
               link_read_data, queue_read_data, record_rdata, free_word}),
    .judged  (judged)
  );

  // Slice as connected, with the macros' read data free
  slice_units u_units (.*);

  assign symtab_ce[0] = u_units.symtab_ce;
  assign symtab_we[0] = u_units.symtab_we;
  assign symtab_addr[0] = u_units.symtab_addr;
  assign symtab_wdata[0] = u_units.symtab_wdata;

  // Second price check, whose merge the script drives from merged_free
  price_check u_free_price_check (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s0_update            (u_units.s0_update),
    .s0_new               (u_units.s0_new),
    .s0_release           (u_units.s0_release),
    .s0_announce          (u_units.s0_announce),
    .s0_sweep             (u_units.s0_sweep),
    .s0_data              (u_units.s0_data),
    .sa_update            (u_units.sa_update),
    .sa_new               (u_units.sa_new),
    .sa_release           (u_units.sa_release),
    .sa_announce          (u_units.sa_announce),
    .sa_sweep             (u_units.sa_sweep),
    .s1_update            (u_units.s1_update),
    .s1_valid             (u_units.s1_valid),
    .s1_data              (u_units.s1_data),
    .s2_update            (u_units.s2_update),
    .s2_sweep             (u_units.s2_sweep),
    .s2_valid             (u_units.s2_valid),
    .s2_data              (u_units.s2_data),
    .s3_update            (u_units.s3_update),
    .s3_data              (u_units.s3_data),
    .cfg_tick_size        (cfg_tick_size),
    .symtab_ce            (symtab_ce[1]),
    .symtab_we            (symtab_we[1]),
    .symtab_addr          (symtab_addr[1]),
    .symtab_wdata         (symtab_wdata[1]),
    .symtab_rdata         (symtab_rdata),
    .s2_release_limit     (u_units.u_relink.s2_release_limit),
    .s2_release_side      (u_units.u_relink.s2_release_side),
    .s2_repriced          (),
    .s2_release_legal     (),
    .s2_level_buy         (),
    .s2_level_sell        (),
    .s3_level             (),
    .s3_listing           (),
    .s3_fip_buy           (),
    .s3_fip_sell          (),
    .s3_buy_toward        (),
    .s3_sell_toward       (),
    .s3_buy_level_change  (),
    .s3_sell_level_change ()
  );

  // Free merge for the second price check. Elsewhere it takes the first one's merge, so the asserts below hold
  // its own merge inputs equal to the first one's.
  assign merge_free = FREE_WHILE_W1 ? u_free_price_check.w1_valid : u_free_price_check.w2_valid;
  assign merged_free = merge_free ? free_word : u_units.u_price_check.s1_merged;

  // Keep the write two cycles old away from every operation that read the table
  assign s1_reads = u_units.s1_update | u_units.s1_new | u_units.s1_release | u_units.s1_announce
                  | u_units.s1_sweep;

  always_comb begin
    if (judged && rst_n && u_units.u_price_check.w2_valid) begin
      assert (!s1_reads);
    end
  end

  // Compare what the second merge reads
  always_comb begin
    assert (u_units.u_price_check.s1_raw == u_free_price_check.s1_raw);
    assert (u_units.u_price_check.w1_valid == u_free_price_check.w1_valid);
    assert (u_units.u_price_check.w2_valid == u_free_price_check.w2_valid);
    if (u_units.u_price_check.w1_valid) begin
      assert (u_units.u_price_check.u_w1.q == u_free_price_check.u_w1.q);
    end
    if (u_units.u_price_check.w2_valid) begin
      assert (u_units.u_price_check.u_w2.q == u_free_price_check.u_w2.q);
    end
    assert (u_units.u_price_check.band_valid == u_free_price_check.band_valid);
    assert (u_units.u_price_check.quote_valid == u_free_price_check.quote_valid);
    if (u_units.s2_update) begin
      assert (u_units.u_price_check.s2_word == u_free_price_check.s2_word);
    end
    if (u_units.s3_update) begin
      assert (u_units.u_price_check.s3_word == u_free_price_check.s3_word);
    end
  end

  // Keep the free merge's results to a CANCEL, to a stage that holds nothing, and to events that carry no level.
  // Reset opens every gate, so a stage register can also take such a result during a reset.
  assign s3_valid = u_units.s3_update | u_units.s3_new | u_units.s3_cancel | u_units.s3_release
                  | u_units.s3_announce | u_units.s3_sweep;
  assign s3_event_type = u_units.u_relink.s3_event_type;

  always_comb begin
    if (u_units.s2_valid && !u_units.s2_cancel) begin
      assert (u_units.u_price_check.u_s2_word.q == u_free_price_check.u_s2_word.q);
    end
    if (u_units.s2_update) begin
      assert (u_units.u_price_check.s2_new_rule == u_free_price_check.s2_new_rule);
    end
    if ((s3_valid && !u_units.s3_cancel) || (s3_event_type == rpu_pkg::EV_REPRICED) || (s3_event_type == rpu_pkg::EV_MOVED)) begin
      assert (u_units.u_price_check.u_s3_word.q == u_free_price_check.u_s3_word.q);
    end
    if (u_units.s3_sweep) begin
      assert (u_units.u_price_check.u_s3_fip.q == u_free_price_check.u_s3_fip.q);
    end
    assert (u_units.u_price_check.s3_buy_toward == u_free_price_check.s3_buy_toward);
    assert (u_units.u_price_check.s3_sell_toward == u_free_price_check.s3_sell_toward);
    assert (u_units.u_price_check.s3_buy_level_change == u_free_price_check.s3_buy_level_change);
    assert (u_units.u_price_check.s3_sell_level_change == u_free_price_check.s3_sell_level_change);
  end

  // Compare the results themselves where the units read them
  always_comb begin
    if (u_units.s2_valid && !u_units.s2_cancel) begin
      assert (u_units.u_price_check.s2_repriced == u_free_price_check.s2_repriced);
      assert (u_units.u_price_check.s2_release_legal == u_free_price_check.s2_release_legal);
      assert (u_units.u_price_check.s2_level_buy == u_free_price_check.s2_level_buy);
      assert (u_units.u_price_check.s2_level_sell == u_free_price_check.s2_level_sell);
    end
    if ((s3_event_type == rpu_pkg::EV_REPRICED) || (s3_event_type == rpu_pkg::EV_MOVED)) begin
      assert (u_units.u_price_check.s3_level == u_free_price_check.s3_level);
      assert (u_units.u_price_check.s3_listing == u_free_price_check.s3_listing);
    end
    if (u_units.s3_sweep) begin
      assert (u_units.u_price_check.s3_fip_buy == u_free_price_check.s3_fip_buy);
      assert (u_units.u_price_check.s3_fip_sell == u_free_price_check.s3_fip_sell);
    end
  end

  // Compare the symbol table's pins
  always_comb begin
    assert (symtab_ce[0] == symtab_ce[1]);
    assert (symtab_we[0] == symtab_we[1]);
    assert (symtab_addr[0] == symtab_addr[1]);
    if (symtab_we[0]) begin
      assert (symtab_wdata[0] == symtab_wdata[1]);
    end
  end

endmodule
