// Carry-save adder, three operands to a sum and a carry vector
module dot_csa #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic [WIDTH-1:0] c,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] majority;

  assign sum = a ^ b ^ c;
  assign majority = (a & b) | (a & c) | (b & c);

  // The carry out of the top bit is dropped, so the pair adds modulo 2^WIDTH
  assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
