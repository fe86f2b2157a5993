// Restart point of the pending pick
module pick #(
  parameter bit TAKE_AT_CLEAR = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] bits,
  input  logic         taken,
  input  logic         clear_valid,
  input  logic [7:0]   clear_index
);

  logic judged;
  logic pick_valid;

  formal_environment u_environment (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .inputs  ({rst_n, bits, taken, clear_valid, clear_index}),
    .judged  (judged)
  );

  // Pending pick as the relocation scan connects it
  slice_pick #(
    .WIDTH (256)
  ) u_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .bits        (bits),
    .rewind      (1'b0),
    .taken       (taken),
    .clear_valid (clear_valid),
    .clear_index (clear_index),
    .pick_valid  (pick_valid),
    .pick        ()
  );

  // Take only a valid pick, and never in the cycle of a SWEEP's clear
  always_comb begin
    assume (!taken || pick_valid);
    if (!TAKE_AT_CLEAR) begin
      assume (!(taken && clear_valid));
    end
  end

  always_comb begin
    if (judged && rst_n) begin
      assert (u_pick.restart == 8'd0);
    end
  end

endmodule
