// Symbol table merge of the write two cycles old
module symbol_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ord_valid,
  input  logic [106:0] ord_data,
  input  logic         bq_valid,
  input  logic [61:0]  bq_data,
  input  logic         scan_offer_valid,
  input  logic         scan_offer_release,
  input  logic         scan_offer_announce,
  input  logic         scan_offer_sweep,
  input  logic [8:0]   scan_offer_slot,
  input  logic [7:0]   scan_offer_symbol,
  input  logic         scan_offer_side,
  input  logic         scan_work,
  input  logic         event_place_free,
  input  logic [127:0] symtab_rdata,
  input  logic [23:0]  s2_release_limit,
  input  logic         s2_release_side,
  input  logic [23:0]  cfg_tick_size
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
  logic         s1_reads;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, ord_valid, ord_data, bq_valid, bq_data, scan_offer_valid, scan_offer_release,
               scan_offer_announce, scan_offer_sweep, scan_offer_slot, scan_offer_symbol, scan_offer_side,
               scan_work, event_place_free, symtab_rdata, s2_release_limit, s2_release_side, cfg_tick_size}),
    .judged  (judged)
  );

  // Slice front end, pipeline and price check as the slice connects them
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
    .scan_taken          (),
    .scan_work           (scan_work),
    .event_place_free    (event_place_free),
    .event_reserve       (),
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

  price_check u_price_check (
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
    .symtab_ce            (),
    .symtab_we            (),
    .symtab_addr          (),
    .symtab_wdata         (),
    .symtab_rdata         (symtab_rdata),
    .s2_release_limit     (s2_release_limit),
    .s2_release_side      (s2_release_side),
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

  // Merge the write two cycles old only into an operation that did not read the table
  assign s1_reads = s1_update | s1_new | s1_release | s1_announce | s1_sweep;

  always_comb begin
    if (judged && rst_n && u_price_check.w2_valid) begin
      assert (!s1_reads);
    end
  end

endmodule
