// Clock, reset and scan environment of the proofs
module formal_environment #(
  parameter WIDTH = 1
) (
  input             clk,
  input             rst_n,
  input             scan_en,
  input [WIDTH-1:0] inputs,
  output            judged
);

  reg             past_clk = 1'b0;
  reg [WIDTH-1:0] inputs_before = {WIDTH{1'b0}};
  reg [1:0]       reset_edges = 2'd0;

  // Toggle the clock at every step of the global clock
  always @($global_clock) begin
    past_clk <= clk;
    inputs_before <= inputs;
  end

  always @* assume (clk != past_clk);

  // Hold the inputs while the clock falls, as registers on clk drive them
  always @* if (!clk) assume (inputs == inputs_before);

  // Functional mode
  always @* assume (!scan_en);

  // Hold the first reset for two rising edges
  always @(posedge clk) begin
    if (!rst_n && reset_edges != 2'd2) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  always @* if (reset_edges != 2'd2) assume (!rst_n);

  assign judged = (reset_edges == 2'd2);

endmodule
