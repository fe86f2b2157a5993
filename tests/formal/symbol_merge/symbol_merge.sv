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
  slice_front_end u_front_end (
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
    .event_reserve       ()
  );

  price_check u_price_check (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .s0_update            (u_front_end.s0_update),
    .s0_new               (u_front_end.s0_new),
    .s0_release           (u_front_end.s0_release),
    .s0_announce          (u_front_end.s0_announce),
    .s0_sweep             (u_front_end.s0_sweep),
    .s0_data              (u_front_end.s0_data),
    .sa_update            (u_front_end.sa_update),
    .sa_new               (u_front_end.sa_new),
    .sa_release           (u_front_end.sa_release),
    .sa_announce          (u_front_end.sa_announce),
    .sa_sweep             (u_front_end.sa_sweep),
    .s1_update            (u_front_end.s1_update),
    .s1_valid             (u_front_end.s1_valid),
    .s1_data              (u_front_end.s1_data),
    .s2_update            (u_front_end.s2_update),
    .s2_sweep             (u_front_end.s2_sweep),
    .s2_valid             (u_front_end.s2_valid),
    .s2_data              (u_front_end.s2_data),
    .s3_update            (u_front_end.s3_update),
    .s3_data              (u_front_end.s3_data),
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
  assign s1_reads = u_front_end.s1_update | u_front_end.s1_new | u_front_end.s1_release | u_front_end.s1_announce
                  | u_front_end.s1_sweep;

  always_comb begin
    if (judged && rst_n && u_price_check.w2_valid) begin
      assert (!s1_reads);
    end
  end

endmodule
