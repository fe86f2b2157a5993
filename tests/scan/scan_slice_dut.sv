// Slice under scan shift
module scan_slice_dut (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic [rpu_pkg::SLICE_CHAINS-1:0] scan_in,
  output logic [rpu_pkg::SLICE_CHAINS-1:0] scan_out
);

  // Functional inputs at rest
  rpu_slice u_slice (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .ord_valid        (1'b0),
    .ord_data         ('0),
    .ord_credit       (),
    .bq_valid         (1'b0),
    .bq_data          ('0),
    .evt_valid        (),
    .evt_data         (),
    .evt_credit       (1'b0),
    .cfg_tick_size    ('0),
    .stat_resting     (),
    .stat_busy        (),
    .stat_update_drop ()
  );

endmodule
