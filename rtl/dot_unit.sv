// Dot-product unit. Each cycle it multiplies eight BF16 pairs exactly, aligns
// the products to the largest exponent sum of the group, truncates them 32 bits
// below it and adds them in fixed point, then adds the group into one of four
// FP32 slots with a single rounding. The slots are the four registers of the
// accumulate ring, so a slot returns exactly four cycles after it left, and one
// clock gate stops every datapath register while no group is in flight.
module dot_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         operand_valid,
  input  logic         operand_first,
  input  logic         operand_last,
  input  logic [127:0] broadcast,
  input  logic [127:0] stationary,
  output logic         result_valid,
  output logic [31:0]  result
);

  // Product, group-sum and four accumulate registers
  localparam int LATENCY = 6;

  // Valid bits of the product, group-sum, align, add and normalize registers
  logic [4:0] stage_valid;
  logic [4:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 5'd0;
      stage_last <= 5'd0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], operand_valid};
      stage_last <= {stage_last[3:0], operand_valid & operand_last};
      result_valid <= stage_last[4];
    end
  end

  // Datapath clock
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (operand_valid | (stage_valid != 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Products
  logic [7:0][15:0] lane_product;
  logic [7:0][8:0]  lane_exponent;
  logic [7:0]       lane_sign;
  logic [7:0]       lane_nan;
  logic [7:0]       lane_infinite;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [15:0] a;
    logic [15:0] b;
    logic        a_zero;
    logic        b_zero;
    logic        a_special;
    logic        b_special;
    logic        a_nan;
    logic        b_nan;
    logic        a_infinite;
    logic        b_infinite;
    logic [7:0]  a_significand;
    logic [7:0]  b_significand;

    assign a = broadcast[16*lane +: 16];
    assign b = stationary[16*lane +: 16];
    assign a_zero = a[14:7] == 8'd0;
    assign b_zero = b[14:7] == 8'd0;
    assign a_special = a[14:7] == 8'hff;
    assign b_special = b[14:7] == 8'hff;
    assign a_nan = a_special & (a[6:0] != 7'd0);
    assign b_nan = b_special & (b[6:0] != 7'd0);
    assign a_infinite = a_special & (a[6:0] == 7'd0);
    assign b_infinite = b_special & (b[6:0] == 7'd0);
    assign a_significand = a_zero ? 8'd0 : {1'b1, a[6:0]};
    assign b_significand = b_zero ? 8'd0 : {1'b1, b[6:0]};

    dot_multiplier u_multiplier (
      .a       (a_significand),
      .b       (b_significand),
      .product (lane_product[lane])
    );

    // A zero product must not pull the group exponent up
    assign lane_exponent[lane] = (a_zero | b_zero) ? 9'd0 : {1'b0, a[14:7]} + {1'b0, b[14:7]};
    assign lane_sign[lane] = a[15] ^ b[15];
    assign lane_nan[lane] = a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
    assign lane_infinite[lane] = a_infinite | b_infinite;
  end

  // Largest exponent sum
  logic [3:0][8:0] pair_exponent;
  logic [1:0][8:0] quad_exponent;
  logic [8:0]      group_exponent;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair_exponent[i] = (lane_exponent[2*i] > lane_exponent[2*i+1]) ? lane_exponent[2*i] : lane_exponent[2*i+1];
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad_exponent[i] = (pair_exponent[2*i] > pair_exponent[2*i+1]) ? pair_exponent[2*i] : pair_exponent[2*i+1];
  end

  assign group_exponent = (quad_exponent[0] > quad_exponent[1]) ? quad_exponent[0] : quad_exponent[1];

  // Alignment shifts, saturated at 63 because a shift of 34 already clears a product
  logic [7:0][5:0] lane_shift;

  for (genvar lane = 0; lane < 8; lane++) begin : g_shift
    logic [8:0] distance;

    assign distance = group_exponent - lane_exponent[lane];
    assign lane_shift[lane] = (distance[8:6] != 3'd0) ? 6'd63 : distance[5:0];
  end

  // Group special values
  logic positive_infinity;
  logic negative_infinity;

  assign positive_infinity = (lane_infinite & ~lane_nan & ~lane_sign) != 8'd0;
  assign negative_infinity = (lane_infinite & ~lane_nan & lane_sign) != 8'd0;

  // Product register
  logic [7:0][15:0] product_significand;
  logic [7:0]       product_sign;
  logic [7:0][5:0]  product_shift;
  logic [8:0]       product_exponent;
  logic             product_nan;
  logic             product_infinite;
  logic             product_infinite_sign;
  logic             product_first;

  always_ff @(posedge datapath_clk) begin
    product_significand <= lane_product;
    product_sign <= lane_sign;
    product_shift <= lane_shift;
    product_exponent <= group_exponent;
    product_nan <= (lane_nan != 8'd0) | (positive_infinity & negative_infinity);
    product_infinite <= positive_infinity | negative_infinity;
    product_infinite_sign <= negative_infinity;
    product_first <= operand_first;
  end

  // Align, truncate and sign. A negative product is inverted here and its +1
  // is added through the sign count, the ninth operand of the tree.
  logic [7:0][37:0] signed_product;
  logic [3:0]       sign_count;

  for (genvar lane = 0; lane < 8; lane++) begin : g_align
    logic [33:0] truncated;

    assign truncated = {product_significand[lane], 18'd0} >> product_shift[lane];
    assign signed_product[lane] = {{4{product_sign[lane]}}, truncated ^ {34{product_sign[lane]}}};
  end

  always_comb begin
    sign_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      sign_count = sign_count + {3'd0, product_sign[lane]};
    end
  end

  // Nine operands to two in four levels
  logic [37:0] sum_1a;
  logic [37:0] carry_1a;
  logic [37:0] sum_1b;
  logic [37:0] carry_1b;
  logic [37:0] sum_1c;
  logic [37:0] carry_1c;
  logic [37:0] sum_2a;
  logic [37:0] carry_2a;
  logic [37:0] sum_2b;
  logic [37:0] carry_2b;
  logic [37:0] sum_3;
  logic [37:0] carry_3;
  logic [37:0] sum_4;
  logic [37:0] carry_4;

  dot_csa #(.WIDTH(38)) u_level_1a (.a(signed_product[0]), .b(signed_product[1]), .c(signed_product[2]), .sum(sum_1a), .carry(carry_1a));
  dot_csa #(.WIDTH(38)) u_level_1b (.a(signed_product[3]), .b(signed_product[4]), .c(signed_product[5]), .sum(sum_1b), .carry(carry_1b));
  dot_csa #(.WIDTH(38)) u_level_1c (.a(signed_product[6]), .b(signed_product[7]), .c({34'd0, sign_count}), .sum(sum_1c), .carry(carry_1c));
  dot_csa #(.WIDTH(38)) u_level_2a (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  dot_csa #(.WIDTH(38)) u_level_2b (.a(carry_1b), .b(sum_1c), .c(carry_1c), .sum(sum_2b), .carry(carry_2b));
  dot_csa #(.WIDTH(38)) u_level_3 (.a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3), .carry(carry_3));
  dot_csa #(.WIDTH(38)) u_level_4 (.a(sum_3), .b(carry_3), .c(carry_2b), .sum(sum_4), .carry(carry_4));

  // Group-sum register
  logic [37:0] sum_value;
  logic [8:0]  sum_exponent;
  logic        sum_nan;
  logic        sum_infinite;
  logic        sum_infinite_sign;
  logic        sum_first;

  always_ff @(posedge datapath_clk) begin
    sum_value <= sum_4 + carry_4;
    sum_exponent <= product_exponent;
    sum_nan <= product_nan;
    sum_infinite <= product_infinite;
    sum_infinite_sign <= product_infinite_sign;
    sum_first <= product_first;
  end

  // Accumulate ring
  dot_accumulator u_accumulator (
    .clk                 (datapath_clk),
    .first               (sum_first),
    .group_sum           (sum_value),
    .group_exponent      (sum_exponent),
    .group_nan           (sum_nan),
    .group_infinite      (sum_infinite),
    .group_infinite_sign (sum_infinite_sign),
    .result              (result)
  );

endmodule
