// Lowest set bit, as a balanced tree over 8-bit groups
module slice_priority_encoder #(
  parameter int WIDTH = 512,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEAVES = 1 << INDEX_W;
  localparam int BASE = (INDEX_W < 3) ? INDEX_W : 3;
  localparam int GROUP = 1 << BASE;

  // Lowest set bit of one group
  function automatic logic [BASE:0] group_lowest(input logic [GROUP-1:0] group_bits);
    group_lowest = '0;
    for (int offset = GROUP - 1; offset >= 0; offset--) begin
      if (group_bits[offset]) begin
        group_lowest = {1'b1, BASE'(offset)};
      end
    end
  endfunction

  logic [LEAVES-1:0] padded;

  assign padded = LEAVES'(bits);

  // Level l holds one node for every 2**l input bits
  for (genvar level = BASE; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = LEAVES >> level;

    logic [NODES-1:0]   node_found;
    logic [INDEX_W-1:0] node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == BASE) begin : g_group
        logic [BASE:0] lowest;

        assign lowest = group_lowest(padded[node*GROUP +: GROUP]);
        assign node_found[node] = lowest[BASE];
        assign node_index[node] = INDEX_W'(lowest[BASE-1:0]);
      end else begin : g_pair
        logic low_found;

        // Prefer the lower half
        assign low_found = g_level[level-1].node_found[2*node];
        assign node_found[node] = low_found | g_level[level-1].node_found[2*node+1];
        assign node_index[node] = low_found ? g_level[level-1].node_index[2*node]
                                            : (g_level[level-1].node_index[2*node+1] | INDEX_W'(1 << (level - 1)));
      end
    end
  end

  assign found = g_level[INDEX_W].node_found[0];
  assign index = g_level[INDEX_W].node_index[0];

endmodule
