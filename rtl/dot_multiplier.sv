// Unsigned 8 x 8 significand multiplier, partial products in a carry-save tree
module dot_multiplier (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  output logic [15:0] product
);

  logic [7:0][15:0] partial;

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = b[i] ? ({8'd0, a} << i) : 16'd0;
  end

  // Eight rows to two in four levels
  logic [15:0] sum_1a;
  logic [15:0] carry_1a;
  logic [15:0] sum_1b;
  logic [15:0] carry_1b;
  logic [15:0] sum_2a;
  logic [15:0] carry_2a;
  logic [15:0] sum_2b;
  logic [15:0] carry_2b;
  logic [15:0] sum_3;
  logic [15:0] carry_3;
  logic [15:0] sum_4;
  logic [15:0] carry_4;

  dot_csa #(.WIDTH(16)) u_level_1a (.a(partial[0]), .b(partial[1]), .c(partial[2]), .sum(sum_1a), .carry(carry_1a));
  dot_csa #(.WIDTH(16)) u_level_1b (.a(partial[3]), .b(partial[4]), .c(partial[5]), .sum(sum_1b), .carry(carry_1b));
  dot_csa #(.WIDTH(16)) u_level_2a (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  dot_csa #(.WIDTH(16)) u_level_2b (.a(carry_1b), .b(partial[6]), .c(partial[7]), .sum(sum_2b), .carry(carry_2b));
  dot_csa #(.WIDTH(16)) u_level_3 (.a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3), .carry(carry_3));
  dot_csa #(.WIDTH(16)) u_level_4 (.a(sum_3), .b(carry_3), .c(carry_2b), .sum(sum_4), .carry(carry_4));

  assign product = sum_4 + carry_4;

endmodule
