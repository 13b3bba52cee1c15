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

  // Eight rows to two in four carry-save levels, modulo 2^16
  logic [15:0] sum_1a;
  logic [15:0] sum_1b;
  logic [15:0] sum_2a;
  logic [15:0] sum_2b;
  logic [15:0] sum_3;
  logic [15:0] sum_4;
  logic [15:0] majority_1a;
  logic [15:0] majority_1b;
  logic [15:0] majority_2a;
  logic [15:0] majority_2b;
  logic [15:0] majority_3;
  logic [15:0] majority_4;
  logic [15:0] carry_1a;
  logic [15:0] carry_1b;
  logic [15:0] carry_2a;
  logic [15:0] carry_2b;
  logic [15:0] carry_3;
  logic [15:0] carry_4;

  assign sum_1a = partial[0] ^ partial[1] ^ partial[2];
  assign majority_1a = (partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2]);
  assign carry_1a = {majority_1a[14:0], 1'b0};
  assign sum_1b = partial[3] ^ partial[4] ^ partial[5];
  assign majority_1b = (partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5]);
  assign carry_1b = {majority_1b[14:0], 1'b0};

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign majority_2a = (sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b);
  assign carry_2a = {majority_2a[14:0], 1'b0};
  assign sum_2b = carry_1b ^ partial[6] ^ partial[7];
  assign majority_2b = (carry_1b & partial[6]) | (carry_1b & partial[7]) | (partial[6] & partial[7]);
  assign carry_2b = {majority_2b[14:0], 1'b0};

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign majority_3 = (sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b);
  assign carry_3 = {majority_3[14:0], 1'b0};

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  assign majority_4 = (sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b);
  assign carry_4 = {majority_4[14:0], 1'b0};

  assign product = sum_4 + carry_4;

endmodule
