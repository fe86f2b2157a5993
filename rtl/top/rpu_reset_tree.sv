// Core reset stages for the spine and the columns
module rpu_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       centre_rst_n,
  output logic [3:0] column_rst_n,
  output logic [3:0] slice_rst_n
);

  // Register the pin reset at the centre, then once more at each column tap
  always_ff @(posedge clk) begin
    centre_rst_n <= rst_n;
  end

  for (genvar column = 0; column < 4; column++) begin : g_column
    always_ff @(posedge clk) begin
      column_rst_n[column] <= centre_rst_n;
    end

    // Give the slices one stage only, since each registers its reset once more
    always_ff @(posedge clk) begin
      slice_rst_n[column] <= rst_n;
    end
  end

endmodule
