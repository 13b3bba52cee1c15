// Leading-zero counter, a binary tree over a power-of-two width
module dot_lzc #(
  parameter int WIDTH = 64,
  parameter int COUNT_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic [COUNT_WIDTH-1:0] count
);

  // Node n of a level covers 2^(level+1) bits, node 0 the most significant
  for (genvar level = 0; level < COUNT_WIDTH; level++) begin : g_level
    localparam int NODES = WIDTH >> (level + 1);

    logic [NODES-1:0]          found;
    logic [NODES-1:0][level:0] zeros;

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (level == 0) begin : g_leaf
        assign found[n] = value[WIDTH-1-2*n] | value[WIDTH-2-2*n];
        assign zeros[n] = !value[WIDTH-1-2*n];
      end else begin : g_inner
        logic left_found;

        assign left_found = g_level[level-1].found[2*n];
        assign found[n] = left_found | g_level[level-1].found[2*n+1];
        assign zeros[n] = left_found ? {1'b0, g_level[level-1].zeros[2*n]} : {1'b1, g_level[level-1].zeros[2*n+1]};
      end
    end
  end

  // An all-zero value gives an all-ones count
  assign count = g_level[COUNT_WIDTH-1].zeros[0];

endmodule
