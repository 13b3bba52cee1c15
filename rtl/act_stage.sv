// Activation stage between the dot-product units and the result consumers. It
// rounds every FP32 result to BF16, to nearest with ties to even, and returns
// the quiet NaN for any NaN. In F1 it applies ReLU, in EH it clears every
// element whose mask bit is 0, and in F2 and EX it only rounds.
module act_stage #(
  parameter int DOT_UNITS = 4
) (
  input  logic [2:0]              pass,
  input  logic [32*DOT_UNITS-1:0] result,
  input  logic [DOT_UNITS-1:0]    mask,
  output logic [16*DOT_UNITS-1:0] value
);

  localparam logic [2:0] PASS_F1 = 3'd1;
  localparam logic [2:0] PASS_EH = 3'd4;

  for (genvar u = 0; u < DOT_UNITS; u++) begin : g_unit
    logic [31:0] x;
    logic        nan;
    logic        round_up;
    logic [15:0] rounded;
    logic        clear;

    assign x = result[32*u +: 32];
    assign nan = (x[30:23] == 8'hff) & (x[22:0] != 23'd0);

    // A carry out of the largest finite value gives the infinity
    assign round_up = x[15] & ((x[14:0] != 15'd0) | x[16]);
    assign rounded = nan ? 16'h7fc0 : x[31:16] + {15'd0, round_up};

    // ReLU takes negative values and negative infinity to +0
    assign clear = ((pass == PASS_F1) & x[31] & ~nan) | ((pass == PASS_EH) & ~mask[u]);
    assign value[16*u +: 16] = clear ? 16'h0000 : rounded;
  end

endmodule
