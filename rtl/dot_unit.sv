// The dot-product unit multiplies eight BF16 pairs exactly each cycle, aligns
// the products to the group's largest exponent sum, truncates them 32 bits below
// it and adds them in fixed point. The group then goes into one of four FP32
// slots with a single rounding, and the slots are the four registers of the
// accumulate ring, so a slot returns exactly four cycles after it left. The
// group takes three stages (product, alignment, sum) rather than two, because no
// product can be shifted before the largest exponent is known, and with RVT
// cells at the slow corner that serial path overran two cycles by about 550 ps.
// One clock gate stops every datapath register while no group is in flight.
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

  // Product, term and sum registers, then the four accumulate registers
  localparam int LATENCY = 7;

  // Valid bits of the product, term, sum, align, add and normalize registers
  logic [5:0] stage_valid;
  logic [5:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 6'd0;
      stage_last <= 6'd0;
      result_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], operand_valid};
      stage_last <= {stage_last[4:0], operand_valid & operand_last};
      result_valid <= stage_last[5];
    end
  end

  // Datapath clock
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (operand_valid | (stage_valid != 6'd0)),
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

  // Largest exponent sum. Every pair is compared once and the loser cleared,
  // the lower lane winning a tie, so exactly one lane is left to select.
  logic [7:0] lane_largest;
  logic [8:0] group_exponent;

  always_comb begin
    lane_largest = 8'hff;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j > i) begin
          if (lane_exponent[i] >= lane_exponent[j]) begin
            lane_largest[j] = 1'b0;
          end else begin
            lane_largest[i] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    group_exponent = 9'd0;
    for (int lane = 0; lane < 8; lane++) begin
      group_exponent = group_exponent | (lane_largest[lane] ? lane_exponent[lane] : 9'd0);
    end
  end

  // Group special values
  logic positive_infinity;
  logic negative_infinity;

  assign positive_infinity = (lane_infinite & ~lane_nan & ~lane_sign) != 8'd0;
  assign negative_infinity = (lane_infinite & ~lane_nan & lane_sign) != 8'd0;

  // Product register
  logic [7:0][15:0] product_significand;
  logic [7:0]       product_sign;
  logic [7:0][8:0]  product_exponent;
  logic [8:0]       product_largest;
  logic             product_nan;
  logic             product_infinite;
  logic             product_infinite_sign;
  logic             product_first;

  always_ff @(posedge datapath_clk) begin
    product_significand <= lane_product;
    product_sign <= lane_sign;
    product_exponent <= lane_exponent;
    product_largest <= group_exponent;
    product_nan <= (lane_nan != 8'd0) | (positive_infinity & negative_infinity);
    product_infinite <= positive_infinity | negative_infinity;
    product_infinite_sign <= negative_infinity;
    product_first <= operand_first;
  end

  // Align and truncate, the shift saturated at 63 because 34 already clears a
  // product. A negative product is inverted here and its +1 is added later.
  logic [7:0][33:0] lane_term;

  for (genvar lane = 0; lane < 8; lane++) begin : g_align
    logic [8:0]  distance;
    logic [5:0]  shift;
    logic [33:0] truncated;

    assign distance = product_largest - product_exponent[lane];
    assign shift = (distance[8:6] != 3'd0) ? 6'd63 : distance[5:0];
    assign truncated = {product_significand[lane], 18'd0} >> shift;
    assign lane_term[lane] = truncated ^ {34{product_sign[lane]}};
  end

  // The +1 of every negative term, and a -1 that makes the tree give S - 1, so
  // that the sum stage can form |S| from a compound adder
  logic [3:0] sign_count;
  logic [4:0] bias;

  always_comb begin
    sign_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      sign_count = sign_count + {3'd0, product_sign[lane]};
    end
  end

  assign bias = {1'b0, sign_count} - 5'd1;

  // Term register
  logic [7:0][33:0] term_value;
  logic [7:0]       term_sign;
  logic [4:0]       term_bias;
  logic [8:0]       term_largest;
  logic             term_nan;
  logic             term_infinite;
  logic             term_infinite_sign;
  logic             term_first;

  always_ff @(posedge datapath_clk) begin
    term_value <= lane_term;
    term_sign <= product_sign;
    term_bias <= bias;
    term_largest <= product_largest;
    term_nan <= product_nan;
    term_infinite <= product_infinite;
    term_infinite_sign <= product_infinite_sign;
    term_first <= product_first;
  end

  // Sign extension
  logic [7:0][37:0] signed_term;

  for (genvar lane = 0; lane < 8; lane++) begin : g_extend
    assign signed_term[lane] = {{4{term_sign[lane]}}, term_value[lane]};
  end

  // Nine operands to two in four carry-save levels, modulo 2^38. The levels are
  // written out here rather than in a submodule, so that synthesis sees the
  // whole tree in one module when it keeps the hierarchy.
  logic [37:0] bias_term;
  logic [37:0] sum_1a;
  logic [37:0] sum_1b;
  logic [37:0] sum_1c;
  logic [37:0] sum_2a;
  logic [37:0] sum_2b;
  logic [37:0] sum_3;
  logic [37:0] sum_4;
  logic [37:0] majority_1a;
  logic [37:0] majority_1b;
  logic [37:0] majority_1c;
  logic [37:0] majority_2a;
  logic [37:0] majority_2b;
  logic [37:0] majority_3;
  logic [37:0] majority_4;
  logic [37:0] carry_1a;
  logic [37:0] carry_1b;
  logic [37:0] carry_1c;
  logic [37:0] carry_2a;
  logic [37:0] carry_2b;
  logic [37:0] carry_3;
  logic [37:0] carry_4;

  assign bias_term = {{33{term_bias[4]}}, term_bias};

  assign sum_1a = signed_term[0] ^ signed_term[1] ^ signed_term[2];
  assign majority_1a = (signed_term[0] & signed_term[1]) | (signed_term[0] & signed_term[2]) | (signed_term[1] & signed_term[2]);
  assign carry_1a = {majority_1a[36:0], 1'b0};
  assign sum_1b = signed_term[3] ^ signed_term[4] ^ signed_term[5];
  assign majority_1b = (signed_term[3] & signed_term[4]) | (signed_term[3] & signed_term[5]) | (signed_term[4] & signed_term[5]);
  assign carry_1b = {majority_1b[36:0], 1'b0};
  assign sum_1c = signed_term[6] ^ signed_term[7] ^ bias_term;
  assign majority_1c = (signed_term[6] & signed_term[7]) | (signed_term[6] & bias_term) | (signed_term[7] & bias_term);
  assign carry_1c = {majority_1c[36:0], 1'b0};

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign majority_2a = (sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b);
  assign carry_2a = {majority_2a[36:0], 1'b0};
  assign sum_2b = carry_1b ^ sum_1c ^ carry_1c;
  assign majority_2b = (carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c);
  assign carry_2b = {majority_2b[36:0], 1'b0};

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign majority_3 = (sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b);
  assign carry_3 = {majority_3[36:0], 1'b0};

  assign sum_4 = sum_3 ^ carry_3 ^ carry_2b;
  assign majority_4 = (sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b);
  assign carry_4 = {majority_4[36:0], 1'b0};

  // S and -S. The pair adds to S - 1, so S comes with a carry in and -S is the
  // complement of S - 1. S is zero exactly when the pair is bitwise
  // complementary. The ring picks the magnitude, off this stage's critical path.
  logic [37:0] total_less;
  logic [38:0] total_carry_in;
  logic [37:0] total;
  logic        total_zero;

  assign total_less = sum_4 + carry_4;
  assign total_carry_in = {sum_4, 1'b1} + {carry_4, 1'b1};
  assign total = total_carry_in[38:1];
  assign total_zero = (sum_4 ^ carry_4) == {38{1'b1}};

  // Sum register
  logic [37:0] sum_value;
  logic [36:0] sum_negated;
  logic        sum_zero;
  logic [9:0]  sum_position;
  logic        sum_nan;
  logic        sum_infinite;
  logic        sum_infinite_sign;
  logic        sum_first;

  always_ff @(posedge datapath_clk) begin
    sum_value <= total;
    sum_negated <= ~total_less[36:0];
    sum_zero <= total_zero;
    sum_position <= {1'b0, term_largest} - 10'd123;
    sum_nan <= term_nan;
    sum_infinite <= term_infinite;
    sum_infinite_sign <= term_infinite_sign;
    sum_first <= term_first;
  end

  // Accumulate ring
  dot_accumulator u_accumulator (
    .clk                 (datapath_clk),
    .first               (sum_first),
    .group_sum           (sum_value),
    .group_negated       (sum_negated),
    .group_zero          (sum_zero),
    .group_position      (sum_position),
    .group_nan           (sum_nan),
    .group_infinite      (sum_infinite),
    .group_infinite_sign (sum_infinite_sign),
    .result              (result)
  );

endmodule
