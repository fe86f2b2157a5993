// Gated data register without reset
module slice_gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  rpu_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // The gate opens only on load, so the flops need no hold mux
  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
