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
  slice_units u_units (.*);

  // Count places held by events in the FIFO and by operations between S0 and S3
  assign s0_reserved = u_units.s0_new | u_units.s0_cancel | u_units.s0_release | u_units.s0_announce;
  assign sa_reserved = u_units.sa_new | u_units.u_front_end.u_pipeline.sa_cancel | u_units.sa_release
                     | u_units.sa_announce;
  assign s1_reserved = u_units.s1_new | u_units.s1_cancel | u_units.s1_release | u_units.s1_announce;
  assign s2_reserved = u_units.s2_new | u_units.s2_cancel | u_units.s2_release | u_units.s2_announce;
  assign s3_reserved = u_units.s3_new | u_units.s3_cancel | u_units.s3_release | u_units.s3_announce;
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
      if (u_units.s3_new || u_units.s3_cancel) begin
        assert (s3_event_valid);
      end
    end
  end

endmodule
