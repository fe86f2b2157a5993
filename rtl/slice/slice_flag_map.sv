// Bit map with set and clear vectors and a clock gate per group
module slice_flag_map #(
  parameter int   BITS = 512,
  parameter int   GROUP = 64,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [BITS-1:0]         set_bits,
  input  logic [BITS-1:0]         clear_bits,
  input  logic [BITS/GROUP-1:0]   group_write,
  output logic [BITS-1:0]         bits,
  output logic [BITS-1:0]         next_bits
);

  localparam int GROUPS = BITS / GROUP;

  // A set wins over a clear of the same bit
  assign next_bits = (bits & ~clear_bits) | set_bits;

  // Each group's gate opens only in a cycle that writes into it
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic             group_clk;
    logic [GROUP-1:0] group_bits;

    rpu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (group_write[group]),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_bits <= {GROUP{RESET_VALUE}};
      end else begin
        group_bits <= next_bits[group*GROUP +: GROUP];
      end
    end

    assign bits[group*GROUP +: GROUP] = group_bits;
  end

endmodule
