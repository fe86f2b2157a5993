// Listing bit 0 through the update FIFO of slice 6
module ingress #(
  parameter bit LISTING_BIT = 1'b0
) (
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
  input  logic         symtab_write_next
);

  logic         judged;
  logic         s0_update;
  logic [105:0] s0_data;
  logic [3:0]   read_pointer;
  logic [3:0]   write_pointer;
  logic [4:0]   count;
  logic [3:0]   offset;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, ord_valid, ord_data, bq_valid, bq_data, scan_offer_valid, scan_offer_release,
               scan_offer_announce, scan_offer_sweep, scan_offer_slot, scan_offer_symbol, scan_offer_side,
               scan_work, event_place_free, symtab_write_next}),
    .judged  (judged)
  );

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
    .symtab_write_next   (symtab_write_next),
    .s0_update           (s0_update),
    .s0_new              (),
    .s0_cancel           (),
    .s0_release          (),
    .s0_announce         (),
    .s0_sweep            (),
    .s0_data             (s0_data)
  );

  // Give the slice only updates of listings whose bit 0 is its own (0 in slice 6)
  always_comb assume (!bq_valid || (bq_data[48] == LISTING_BIT));

  // Check every waiting entry and every UPDATE taken at S0
  assign read_pointer = u_ingress.update_read_pointer;
  assign write_pointer = u_ingress.update_write_pointer;
  assign count = u_ingress.update_count;

  always_comb begin
    offset = '0;
    if (judged && rst_n) begin
      assert (count <= 5'd16);
      assert (write_pointer == read_pointer + count[3:0]);
      for (int index = 0; index < 16; index++) begin
        offset = 4'(index) - read_pointer;
        if (5'(offset) < count) begin
          assert (!u_ingress.update_entry[index][48]);
        end
      end
      if (s0_update) begin
        assert (!s0_data[81]);
      end
    end
  end

endmodule
