// Record write queue, oldest entry first
module slice_record_queue #(
  parameter int WIDTH = 103,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,
  output logic [DEPTH-1:0] entry_valid,
  output logic [DEPTH-1:0][WIDTH-1:0] entry
);

  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0][WIDTH-1:0] next_entry;

  // Shift on a pop, then place a push after the last entry kept
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      shifted_valid[index] = entry_valid[index];
      next_entry[index] = entry[index];
      load[index] = 1'b0;
      if (pop) begin
        shifted_valid[index] = (index < DEPTH - 1) ? entry_valid[(index + 1) % DEPTH] : 1'b0;
        next_entry[index] = entry[(index + 1) % DEPTH];
        load[index] = shifted_valid[index];
      end
    end
    next_valid = shifted_valid;
    for (int index = 0; index < DEPTH; index++) begin
      if (push && ~shifted_valid[index] && ((index == 0) || shifted_valid[(index + DEPTH - 1) % DEPTH])) begin
        next_valid[index] = 1'b1;
        next_entry[index] = push_entry;
        load[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    slice_gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (load[index]),
      .d       (next_entry[index]),
      .q       (entry[index])
    );
  end

endmodule
