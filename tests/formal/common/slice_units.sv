// Slice logic without its macros
module slice_units (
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
  input  logic [1:0][127:0] record_rdata
);

  // Pipeline stages
  logic         s0_update, s0_new, s0_cancel, s0_release, s0_announce, s0_sweep;
  logic [105:0] s0_data;
  logic         sa_update, sa_new, sa_release, sa_announce, sa_sweep;
  logic         s1_update, s1_new, s1_cancel, s1_release, s1_announce, s1_sweep;
  logic [105:0] s1_data;
  logic         s1_valid;
  logic         s2_update, s2_new, s2_cancel, s2_release, s2_announce, s2_sweep;
  logic [105:0] s2_data;
  logic         s2_valid;
  logic         s3_update, s3_new, s3_cancel, s3_release, s3_announce, s3_sweep;
  logic [105:0] s3_data;

  // Scan offers and event places
  logic         scan_offer_valid;
  logic         scan_offer_release;
  logic         scan_offer_announce;
  logic         scan_offer_sweep;
  logic [8:0]   scan_offer_slot;
  logic [7:0]   scan_offer_symbol;
  logic         scan_offer_side;
  logic         scan_taken;
  logic         event_place_free;
  logic         event_reserve;

  // Slice outputs and macro ports
  logic               ord_credit;
  logic               stat_update_drop;
  logic               stat_busy;
  logic [9:0]         stat_resting;
  logic               evt_valid;
  logic [110:0]       evt_data;
  logic               symtab_ce;
  logic               symtab_we;
  logic [7:0]         symtab_addr;
  logic [127:0]       symtab_wdata;
  logic [3:0]         link_read_en;
  logic [3:0][6:0]    link_read_addr;
  logic [3:0]         link_write_en;
  logic [3:0][6:0]    link_write_addr;
  logic [3:0][63:0]   link_write_data;
  logic [3:0][63:0]   link_write_mask;
  logic [3:0]         queue_read_en;
  logic [3:0][6:0]    queue_read_addr;
  logic [3:0]         queue_write_en;
  logic [3:0][6:0]    queue_write_addr;
  logic [3:0][63:0]   queue_write_data;
  logic [3:0][63:0]   queue_write_mask;
  logic [1:0]         record_ce;
  logic [1:0]         record_we;
  logic [1:0][7:0]    record_addr;
  logic [1:0][127:0]  record_wdata;

  // Price check and relink results
  logic         s2_repriced;
  logic         s2_release_legal;
  logic [23:0]  s2_level_buy;
  logic [23:0]  s2_level_sell;
  logic [23:0]  s2_release_limit;
  logic         s2_release_side;
  logic [23:0]  s3_level;
  logic [12:0]  s3_listing;
  logic [23:0]  s3_fip_buy;
  logic [23:0]  s3_fip_sell;
  logic         s3_buy_toward;
  logic         s3_sell_toward;
  logic         s3_buy_level_change;
  logic         s3_sell_level_change;
  logic         s2_symbol_waits;
  logic         sweep_read_request;
  logic [6:0]   sweep_read_word;
  logic         sweep_read_upper;
  logic         sweep_read_grant;
  logic [63:0]  s1_link1_word;
  logic [63:0]  s1_link2_word;
  logic [63:0]  s1_link3_word;
  logic [511:0] free_map;
  logic [8:0]   s3_slot;
  logic         s3_join_side;
  logic         s3_join_announce;
  logic         s3_nonempty_buy;
  logic         s3_nonempty_sell;
  logic         s3_event_valid;
  logic [3:0]   s3_event_type;
  logic [1:0]   s3_event_reason;
  logic [93:0]  s3_record;

  // Front end and pipeline
  slice_front_end u_front_end (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .ord_valid           (ord_valid),
    .ord_data            (ord_data),
    .ord_credit          (ord_credit),
    .bq_valid            (bq_valid),
    .bq_data             (bq_data),
    .stat_update_drop    (stat_update_drop),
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
    .s1_new              (s1_new),
    .s1_cancel           (s1_cancel),
    .s1_release          (s1_release),
    .s1_announce         (s1_announce),
    .s1_sweep            (s1_sweep),
    .s1_valid            (s1_valid),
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
    .s3_data             (s3_data)
  );

  // Units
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
    .symtab_ce            (symtab_ce),
    .symtab_we            (symtab_we),
    .symtab_addr          (symtab_addr),
    .symtab_wdata         (symtab_wdata),
    .symtab_rdata         (symtab_rdata),
    .s2_release_limit     (s2_release_limit),
    .s2_release_side      (s2_release_side),
    .s2_repriced          (s2_repriced),
    .s2_release_legal     (s2_release_legal),
    .s2_level_buy         (s2_level_buy),
    .s2_level_sell        (s2_level_sell),
    .s3_level             (s3_level),
    .s3_listing           (s3_listing),
    .s3_fip_buy           (s3_fip_buy),
    .s3_fip_sell          (s3_fip_sell),
    .s3_buy_toward        (s3_buy_toward),
    .s3_sell_toward       (s3_sell_toward),
    .s3_buy_level_change  (s3_buy_level_change),
    .s3_sell_level_change (s3_sell_level_change)
  );

  relink_engine #(
    .SCAN_LANES (rpu_pkg::SCAN_LANES)
  ) u_relink (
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
    .s2_release_limit   (s2_release_limit),
    .s2_release_side    (s2_release_side),
    .s2_symbol_waits    (s2_symbol_waits),
    .sweep_read_request (sweep_read_request),
    .sweep_read_word    (sweep_read_word),
    .sweep_read_upper   (sweep_read_upper),
    .sweep_read_grant   (sweep_read_grant),
    .s1_link1_word      (s1_link1_word),
    .s1_link2_word      (s1_link2_word),
    .s1_link3_word      (s1_link3_word),
    .free_map           (free_map),
    .s3_slot            (s3_slot),
    .s3_join_side       (s3_join_side),
    .s3_join_announce   (s3_join_announce),
    .s3_nonempty_buy    (s3_nonempty_buy),
    .s3_nonempty_sell   (s3_nonempty_sell),
    .s3_event_valid     (s3_event_valid),
    .s3_event_type      (s3_event_type),
    .s3_event_reason    (s3_event_reason),
    .s3_record          (s3_record),
    .stat_resting       (stat_resting),
    .link_read_en       (link_read_en),
    .link_read_addr     (link_read_addr),
    .link_read_data     (link_read_data),
    .link_write_en      (link_write_en),
    .link_write_addr    (link_write_addr),
    .link_write_data    (link_write_data),
    .link_write_mask    (link_write_mask),
    .queue_read_en      (queue_read_en),
    .queue_read_addr    (queue_read_addr),
    .queue_read_data    (queue_read_data),
    .queue_write_en     (queue_write_en),
    .queue_write_addr   (queue_write_addr),
    .queue_write_data   (queue_write_data),
    .queue_write_mask   (queue_write_mask),
    .record_ce          (record_ce),
    .record_we          (record_we),
    .record_addr        (record_addr),
    .record_wdata       (record_wdata),
    .record_rdata       (record_rdata)
  );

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
    .scan_offer_valid     (scan_offer_valid),
    .scan_offer_release   (scan_offer_release),
    .scan_offer_announce  (scan_offer_announce),
    .scan_offer_sweep     (scan_offer_sweep),
    .scan_offer_slot      (scan_offer_slot),
    .scan_offer_symbol    (scan_offer_symbol),
    .scan_offer_side      (scan_offer_side),
    .scan_taken           (scan_taken),
    .sweep_read_request   (sweep_read_request),
    .sweep_read_word      (sweep_read_word),
    .sweep_read_upper     (sweep_read_upper),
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
    .s2_symbol_waits      (s2_symbol_waits),
    .stat_busy            (stat_busy)
  );

  event_builder u_event_builder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .event_reserve    (event_reserve),
    .event_place_free (event_place_free),
    .s3_new           (s3_new),
    .s3_cancel        (s3_cancel),
    .s3_release       (s3_release),
    .s3_announce      (s3_announce),
    .s3_data          (s3_data),
    .s3_event_valid   (s3_event_valid),
    .s3_event_type    (s3_event_type),
    .s3_event_reason  (s3_event_reason),
    .s3_slot          (s3_slot),
    .s3_record        (s3_record),
    .s3_level         (s3_level),
    .s3_listing       (s3_listing),
    .evt_valid        (evt_valid),
    .evt_data         (evt_data),
    .evt_credit       (evt_credit)
  );

endmodule
