// Listing bits of the updates that each slice is given
module broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  column_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  copy_id,
  input  logic        cfg_update_enable,
  input  logic        bq_valid,
  input  logic [63:0] bq_data
);

  logic              judged;
  logic [3:0][61:0]  column_data;
  logic [7:0]        slice_valid;
  logic              copy_seen = 1'b0;
  logic [1:0]        copy_before;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, column_rst_n, copy_id, cfg_update_enable, bq_valid, bq_data}),
    .judged  (judged)
  );

  rpu_bq_bcast u_bcast (
    .clk               (clk),
    .rst_n             (rst_n),
    .column_rst_n      (column_rst_n),
    .scan_en           (scan_en),
    .copy_id           (copy_id),
    .cfg_update_enable (cfg_update_enable),
    .bq_valid          (bq_valid),
    .bq_data           (bq_data),
    .column_data       (column_data),
    .slice_valid       (slice_valid),
    .update_sent       ()
  );

  // Hold the column resets with the first core reset
  always_comb begin
    if (!judged) begin
      assume (column_rst_n == 4'd0);
    end
  end

  // Keep copy_id static after the first edge
  always_ff @(posedge clk) begin
    copy_seen <= 1'b1;
    copy_before <= copy_id;
  end

  always_comb begin
    if (copy_seen) begin
      assume (copy_id == copy_before);
    end
  end

  // Check listing bits 2:0 against the slice number
  always_comb begin
    if (judged) begin
      for (int slice = 0; slice < 8; slice++) begin
        if (slice_valid[slice]) begin
          assert (column_data[slice % 4][50:48] == 3'(slice));
        end
      end
    end
  end

endmodule
