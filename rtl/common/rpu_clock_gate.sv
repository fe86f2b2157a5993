// Integrated clock gate wrapper
module rpu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic gate_enable;

  // Force the gate open in reset so that the synchronous reset reaches every flop below it
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
