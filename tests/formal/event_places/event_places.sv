// Event places of the slice event FIFO
module event_places (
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
  logic         scan_offer_valid;
  logic         scan_offer_release;
  logic         scan_offer_announce;
  logic         scan_offer_sweep;
  logic [8:0]   scan_offer_slot;
  logic [7:0]   scan_offer_symbol;
  logic         scan_offer_side;
  logic         scan_taken;
  logic         scan_work;
  logic         event_place_free;
  logic         event_reserve;
  logic         s0_reserved;
  logic         sa_reserved;
  logic         s1_reserved;
  logic         s2_reserved;
  logic         s3_reserved;
  logic         s3_event_valid;
  logic [3:0]   in_flight;
  logic [3:0]   places;
  logic [3:0]   count;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, ord_valid, ord_data, bq_valid, bq_data, evt_credit, cfg_tick_size, symtab_rdata,
               link_read_data, queue_read_data, record_rdata}),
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
    .scan_work           (scan_work),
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
    .stat_busy           (scan_work),
    .stat_resting        (),
    .evt_valid           (),
    .evt_data            (),
    .symtab_ce           (),
    .symtab_we           (),
    .symtab_addr         (),
    .symtab_wdata        (),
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

  // Count places held by events in the FIFO and by operations between S0 and S3
  assign s0_reserved = s0_new | s0_cancel | s0_release | s0_announce;
  assign sa_reserved = sa_new | u_pipeline.sa_cancel | sa_release | sa_announce;
  assign s1_reserved = s1_new | s1_cancel | s1_release | s1_announce;
  assign s2_reserved = s2_new | s2_cancel | s2_release | s2_announce;
  assign s3_reserved = s3_new | s3_cancel | s3_release | s3_announce;
  assign s3_event_valid = u_units.u_relink.s3_event_valid;
  assign in_flight = 4'(s0_reserved) + 4'(sa_reserved) + 4'(s1_reserved) + 4'(s2_reserved) + 4'(s3_reserved);
  assign places = u_units.u_event_builder.places_used;
  assign count = u_units.u_event_builder.u_event_fifo.count;

  always_comb begin
    if (judged && rst_n) begin
      assert (u_units.u_relocation.turn != 2'd3);
      assert (places == count + in_flight);
      assert (places <= 4'd8);
      assert (count <= 4'd8);
      if (s3_event_valid) begin
        assert (s3_reserved);
        assert (count < 4'd8);
      end
      if (s3_new || s3_cancel) begin
        assert (s3_event_valid);
      end
    end
  end

endmodule
