// FP32 accumulate ring of the dot-product unit. Its four stages (align, add,
// normalize, round) each hold one slot, so the rounded sum of a slot leaves the
// round register exactly when the next group of that slot enters the align
// stage. The group and the slot are added exactly inside a 62-bit window with a
// sticky bit below it, wide enough for any cancellation, and rounded once.
module dot_accumulator (
  input  logic        clk,
  input  logic        first,
  input  logic [37:0] group_sum,
  input  logic [36:0] group_negated,
  input  logic        group_zero,
  input  logic [9:0]  group_position,
  input  logic        group_nan,
  input  logic        group_infinite,
  input  logic        group_infinite_sign,
  output logic [31:0] result
);

  // Both operands are placed in one 64-bit window F, the larger at the top.
  // F[63] takes the carry of an addition, F[62:1] hold the operands and F[0] is
  // the sticky bit of whatever the alignment shifts below F[1]. The slot
  // significand goes to F[62:39] and the group magnitude to F[62:26]. A position
  // p is an FP32 exponent field (the group's is its largest exponent sum less
  // 123, signed), and with p the larger position F[i] weighs 2^(i + p - 189).

  // Slot operand, +0 for the first group of a result. The first group masks the
  // exponent as well, so that a ring register never written since reset
  // cannot make the shift unknown in a four-state simulation.
  logic [7:0]  slot_exponent;
  logic        slot_zero;
  logic        slot_special;
  logic        slot_nan;
  logic        slot_infinite;
  logic        slot_sign;
  logic [36:0] slot_field;

  assign slot_exponent = first ? 8'd0 : result[30:23];
  assign slot_zero = slot_exponent == 8'd0;
  assign slot_special = slot_exponent == 8'hff;
  assign slot_nan = slot_special & (result[22:0] != 23'd0);
  assign slot_infinite = slot_special & (result[22:0] == 23'd0);
  assign slot_sign = !first & result[31];
  assign slot_field = slot_zero ? 37'd0 : {1'b1, result[22:0], 13'd0};

  // Group operand
  logic        group_negative;
  logic [36:0] group_magnitude;

  assign group_negative = group_sum[37];
  assign group_magnitude = group_negative ? group_negated : group_sum[36:0];

  // Position compare. A zero operand is always the smaller one, whatever its
  // position, because a large nominal position would push every bit of the
  // other operand into the sticky bit.
  logic [9:0] slot_ahead;
  logic [9:0] group_ahead;
  logic       slot_larger;
  logic [9:0] distance;
  logic [5:0] shift;

  assign slot_ahead = {2'b00, slot_exponent} - group_position;
  assign group_ahead = group_position - {2'b00, slot_exponent};
  assign slot_larger = group_zero | (!slot_zero & !slot_ahead[9]);
  assign distance = slot_larger ? slot_ahead : group_ahead;
  assign shift = (distance[9:6] != 4'd0) ? 6'd63 : distance[5:0];

  // Swap and align
  logic [36:0]  large_field;
  logic [36:0]  small_field;
  logic [62:0]  small_window;
  logic [62:0]  small_shifted;
  logic [62:26] small_lost;
  logic         large_sign;
  logic         small_sign;

  assign large_field = slot_larger ? slot_field : group_magnitude;
  assign small_field = slot_larger ? group_magnitude : slot_field;
  assign small_window = {small_field, 26'd0};
  assign small_shifted = small_window >> shift;
  assign large_sign = slot_larger ? slot_sign : group_negative;
  assign small_sign = slot_larger ? group_negative : slot_sign;

  // Bit i of the small operand falls to F[0] or below when i <= shift
  for (genvar i = 26; i < 63; i++) begin : g_lost
    assign small_lost[i] = small_window[i] & (shift >= 6'(i));
  end

  // Special values
  logic special_nan;
  logic special_infinite;
  logic special_sign;

  assign special_nan = group_nan | slot_nan | (group_infinite & slot_infinite & (group_infinite_sign != slot_sign));
  assign special_infinite = group_infinite | slot_infinite;
  assign special_sign = group_infinite ? group_infinite_sign : slot_sign;

  // Align register
  logic [36:0] align_large;
  logic [62:0] align_small;
  logic        align_sign;
  logic        align_subtract;
  logic [9:0]  align_position;
  logic        align_nan;
  logic        align_infinite;
  logic        align_special_sign;

  always_ff @(posedge clk) begin
    align_large <= large_field;
    align_small <= {small_shifted[62:1], small_lost != 37'd0};
    align_sign <= large_sign;
    align_subtract <= large_sign ^ small_sign;
    align_position <= slot_larger ? {2'b00, slot_exponent} : group_position;
    align_nan <= special_nan;
    align_infinite <= special_infinite;
    align_special_sign <= special_sign;
  end

  // Add or subtract magnitudes. The small operand can exceed the large one only
  // when no bit was lost, so the reversed difference is exact.
  logic [63:0] large_addend;
  logic [63:0] small_addend;
  logic [63:0] total;
  logic [63:0] difference;
  logic [63:0] reversed;
  logic        borrow;

  assign large_addend = {1'b0, align_large, 26'd0};
  assign small_addend = {1'b0, align_small};
  assign total = large_addend + small_addend;
  assign difference = large_addend - small_addend;
  assign reversed = small_addend - large_addend;
  assign borrow = difference[63];

  // Add register
  logic [63:0] add_magnitude;
  logic        add_sign;
  logic [9:0]  add_exponent;
  logic        add_nan;
  logic        add_infinite;
  logic        add_special_sign;

  always_ff @(posedge clk) begin
    add_magnitude <= !align_subtract ? total : (borrow ? reversed : difference);
    add_sign <= align_sign ^ (align_subtract & borrow);
    add_exponent <= align_position + 10'd1;
    add_nan <= align_nan;
    add_infinite <= align_infinite;
    add_special_sign <= align_special_sign;
  end

  // Normalize
  logic [5:0]  leading_zeros;
  logic [63:0] normalized;

  dot_lzc #(.WIDTH(64)) u_lzc (
    .value (add_magnitude),
    .count (leading_zeros)
  );

  assign normalized = add_magnitude << leading_zeros;

  // Normalize register, a zero sum leaves the hidden bit clear
  logic [23:0] normal_significand;
  logic        normal_round;
  logic        normal_sticky;
  logic [9:0]  normal_exponent;
  logic        normal_sign;
  logic        normal_nan;
  logic        normal_infinite;
  logic        normal_special_sign;

  always_ff @(posedge clk) begin
    normal_significand <= normalized[63:40];
    normal_round <= normalized[39];
    normal_sticky <= normalized[38:0] != 39'd0;
    normal_exponent <= add_exponent - {4'd0, leading_zeros};
    normal_sign <= add_sign;
    normal_nan <= add_nan;
    normal_infinite <= add_infinite;
    normal_special_sign <= add_special_sign;
  end

  // Round to nearest even, then flush and overflow on the rounded value. A zero
  // sum and a flushed one both give +0.
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  rounded_exponent;
  logic        flush;
  logic        overflow;
  logic [31:0] finite_result;
  logic [31:0] next_result;

  assign round_up = normal_round & (normal_sticky | normal_significand[0]);
  assign rounded = {1'b0, normal_significand} + {24'd0, round_up};
  assign rounded_exponent = normal_exponent + {9'd0, rounded[24]};
  assign flush = rounded_exponent[9] | (rounded_exponent == 10'd0) | !normal_significand[23];
  assign overflow = rounded_exponent >= 10'd255;
  assign finite_result = {normal_sign, rounded_exponent[7:0], rounded[22:0]};

  always_comb begin
    if (normal_nan) begin
      next_result = 32'h7fc0_0000;
    end else if (normal_infinite) begin
      next_result = {normal_special_sign, 8'hff, 23'd0};
    end else if (flush) begin
      next_result = 32'd0;
    end else if (overflow) begin
      next_result = {normal_sign, 8'hff, 23'd0};
    end else begin
      next_result = finite_result;
    end
  end

  // Round register, the slot that returns to the align stage
  always_ff @(posedge clk) begin
    result <= next_result;
  end

endmodule
