// Synchronous flop FIFO
module rpu_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   pop_data,
  output logic               empty,
  output logic               full,
  output logic [COUNT_W-1:0] count
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entry [DEPTH];
  logic [DEPTH-1:0]     entry_clk;
  logic                 do_push;
  logic                 do_pop;

  // Ignore a push when full and a pop when empty
  assign do_push = push & ~full;
  assign do_pop = pop & ~empty;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (do_push & ~do_pop) begin
        count <= count + 1'b1;
      end else if (do_pop & ~do_push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign empty = (count == '0);
  assign full = (count == COUNT_W'(DEPTH));

  // Storage, one clock gate per entry opened by its write
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    rpu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (do_push & (write_pointer == POINTER_W'(index))),
      .test_enable (scan_en),
      .gclk        (entry_clk[index])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

  assign pop_data = entry[read_pointer];

endmodule
