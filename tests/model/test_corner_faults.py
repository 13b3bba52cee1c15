"""What the corner set would reveal of a fault in one lane or one window position of a dot-product unit."""

import random
import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import corner_set as cs  # noqa: E402
from arith import FINITE, ZERO, accumulate, group_sum  # noqa: E402
from gen_cases import SETS  # noqa: E402
from mlp import batch, transpose  # noqa: E402

DOT_UNITS = 2


def leading_one(acc, group):
    """Leading-one position of the accumulator's 64-bit window for one addition.

    The window holds the larger operand (by position) with its leading bit at
    F[62], the other one shifted right by the difference of positions, bits
    shifted below F[1] ORed into F[0], and a carry in F[63]. Returns None when
    the accumulator or the group is infinite or NaN, and -1 for a zero sum.
    """
    kind, total, emax = group
    exponent = acc >> 23 & 0xFF
    if exponent == 255 or kind not in (FINITE, ZERO):
        return None
    if kind == ZERO:
        total = 0
    group_position = emax - 123 if kind == FINITE else -123
    slot_zero = exponent == 0
    slot_field = 0 if slot_zero else (1 << 23 | acc & 0x7FFFFF) << 13
    slot_larger = total == 0 or (not slot_zero and exponent >= group_position)
    distance = exponent - group_position if slot_larger else group_position - exponent
    shift = distance if 0 <= distance < 64 else 63
    if slot_larger:
        large, small, large_sign, small_sign = slot_field, abs(total), acc >> 31, int(total < 0)
    else:
        large, small, large_sign, small_sign = abs(total), slot_field, int(total < 0), acc >> 31
    window = small << 26
    sticky = 1 if window & ((2 << shift) - 1) else 0
    small_window = (window >> shift) & ~1 | sticky
    large_window = large << 26
    if large_sign == small_sign:
        magnitude = large_window + small_window
    else:
        magnitude = abs(large_window - small_window)
    return magnitude.bit_length() - 1


def events(broadcast, stationary):
    """Leading-one positions of the additions after the first group, and the final result."""
    acc = 0
    positions = []
    for start in range(0, len(broadcast), 8):
        group = group_sum(broadcast[start:start + 8], stationary[start:start + 8])
        if start:
            positions.append(leading_one(acc, group))
        acc = accumulate(acc, group)
    return positions, acc


def corner_batches():
    rng = random.Random(SETS["corners"][0])
    w1, w2 = cs.corner_weights(rng)
    return w1, w2, [cs.corner_inputs(rng) for _ in range(2)]


class LeadingOne(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.w1, cls.w2, cls.inputs = corner_batches()
        x, dy = cls.inputs[0]
        cls.out = batch(x, cls.w1, cls.w2, dy)

    def test_window_model(self):
        # A lone product 1.0 sits 4 positions above an accumulator of 1.0, so
        # both leading bits are at F[58] and the sum reaches F[59]. 1.0 minus
        # 2^-24 borrows down to F[61]. 1.75 plus four times 2^-4 is a tie of
        # positions with a carry into F[63]. An exact cancellation gives -1.
        one = group_sum([0x3F80] + [0] * 7, [0x3F80] * 8)
        minus = group_sum([0xB380] + [0] * 7, [0x3F80] * 8)
        sixteenths = group_sum([0x3D80] * 4 + [0] * 4, [0x3F80] * 8)
        self.assertEqual(leading_one(0x3F800000, one), 59)
        self.assertEqual(leading_one(0x3F800000, minus), 61)
        self.assertEqual(leading_one(0x3FE00000, sixteenths), 63)
        self.assertEqual(leading_one(0xBF800000, one), -1)

    def test_every_position_in_both_units(self):
        # G2 and G1 results leave the tile as FP32, so every addition counts
        a = self.out["a"]
        dh = self.out["dh"]
        x, dy = self.inputs[0]
        reached = [set(), set()]
        for o in range(64):
            for h in range(64):
                reached[h % DOT_UNITS].update(events(dy[o], a[h])[0])
        for h in range(64):
            for i in range(64):
                reached[i % DOT_UNITS].update(events(dh[h], x[i])[0])
        for unit in range(DOT_UNITS):
            self.assertEqual(sorted(set(range(2, 64)) - reached[unit]), [], unit)

    def test_chains_reach_their_positions(self):
        a = self.out["a"]
        x, dy = self.inputs[0]
        reached = [set(), set()]
        for o in cs.O_LZC:
            for h in (cs.U_G2_PROBE, cs.U_G1_PROBE):
                positions, result = events(dy[o], a[h])
                reached[h % DOT_UNITS].update(positions)
                self.assertEqual(result, self.out["dw2"][o][h])
        for unit in range(DOT_UNITS):
            self.assertEqual(sorted(set(range(2, 64)) - reached[unit]), [], unit)

    def test_chain_results_depend_on_every_step(self):
        # A wrong normalization leaves a wrong sum behind; every later step and
        # the gradient word must show it
        x, dy = self.inputs[0]
        a = self.out["a"][cs.U_G2_PROBE]
        for o in cs.O_LZC:
            groups = [group_sum(dy[o][g:g + 8], a[g:g + 8]) for g in range(0, 32, 8)]
            right = 0
            for g, group in enumerate(groups):
                right = accumulate(right, group)
                for wrong in (right ^ 1 << 23, right ^ 1 << 22, 0):
                    acc = wrong
                    for later in groups[g + 1:]:
                        acc = accumulate(acc, later)
                    final = 0
                    for group_before in groups:
                        final = accumulate(final, group_before)
                    self.assertNotEqual(acc, final, (o, g, hex(wrong)))


if __name__ == "__main__":
    unittest.main()
