// Operation kind and word through the SRAM, S1, S2 and S3 stages
module slice_op_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s0_update,
  input  logic         s0_new,
  input  logic         s0_cancel,
  input  logic         s0_release,
  input  logic         s0_announce,
  input  logic         s0_sweep,
  input  logic [105:0] s0_data,

  output logic         sa_update,
  output logic         sa_new,
  output logic         sa_release,
  output logic         sa_announce,
  output logic         sa_sweep,

  output logic         s1_update,
  output logic         s1_new,
  output logic         s1_cancel,
  output logic         s1_release,
  output logic         s1_announce,
  output logic         s1_sweep,
  output logic [105:0] s1_data,

  output logic         s2_update,
  output logic         s2_new,
  output logic         s2_cancel,
  output logic         s2_release,
  output logic         s2_announce,
  output logic         s2_sweep,
  output logic [105:0] s2_data,

  output logic         s3_update,
  output logic         s3_new,
  output logic         s3_cancel,
  output logic         s3_release,
  output logic         s3_announce,
  output logic         s3_sweep,
  output logic [105:0] s3_data
);

  logic         unit_clk;
  logic         sa_cancel;
  logic [105:0] sa_data;
  logic         s0_valid;
  logic         sa_valid;
  logic         s1_valid;
  logic         s2_valid;
  logic         s3_valid;

  assign s0_valid = s0_update | s0_new | s0_cancel | s0_release | s0_announce | s0_sweep;
  assign sa_valid = sa_update | sa_new | sa_cancel | sa_release | sa_announce | sa_sweep;
  assign s1_valid = s1_update | s1_new | s1_cancel | s1_release | s1_announce | s1_sweep;
  assign s2_valid = s2_update | s2_new | s2_cancel | s2_release | s2_announce | s2_sweep;
  assign s3_valid = s3_update | s3_new | s3_cancel | s3_release | s3_announce | s3_sweep;

  rpu_clock_gate u_unit_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s0_valid | sa_valid | s1_valid | s2_valid | s3_valid),
    .test_enable (scan_en),
    .gclk        (unit_clk)
  );

  // Stage kinds
  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      {sa_update, sa_new, sa_cancel, sa_release, sa_announce, sa_sweep} <= '0;
      {s1_update, s1_new, s1_cancel, s1_release, s1_announce, s1_sweep} <= '0;
      {s2_update, s2_new, s2_cancel, s2_release, s2_announce, s2_sweep} <= '0;
      {s3_update, s3_new, s3_cancel, s3_release, s3_announce, s3_sweep} <= '0;
    end else begin
      {sa_update, sa_new, sa_cancel, sa_release, sa_announce, sa_sweep} <= {s0_update, s0_new, s0_cancel, s0_release, s0_announce, s0_sweep};
      {s1_update, s1_new, s1_cancel, s1_release, s1_announce, s1_sweep} <= {sa_update, sa_new, sa_cancel, sa_release, sa_announce, sa_sweep};
      {s2_update, s2_new, s2_cancel, s2_release, s2_announce, s2_sweep} <= {s1_update, s1_new, s1_cancel, s1_release, s1_announce, s1_sweep};
      {s3_update, s3_new, s3_cancel, s3_release, s3_announce, s3_sweep} <= {s2_update, s2_new, s2_cancel, s2_release, s2_announce, s2_sweep};
    end
  end

  // Stage words, each loaded behind the valid of the stage before
  slice_gated_register #(.WIDTH(106)) u_sa_data (.clk(unit_clk), .rst_n(rst_n), .scan_en(scan_en), .load(s0_valid), .d(s0_data), .q(sa_data));
  slice_gated_register #(.WIDTH(106)) u_s1_data (.clk(unit_clk), .rst_n(rst_n), .scan_en(scan_en), .load(sa_valid), .d(sa_data), .q(s1_data));
  slice_gated_register #(.WIDTH(106)) u_s2_data (.clk(unit_clk), .rst_n(rst_n), .scan_en(scan_en), .load(s1_valid), .d(s1_data), .q(s2_data));
  slice_gated_register #(.WIDTH(106)) u_s3_data (.clk(unit_clk), .rst_n(rst_n), .scan_en(scan_en), .load(s2_valid), .d(s2_data), .q(s3_data));

endmodule
