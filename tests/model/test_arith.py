"""Hand-worked cases of the tile arithmetic."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from arith import (  # noqa: E402
    accumulate,
    bf16_from_exact,
    bf16_from_float,
    dot,
    fp32_from_exact,
    fp32_value,
    fp32_to_bf16,
    group_sum,
    relu_bf16,
    sgd_step,
)

# BF16 operands used below
ONE = 0x3F80           # e 127
MINUS_ONE = 0xBF80
TWO = 0x4000           # e 128
THREE = 0x4040         # e 128, f 64: 1.5 * 2
ONE_HALF = 0x3FC0      # 1.5
P2_M11 = 0x3A00        # 2^-11, e 116
P2_M12 = 0x3980        # 2^-12, e 115
M2_M12 = 0xB980        # -2^-12
P2_M23 = 0x3400        # 2^-23, e 104
P2_M24 = 0x3380        # 2^-24, e 103
P2_M30 = 0x3080        # 2^-30, e 97
P2_M63 = 0x2000        # 2^-63, e 64
P2_M70 = 0x1C80        # 2^-70, e 57
P2_M75 = 0x1A00        # 2^-75, e 52
P2_M76 = 0x1980        # 2^-76, e 51
P2_127 = 0x7F00        # e 254
BF16_MAX = 0x7F7F      # (2 - 2^-7) * 2^127
PLUS_INF = 0x7F80
MINUS_INF = 0xFF80
ZERO = 0x0000
MINUS_ZERO = 0x8000
SUBNORMAL = 0x0001
SUBNORMAL_NEGATIVE = 0x8040

# Partly truncated operand pair: significands 130 (f 2) and 253 (f 125), so
# P = 32890 = 2^15 + 122. With e 115 and 114 the product is 2^-24 * 32890/32768.
TRUNC_A = 0x3982
TRUNC_B = 0x397D

FP32_ONE = 0x3F800000
FP32_NAN = 0x7FC00000
FP32_PLUS_INF = 0x7F800000
FP32_MINUS_INF = 0xFF800000


def pad(values, fill=ZERO):
    return list(values) + [fill] * (8 - len(values))


def vector(*groups):
    """Concatenate groups, each padded to eight elements with +0."""
    result = []
    for group in groups:
        result += pad(group)
    return result


class Products(unittest.TestCase):
    def test_exact_product(self):
        # 1.5 * 1.5: P = 192 * 192 = 36864, E = 254, value 36864 * 2^-14 = 2.25
        # 2.25 = 1.125 * 2^1: exponent 128, fraction 0.125 * 2^23 = 0x100000
        self.assertEqual(dot(pad([ONE_HALF]), pad([ONE_HALF])), 0x40100000)

    def test_signs(self):
        # -1 * 3 = -3 = -1.5 * 2^1: 0xC0400000
        self.assertEqual(dot(pad([MINUS_ONE]), pad([THREE])), 0xC0400000)


class AccumulateRounding(unittest.TestCase):
    def test_tie_to_even_down(self):
        # group 0: 1 * 1 = 1.0, acc = 0x3F800000
        # group 1: 2^-12 * 2^-12 = 2^-24
        # 1 + 2^-24 is halfway between 1 (fraction 0, even) and 1 + 2^-23: stays 1.0
        a = vector([ONE], [P2_M12])
        b = vector([ONE], [P2_M12])
        self.assertEqual(dot(a, b), FP32_ONE)

    def test_tie_to_even_up(self):
        # group 0: 1*1 + 2^-12 * 2^-11; E 254 and 231, distance 23,
        # T = 2^32 + (2^32 >> 23) = 2^32 + 2^9, G = 1 + 2^-23 = 0x3F800001 (odd)
        # group 1: 2^-24, so 1 + 3 * 2^-24 is halfway to 1 + 2^-22: rounds up to 0x3F800002
        a = vector([ONE, P2_M12], [P2_M12])
        b = vector([ONE, P2_M11], [P2_M12])
        self.assertEqual(dot(a, b), 0x3F800002)

    def test_tie_inside_one_group(self):
        # one group 1*1 + 2^-12 * 2^-12: S = 2^32 + 2^8 at Emax 254, G = 1 + 2^-24,
        # a tie rounded to the even 1.0
        self.assertEqual(dot(pad([ONE, P2_M12]), pad([ONE, P2_M12])), FP32_ONE)

    def test_below_and_above_half(self):
        # 1 + 2^-24 - 2^-48 rounds down, 1 + 2^-24 + 2^-48 rounds up.
        # 2^-24 * 2^-24 = 2^-48 lies 48 below the 1*1 product and would be dropped
        # in its group, so it gets a group of its own.
        a = vector([ONE, P2_M12], [P2_M24])
        b = vector([ONE, P2_M12], [P2_M24])
        # group 0 gives exactly 1.0 (tie to even), group 1 adds 2^-48: exact 1 + 2^-48
        # rounds down to 1.0
        self.assertEqual(dot(a, b), FP32_ONE)
        self.assertEqual(fp32_from_exact((1 << 48) + (1 << 24) + 1, -48), FP32_ONE + 1)
        self.assertEqual(fp32_from_exact((1 << 48) + (1 << 24) - 1, -48), FP32_ONE)


class Alignment(unittest.TestCase):
    def test_product_dropped_past_window(self):
        # group 0: acc = 1.0
        # group 1: 2^-24 (E 230) and 2^-30 * 2^-30 = 2^-60 (E 194), distance 36 >= 34:
        # the small product is dropped, G = 2^-24 and the tie goes to even: 1.0.
        # Exact arithmetic would give 1 + 2^-24 + 2^-60 and round up to 0x3F800001.
        a = vector([ONE], [P2_M12, P2_M30])
        b = vector([ONE], [P2_M12, P2_M30])
        self.assertEqual(dot(a, b), FP32_ONE)

    def test_distance_33_keeps_one_unit(self):
        # group 1: 2^-24 (P 2^14, E 230) and 0x31FF * 0x317F: P = 255 * 255 = 65025,
        # E = 99 + 98 = 197, distance 33: T = 65025 * 2^18 >> 33 = 65025 >> 15 = 1.
        # G = (2^32 + 1) * 2^-56 is just above the tie: 1.0 + G rounds up.
        a = vector([ONE], [P2_M12, 0x31FF])
        b = vector([ONE], [P2_M12, 0x317F])
        self.assertEqual(dot(a, b), 0x3F800001)

    def test_distance_34_drops_everything(self):
        # the same with E = 196 (0x30FF = e 97): T = 65025 >> 16 = 0, so a plain tie: 1.0
        a = vector([ONE], [P2_M12, 0x31FF])
        b = vector([ONE], [P2_M12, 0x30FF])
        self.assertEqual(dot(a, b), FP32_ONE)

    def test_partly_truncated(self):
        # 1*1 (E 254, T = 2^32) and TRUNC_A * TRUNC_B (P 32890, E 229, distance 25):
        # T = floor(32890 * 2^18 / 2^25) = floor(256.95) = 256 = 2^8.
        # S = 2^32 + 2^8, G = 1 + 2^-24: a tie, to even 1.0. Exact arithmetic gives
        # 1 + 2^-24 * 1.0037 and 0x3F800001.
        self.assertEqual(dot(pad([ONE, TRUNC_A]), pad([ONE, TRUNC_B])), FP32_ONE)

    def test_negative_truncated_toward_zero(self):
        # group 0: 1*1 + 2^-12 * 2^-11 = 1 + 2^-23 (0x3F800001, odd)
        # group 1, Emax 231 (2^-12 * 2^-11 = 2^-23, T = 2^32):
        #   -2^-12 * 2^-12 = -2^-24,  E 230, T = -2^31
        #   2^-23 * 2^-24 = 2^-47,    E 207, T = 2^32 >> 24 = 2^8
        #   -TRUNC_A' * TRUNC_B' with e 103, 103: P 32890, E 206, distance 25,
        #   |T| = floor(256.95) = 256, signed -256
        # S = 2^32 - 2^31 + 2^8 - 2^8 = 2^31, G = 2^31 * 2^(231 - 286) = 2^-24
        # acc + G = 1 + 3 * 2^-24, a tie from the odd 0x3F800001: up to 0x3F800002.
        # Flooring the signed value (-257) or exact arithmetic would stay below the
        # tie and give 0x3F800001.
        a = vector([ONE, P2_M12], [P2_M12, M2_M12, P2_M23, 0xB382])
        b = vector([ONE, P2_M11], [P2_M11, P2_M12, P2_M24, 0x33FD])
        self.assertEqual(dot(a, b), 0x3F800002)

    def test_group_order_does_not_matter(self):
        a = [ONE, P2_M12, M2_M12, P2_M23, 0xB382, THREE, ZERO, ONE_HALF]
        b = [P2_M11, P2_M11, P2_M12, P2_M24, 0x33FD, ONE, TWO, MINUS_ONE]
        reference = group_sum(a, b)
        self.assertEqual(group_sum(a[::-1], b[::-1]), reference)
        self.assertEqual(group_sum(a[3:] + a[:3], b[3:] + b[:3]), reference)


class ZerosAndFlush(unittest.TestCase):
    def test_subnormal_operand_is_zero(self):
        # 0x0001 has e 0: zero whatever its fraction, so the sum is 1.0 exactly
        self.assertEqual(dot(pad([SUBNORMAL, ONE]), pad([BF16_MAX, ONE])), FP32_ONE)
        self.assertEqual(dot(pad([SUBNORMAL_NEGATIVE]), pad([BF16_MAX])), 0)

    def test_minus_zero_operand_gives_plus_zero(self):
        self.assertEqual(dot(pad([MINUS_ZERO]), pad([ONE])), 0)
        self.assertEqual(dot(pad([MINUS_ZERO]), pad([MINUS_ONE])), 0)

    def test_cancellation_gives_plus_zero(self):
        # 1*1 - 1*1 = 0 in the group: +0, never -0
        self.assertEqual(dot(pad([ONE, MINUS_ONE]), pad([ONE, ONE])), 0)
        # acc = -3, then +3 from the next group: exact zero, +0
        self.assertEqual(dot(vector([MINUS_ONE], [ONE]), vector([THREE], [THREE])), 0)

    def test_all_zero_groups(self):
        self.assertEqual(dot([ZERO] * 64, [ONE] * 64), 0)
        self.assertEqual(dot(vector([ONE], [], [ONE]), vector([TWO], [], [TWO])), 0x40800000)

    def test_result_flushes(self):
        # 2^-70 * 2^-70 = 2^-140, below 2^-126: +0
        self.assertEqual(dot(pad([P2_M70]), pad([P2_M70])), 0)
        # -2^-140 also gives +0
        self.assertEqual(dot(pad([P2_M70 | 0x8000]), pad([P2_M70])), 0)

    def test_smallest_normal_result(self):
        # 2^-63 * 2^-63 = 2^-126 = 0x00800000 stays
        self.assertEqual(dot(pad([P2_M63]), pad([P2_M63])), 0x00800000)

    def test_flush_after_rounding(self):
        # 2^-63 * 2^-63 - 2^-75 * 2^-75: E 128 and 104, distance 24, T = 2^32 - 2^8,
        # G = 2^-126 - 2^-150, which has 24 significant bits: exact and below
        # 2^-126, so +0.
        a = pad([P2_M63, P2_M75 | 0x8000])
        b = pad([P2_M63, P2_M75])
        self.assertEqual(dot(a, b), 0)
        # 2^-126 - 2^-151 (2^-75 * 2^-76, distance 25, T = 2^7) needs 25 bits:
        # (2^25 - 1) rounds as a tie from the odd 2^24 - 1 up to 2^24, so 2^-126.
        b = pad([P2_M63, P2_M76])
        self.assertEqual(dot(a, b), 0x00800000)


class Overflow(unittest.TestCase):
    def test_product_overflows(self):
        # 2^127 * 2 = 2^128: infinity of its sign
        self.assertEqual(dot(pad([P2_127]), pad([TWO])), FP32_PLUS_INF)
        self.assertEqual(dot(pad([P2_127]), pad([0xC000])), FP32_MINUS_INF)

    def test_sum_overflows(self):
        # BF16_MAX = 255 * 2^120; two of them in a group give 255 * 2^121 >= 2^128
        self.assertEqual(dot(pad([BF16_MAX, BF16_MAX]), pad([ONE, ONE])), FP32_PLUS_INF)
        # one per group: acc = 0x7F7F0000, then the second addition overflows
        self.assertEqual(dot(vector([BF16_MAX], [BF16_MAX]), vector([ONE], [ONE])), FP32_PLUS_INF)

    def test_rounding_into_overflow(self):
        # (2^25 - 1) * 2^103 = (2 - 2^-24) * 2^127: a tie from the odd 2^24 - 1,
        # rounded up to 2^128: infinity
        self.assertEqual(fp32_from_exact((1 << 25) - 1, 103), FP32_PLUS_INF)
        # (2^25 - 3) * 2^103: tie from the even 2^24 - 2, down to 0x7F7FFFFE
        self.assertEqual(fp32_from_exact((1 << 25) - 3, 103), 0x7F7FFFFE)


class InfinityAndNan(unittest.TestCase):
    def test_inf_times_zero(self):
        self.assertEqual(dot(pad([PLUS_INF]), pad([ZERO])), FP32_NAN)
        # a subnormal operand is zero, so this is NaN too
        self.assertEqual(dot(pad([SUBNORMAL]), pad([MINUS_INF])), FP32_NAN)
        # the padded lanes are 0 * 0 and do not count

    def test_inf_times_inf(self):
        self.assertEqual(dot(pad([MINUS_INF]), pad([MINUS_INF])), FP32_PLUS_INF)
        self.assertEqual(dot(pad([PLUS_INF]), pad([MINUS_INF])), FP32_MINUS_INF)

    def test_both_infinities_in_one_group(self):
        self.assertEqual(dot(pad([PLUS_INF, PLUS_INF]), pad([ONE, MINUS_ONE])), FP32_NAN)

    def test_inf_plus_finite(self):
        # infinity and a finite product in one group: the infinity
        self.assertEqual(dot(pad([PLUS_INF, BF16_MAX]), pad([ONE, MINUS_ONE])), FP32_PLUS_INF)
        # infinite acc, finite later groups
        self.assertEqual(dot(vector([MINUS_INF], [THREE]), vector([ONE], [THREE])), FP32_MINUS_INF)
        # finite acc, infinite later group
        self.assertEqual(dot(vector([THREE], [PLUS_INF]), vector([THREE], [MINUS_ONE])), FP32_MINUS_INF)

    def test_opposite_infinities_across_groups(self):
        self.assertEqual(dot(vector([PLUS_INF], [PLUS_INF]), vector([ONE], [MINUS_ONE])), FP32_NAN)

    def test_nan_propagates(self):
        # a NaN operand with any payload or sign gives the canonical NaN, and stays
        # through later finite and infinite groups
        a = vector([0xFFC1, ONE], [ONE], [PLUS_INF])
        b = vector([ONE, ONE], [ONE], [ONE])
        self.assertEqual(dot(a, b), FP32_NAN)
        self.assertEqual(dot(vector([ONE], [0x7F81]), vector([ONE], [ZERO])), FP32_NAN)

    def test_nan_wins_over_infinity(self):
        self.assertEqual(dot(pad([PLUS_INF, 0x7FC0]), pad([ONE, ONE])), FP32_NAN)

    def test_accumulate_rules(self):
        self.assertEqual(accumulate(FP32_PLUS_INF, (2, 1, 0)), FP32_NAN)
        self.assertEqual(accumulate(FP32_PLUS_INF, (2, 0, 0)), FP32_PLUS_INF)
        self.assertEqual(accumulate(FP32_NAN, (0, 0, 0)), FP32_NAN)
        self.assertEqual(accumulate(0xC0400000, (3, 0, 0)), FP32_NAN)


class Bf16Conversion(unittest.TestCase):
    def test_ties(self):
        # 0x3F808000 = 1 + 2^-8, halfway between 0x3F80 (even) and 0x3F81: down
        self.assertEqual(fp32_to_bf16(0x3F808000), 0x3F80)
        # 0x3F818000 is halfway between 0x3F81 (odd) and 0x3F82: up
        self.assertEqual(fp32_to_bf16(0x3F818000), 0x3F82)
        self.assertEqual(fp32_to_bf16(0xBF818000), 0xBF82)
        self.assertEqual(fp32_to_bf16(0x3F808001), 0x3F81)
        self.assertEqual(fp32_to_bf16(0x3F817FFF), 0x3F81)

    def test_tie_from_the_datapath(self):
        # 1*1 + 2^-4 * 2^-4 = 1 + 2^-8 = 0x3F808000, then to even: 0x3F80
        p2_m4 = 0x3D80
        self.assertEqual(fp32_to_bf16(dot(pad([ONE, p2_m4]), pad([ONE, p2_m4]))), 0x3F80)
        # 1 + 2^-7 + 2^-8 = 0x3F818000, then up: 0x3F82
        p2_m7 = 0x3C00
        a = pad([ONE, p2_m4, ONE])
        b = pad([ONE, p2_m4, p2_m7])
        self.assertEqual(dot(a, b), 0x3F818000)
        self.assertEqual(fp32_to_bf16(dot(a, b)), 0x3F82)

    def test_carry_to_infinity(self):
        # 0x7F7F8000 is the largest BF16 plus half its step, odd: up, into 0x7F80
        self.assertEqual(fp32_to_bf16(0x7F7F8000), 0x7F80)
        self.assertEqual(fp32_to_bf16(0xFF7F8000), 0xFF80)
        self.assertEqual(fp32_to_bf16(0x7F7F7FFF), 0x7F7F)
        # BF16_MAX * 1 + 2^119 * 1: 255 * 2^120 + 2^119 = 0x7F7F8000
        p2_119 = 0x7B00
        self.assertEqual(dot(pad([BF16_MAX, p2_119]), pad([ONE, ONE])), 0x7F7F8000)

    def test_bit_rounding_matches_exact_rounding(self):
        # the upper-half rounding of the tile against an 8-bit rounding of the value
        import random
        generator = random.Random(3)
        for _ in range(20000):
            bits = generator.getrandbits(1) << 31 | generator.randint(1, 254) << 23 | generator.getrandbits(23)
            if generator.random() < 0.3:
                bits = bits & ~0xFFFF | 0x8000
            self.assertEqual(fp32_to_bf16(bits), bf16_from_exact(*fp32_value(bits)), hex(bits))

    def test_nan_and_infinity(self):
        self.assertEqual(fp32_to_bf16(0x7FC00000), 0x7FC0)
        self.assertEqual(fp32_to_bf16(0xFFC12345), 0x7FC0)
        self.assertEqual(fp32_to_bf16(0xFF800000), 0xFF80)

    def test_relu(self):
        self.assertEqual(relu_bf16(0xFF800000), 0)
        self.assertEqual(relu_bf16(0xBF800000), 0)
        self.assertEqual(relu_bf16(0), 0)
        self.assertEqual(relu_bf16(0x7F800000), 0x7F80)
        self.assertEqual(relu_bf16(0xFFC00000), 0x7FC0)
        self.assertEqual(relu_bf16(0x3F818000), 0x3F82)


class WeightUpdate(unittest.TestCase):
    def test_step(self):
        # 1.0 - 2^-6 * 2.0 = 0.96875 = 0x3F78 exactly
        self.assertEqual(sgd_step(ONE, 0x40000000), 0x3F78)
        # 1.0 - 2^-6 * 2^-3 = 1 - 2^-9: a tie between 0x3F7F (odd) and 0x3F80: 1.0
        self.assertEqual(sgd_step(ONE, 0x3E000000), 0x3F80)
        self.assertEqual(sgd_step(ONE, 0x7FC00000), 0x7FC0)
        self.assertEqual(sgd_step(ONE, 0x7F800000), 0xFF80)

    def test_float_helper(self):
        self.assertEqual(bf16_from_float(1.0), ONE)
        self.assertEqual(bf16_from_float(1.0 + 2 ** -8), ONE)
        self.assertEqual(bf16_from_float(1.0 + 3 * 2 ** -8), 0x3F82)
        self.assertEqual(bf16_from_float(-0.0), 0)


if __name__ == "__main__":
    unittest.main()
