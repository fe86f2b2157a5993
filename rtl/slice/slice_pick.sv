// Registered round-robin pick of one set bit
module slice_pick #(
  parameter int WIDTH = 512,
  parameter bit WRAP = 1'b1,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   bits,
  input  logic               rewind,
  input  logic               taken,
  input  logic               clear_valid,
  input  logic [INDEX_W-1:0] clear_index,
  output logic               pick_valid,
  output logic [INDEX_W-1:0] pick
);

  logic [INDEX_W-1:0] restart;
  logic               exhausted;
  logic [INDEX_W-1:0] start;
  logic               beyond;
  logic [WIDTH-1:0]   upper;
  logic               found;
  logic [INDEX_W-1:0] index;
  logic               found_live;
  logic               keep;

  // Search upward from one past the bit held now, so that a bit taken in this cycle is passed over.
  // Without wrap, a search that has passed the top bit finds nothing until it is rewound.
  assign start = pick_valid ? pick + 1'b1 : restart;
  assign beyond = ~WRAP & (pick_valid ? (&pick) : exhausted);
  assign upper = beyond ? '0 : (bits & ({WIDTH{1'b1}} << start));

  slice_priority_encoder #(
    .WIDTH (WIDTH)
  ) u_encoder (
    .bits  (upper),
    .found (found),
    .index (index)
  );

  // A bit cleared in this cycle is not taken up; the search repeats next cycle
  assign found_live = found & ~(clear_valid & (clear_index == index));
  assign keep = pick_valid & ~taken & ~(clear_valid & (clear_index == pick));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick <= '0;
      restart <= '0;
      exhausted <= 1'b0;
    end else if (rewind) begin
      pick_valid <= 1'b0;
      restart <= '0;
      exhausted <= 1'b0;
    end else if (!keep) begin
      pick_valid <= found_live;
      pick <= index;
      if (!found) begin
        restart <= WRAP ? '0 : start;
        exhausted <= beyond;
      end else if (!found_live) begin
        restart <= start;
      end
    end
  end

endmodule
