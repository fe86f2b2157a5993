// Top with its slices under scan shift
module scan_top_dut (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic [rpu_pkg::SCAN_PORTS-1:0] scan_in,
  output logic [rpu_pkg::SCAN_PORTS-1:0] scan_out
);

  // Both clocks from the shift clock, functional inputs at rest
  rpu_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .axi_aclk    (clk),
    .axi_aresetn (1'b1),
    .copy_id     ('0),
    .ord_valid   (1'b0),
    .ord_ready   (),
    .ord_data    ('0),
    .bq_valid    (1'b0),
    .bq_data     ('0),
    .evt_valid   (),
    .evt_data    (),
    .evt_credit  (1'b0),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  ('0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
