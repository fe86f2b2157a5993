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
  logic         s0_update;
  logic         s0_new;
  logic         s0_cancel;
  logic         s0_release;
  logic         s0_announce;
  logic         s0_sweep;
  logic [105:0] s0_data;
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
  logic         s3_valid;
  logic         s1_reads;
  logic         scan_taken;
  logic         event_reserve;
  logic         merge_free;
  logic [108:0] merged_free;

  logic         scan_offer_valid;
  logic         scan_offer_release;
  logic         scan_offer_announce;
  logic         scan_offer_sweep;
  logic [8:0]   scan_offer_slot;
  logic [7:0]   scan_offer_symbol;
  logic         scan_offer_side;
  logic         event_place_free;
  logic         stat_busy;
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
  assign s1_valid = s1_update | s1_new | s1_cancel | s1_release | s1_announce | s1_sweep;
  assign s2_valid = s2_update | s2_new | s2_cancel | s2_release | s2_announce | s2_sweep;

  slice_ingress #(
    .ORDER_FIFO_DEPTH (rpu_pkg::ORDER_FIFO_DEPTH)
  ) u_ingress (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ord_valid           (ord_valid),
    .ord_data            (ord_data),
    .ord_credit          (),
    .bq_valid            (bq_valid),
    .bq_data             (bq_data),
    .stat_update_drop    (),
    .scan_offer_valid    (scan_offer_valid),
    .scan_offer_release  (scan_offer_release),
    .scan_offer_announce (scan_offer_announce),
    .scan_offer_sweep    (scan_offer_sweep),
    .scan_offer_slot     (scan_offer_slot),
    .scan_offer_symbol   (scan_offer_symbol),
    .scan_offer_side     (scan_offer_side),
    .scan_taken          (scan_taken),
    .scan_work           (stat_busy),
    .event_place_free    (event_place_free),
    .event_reserve       (event_reserve),
    .symtab_write_next   (s2_update),
    .s0_update           (s0_update),
    .s0_new              (s0_new),
    .s0_cancel           (s0_cancel),
    .s0_release          (s0_release),
    .s0_announce         (s0_announce),
    .s0_sweep            (s0_sweep),
    .s0_data             (s0_data)
  );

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

  slice_units u_units (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .s0_update           (s0_update),
    .s0_new              (s0_new),
    .s0_cancel           (s0_cancel),
    .s0_release          (s0_release),
    .s0_announce         (s0_announce),
    .s0_sweep            (s0_sweep),
    .s0_data             (s0_data),
    .sa_update           (sa_update),
    .sa_new              (sa_new),
    .sa_release          (sa_release),
    .sa_announce         (sa_announce),
    .sa_sweep            (sa_sweep),
    .s1_update           (s1_update),
    .s1_valid            (s1_valid),
    .s1_release          (s1_release),
    .s1_data             (s1_data),
    .s2_update           (s2_update),
    .s2_new              (s2_new),
    .s2_cancel           (s2_cancel),
    .s2_release          (s2_release),
    .s2_announce         (s2_announce),
    .s2_sweep            (s2_sweep),
    .s2_valid            (s2_valid),
    .s2_data             (s2_data),
    .s3_update           (s3_update),
    .s3_new              (s3_new),
    .s3_cancel           (s3_cancel),
    .s3_release          (s3_release),
    .s3_announce         (s3_announce),
    .s3_sweep            (s3_sweep),
    .s3_data             (s3_data),
    .scan_taken          (scan_taken),
    .event_reserve       (event_reserve),
    .evt_credit          (evt_credit),
    .cfg_tick_size       (cfg_tick_size),
    .symtab_rdata        (symtab_rdata),
    .link_read_data      (link_read_data),
    .queue_read_data     (queue_read_data),
    .record_rdata        (record_rdata),
    .scan_offer_valid    (scan_offer_valid),
    .scan_offer_release  (scan_offer_release),
    .scan_offer_announce (scan_offer_announce),
    .scan_offer_sweep    (scan_offer_sweep),
    .scan_offer_slot     (scan_offer_slot),
    .scan_offer_symbol   (scan_offer_symbol),
    .scan_offer_side     (scan_offer_side),
    .event_place_free    (event_place_free),
    .stat_busy           (stat_busy),
    .stat_resting        (),
    .evt_valid           (),
    .evt_data            (),
    .symtab_ce           (symtab_ce[0]),
    .symtab_we           (symtab_we[0]),
    .symtab_addr         (symtab_addr[0]),
    .symtab_wdata        (symtab_wdata[0]),
    .link_read_en        (),
    .link_read_addr      (),
    .link_write_en       (),
    .link_write_addr     (),
    .link_write_data     (),
    .link_write_mask     (),
    .queue_read_en       (),
    .queue_read_addr     (),
    .queue_write_en      (),
    .queue_write_addr    (),
    .queue_write_data    (),
    .queue_write_mask    (),
    .record_ce           (),
    .record_we           (),
    .record_addr         (),
    .record_wdata        ()
  );

  // Second price check, whose merge the script drives from merged_free
  price_check u_free_price_check (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s0_update            (s0_update),
    .s0_new               (s0_new),
    .s0_release           (s0_release),
    .s0_announce          (s0_announce),
    .s0_sweep             (s0_sweep),
    .s0_data              (s0_data),
    .sa_update            (sa_update),
    .sa_new               (sa_new),
    .sa_release           (sa_release),
    .sa_announce          (sa_announce),
    .sa_sweep             (sa_sweep),
    .s1_update            (s1_update),
    .s1_valid             (s1_valid),
    .s1_data              (s1_data),
    .s2_update            (s2_update),
    .s2_sweep             (s2_sweep),
    .s2_valid             (s2_valid),
    .s2_data              (s2_data),
    .s3_update            (s3_update),
    .s3_data              (s3_data),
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
  assign s1_reads = s1_update | s1_new | s1_release | s1_announce | s1_sweep;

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
    if (s2_update) begin
      assert (u_units.u_price_check.s2_word == u_free_price_check.s2_word);
    end
    if (s3_update) begin
      assert (u_units.u_price_check.s3_word == u_free_price_check.s3_word);
    end
  end

  // Keep the free merge's results to a CANCEL, to a stage that holds nothing, and to events that carry no level.
  // Reset opens every gate, so a stage register can also take such a result during a reset.
  assign s3_valid = s3_update | s3_new | s3_cancel | s3_release | s3_announce | s3_sweep;
  assign s3_event_type = u_units.u_relink.s3_event_type;

  always_comb begin
    if (s2_valid && !s2_cancel) begin
      assert (u_units.u_price_check.u_s2_word.q == u_free_price_check.u_s2_word.q);
    end
    if (s2_update) begin
      assert (u_units.u_price_check.s2_new_rule == u_free_price_check.s2_new_rule);
    end
    if ((s3_valid && !s3_cancel) || (s3_event_type == rpu_pkg::EV_REPRICED) || (s3_event_type == rpu_pkg::EV_MOVED)) begin
      assert (u_units.u_price_check.u_s3_word.q == u_free_price_check.u_s3_word.q);
    end
    if (s3_sweep) begin
      assert (u_units.u_price_check.u_s3_fip.q == u_free_price_check.u_s3_fip.q);
    end
    assert (u_units.u_price_check.s3_buy_toward == u_free_price_check.s3_buy_toward);
    assert (u_units.u_price_check.s3_sell_toward == u_free_price_check.s3_sell_toward);
    assert (u_units.u_price_check.s3_buy_level_change == u_free_price_check.s3_buy_level_change);
    assert (u_units.u_price_check.s3_sell_level_change == u_free_price_check.s3_sell_level_change);
  end

  // Compare the results themselves where the units read them
  always_comb begin
    if (s2_valid && !s2_cancel) begin
      assert (u_units.u_price_check.s2_repriced == u_free_price_check.s2_repriced);
      assert (u_units.u_price_check.s2_release_legal == u_free_price_check.s2_release_legal);
      assert (u_units.u_price_check.s2_level_buy == u_free_price_check.s2_level_buy);
      assert (u_units.u_price_check.s2_level_sell == u_free_price_check.s2_level_sell);
    end
    if ((s3_event_type == rpu_pkg::EV_REPRICED) || (s3_event_type == rpu_pkg::EV_MOVED)) begin
      assert (u_units.u_price_check.s3_level == u_free_price_check.s3_level);
      assert (u_units.u_price_check.s3_listing == u_free_price_check.s3_listing);
    end
    if (s3_sweep) begin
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
