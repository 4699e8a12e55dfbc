// Lowest set bit of a 64-bit request vector, as one-hot and as an index.
module find_first (
    input  [63:0] request,
    output [63:0] grant,
    output [63:0] from_lowest,  // the lowest set bit and every bit above it
    output [5:0]  index,
    output        any
);

  // INDEX TREE
  // Each node takes the lower half's index when the lower half holds a set bit.
  genvar level;
  genvar node;
  generate
    for (level = 0; level <= 6; level = level + 1) begin : tree
      localparam NODES = 64 >> level;

      wire [NODES - 1:0]     valid;
      wire [6 * NODES - 1:0] position;

      if (level == 0) begin : leaves
        assign valid    = request;
        assign position = {6 * NODES{1'b0}};
      end else begin : nodes
        for (node = 0; node < NODES; node = node + 1) begin : merge
          wire       lower_valid    = tree[level - 1].valid[2 * node];
          wire       upper_valid    = tree[level - 1].valid[2 * node + 1];
          wire [5:0] lower_position = tree[level - 1].position[12 * node +: 6];
          wire [5:0] upper_position = tree[level - 1].position[12 * node + 6 +: 6];

          assign valid[node]             = lower_valid | upper_valid;
          assign position[6 * node +: 6] = lower_valid ? lower_position
                                                       : upper_position | (6'd1 << (level - 1));
        end
      end
    end
  endgenerate

  assign index = tree[6].position;
  assign any   = tree[6].valid[0];

  // ONE-HOT
  // below[k][i] is the OR of request bits i-1 down to i-2^k, in six log-depth steps.
  wire [63:0] below [0:6];

  assign below[0] = {request[62:0], 1'b0};

  generate
    for (level = 0; level < 6; level = level + 1) begin : prefix
      assign below[level + 1] = below[level] | (below[level] << (1 << level));
    end
  endgenerate

  assign grant       = request & ~below[6];
  assign from_lowest = request | below[6];

endmodule
