"""What the corner set would reveal of a fault in one lane or one window position of a dot-product unit."""

import random
import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import corner_set as cs  # noqa: E402
from arith import ALIGN_SCALE, BF16_TABLE, FINITE, INF, NAN, ZERO, accumulate, dot, fp32_to_bf16, group_sum, relu_bf16  # noqa: E402,E501
from gen_cases import SETS, corner_set  # noqa: E402
from mlp import batch, transpose  # noqa: E402

DOT_UNITS = 2
KINDS = ("+inf", "-inf", "nan")
SIDES = ("broadcast", "stationary")


# Lane faults
#
# A dot-product unit that misses an infinity or a NaN in one lane of one
# operand treats it as a finite number with exponent 255. We replay each pass
# with that fault in one unit, lane, operand and kind, and ask whether a word at
# a port changes. In every pass the unit of a result is its stationary index
# modulo DOT_UNITS, and lane j of a group is reduction element 8g + j.

def kind_of(bits):
    if bits & 0x7F80 != 0x7F80:
        return None
    if bits & 0x7F:
        return "nan"
    return "-inf" if bits >> 15 else "+inf"


def specials(vector):
    return {(n % 8, kind_of(v)) for n, v in enumerate(vector) if kind_of(v)}


def decode(bits, missed):
    if missed:
        return (FINITE, bits >> 15 & 1, 255, 128 + (bits & 0x7F))
    return BF16_TABLE[bits]


def group_of_decoded(pairs):
    """The group sum of arith.group_sum, on operands decoded beforehand."""
    nan = positive_inf = negative_inf = False
    products = []
    for (kind_x, sign_x, exponent_x, significand_x), (kind_y, sign_y, exponent_y, significand_y) in pairs:
        if kind_x == NAN or kind_y == NAN:
            nan = True
        elif kind_x == INF or kind_y == INF:
            if kind_x == ZERO or kind_y == ZERO:
                nan = True
            elif sign_x ^ sign_y:
                negative_inf = True
            else:
                positive_inf = True
        elif kind_x != ZERO and kind_y != ZERO:
            products.append((sign_x ^ sign_y, exponent_x + exponent_y, significand_x * significand_y))
    if nan or (positive_inf and negative_inf):
        return (NAN, 0, 0)
    if positive_inf or negative_inf:
        return (INF, 1 if negative_inf else 0, 0)
    if not products:
        return (ZERO, 0, 0)
    emax = max(exponent for _, exponent, _ in products)
    total = 0
    for sign, exponent, significand in products:
        aligned = (significand << ALIGN_SCALE) >> min(emax - exponent, 63)
        total += -aligned if sign else aligned
    return (FINITE, total, emax)


def faulty_dot(stationary, broadcast, fault):
    side, lane, kind = fault
    acc = 0
    for start in range(0, len(stationary), 8):
        pairs = []
        for n in range(start, start + 8):
            hit = n % 8 == lane
            pairs.append((decode(broadcast[n], hit and side == "broadcast" and kind_of(broadcast[n]) == kind),
                          decode(stationary[n], hit and side == "stationary" and kind_of(stationary[n]) == kind)))
        acc = accumulate(acc, group_of_decoded(pairs))
    return acc


class Replay:
    """One batch of the model, replayed with a lane fault in F or in G passes."""

    def __init__(self, x, w1, w2, dy):
        self.x, self.w1, self.w2, self.dy = x, w1, w2, dy
        self.xt, self.w1t, self.w2t, self.dyt = transpose(x), transpose(w1), transpose(w2), transpose(dy)
        self.out = batch(x, w1, w2, dy)
        self.at = transpose(self.out["a"])
        self.dht = transpose(self.out["dh"])
        self.marks = {}

    def _specials(self, name, vectors):
        if name not in self.marks:
            self.marks[name] = [specials(v) for v in vectors]
        return self.marks[name]

    def _hit(self, name, vectors, index, fault):
        marks = specials(vectors[index]) if name is None else self._specials(name, vectors)[index]
        return (fault[1], fault[2]) in marks

    def _faulty(self, kind, unit, fault, stationary, broadcast, names, a, b):
        """Whether result (a, b) of a pass of this kind takes the fault."""
        if kind != self.kind or a % DOT_UNITS != unit:
            return False
        side_name, side_vectors, index = (names[0], stationary, a) if fault[0] == "stationary" else (names[1], broadcast, b)
        return self._hit(side_name, side_vectors, index, fault)

    def visible(self, kind, unit, fault):
        """The first port word that the fault changes, or None."""
        self.kind = kind
        out = self.out
        x, w1, w2, dy = self.x, self.w1, self.w2, self.dy

        # F1, with A changed where the fault reaches it
        a = out["a"]
        changed = set()
        if kind == "F":
            for h in range(unit, 64, DOT_UNITS):
                for s in range(32):
                    if self._faulty("F", unit, fault, w1, self.xt, ("w1", "xt"), h, s):
                        value = relu_bf16(faulty_dot(w1[h], self.xt[s], fault))
                        if value != a[h][s]:
                            a = [row[:] for row in a] if a is out["a"] else a
                            a[h][s] = value
                            changed.add((h, s))
        at = transpose(a) if changed else self.at
        changed_samples = {s for _, s in changed}
        changed_units = {h for h, _ in changed}

        # F2 and G2
        for o in range(64):
            for s in range(32):
                if self._faulty("F", unit, fault, w2, at, ("w2", "at" if at is self.at else None), o, s):
                    value = faulty_dot(w2[o], at[s], fault)
                elif s in changed_samples:
                    value = dot(w2[o], at[s])
                else:
                    continue
                if fp32_to_bf16(value) != out["y"][o][s]:
                    return ("Y", o, s)
        for o in range(64):
            for h in range(64):
                if self._faulty("G", unit, fault, a, dy, ("a", "dy"), h, o):
                    value = faulty_dot(a[h], dy[o], fault)
                elif h in changed_units:
                    value = dot(dy[o], a[h])
                else:
                    continue
                if value != out["dw2"][o][h]:
                    return ("dW2", o, h)

        # EH, with dH changed where the fault or a new mask reaches it
        dh = out["dh"]
        changed = set()
        for h in range(64):
            for s in range(32):
                faulty = self._faulty("F", unit, fault, self.w2t, self.dyt, ("w2t", "dyt"), h, s)
                if not faulty and (a[h][s] != 0) == (out["a"][h][s] != 0):
                    continue
                value = faulty_dot(self.w2t[h], self.dyt[s], fault) if faulty else dot(self.w2t[h], self.dyt[s])
                new = fp32_to_bf16(value) if a[h][s] else 0
                if new != dh[h][s]:
                    dh = [row[:] for row in dh] if dh is out["dh"] else dh
                    dh[h][s] = new
                    changed.add((h, s))
        dht = transpose(dh) if changed else self.dht
        changed_samples = {s for _, s in changed}
        changed_units = {h for h, _ in changed}

        # G1 and EX
        for h in range(64):
            for i in range(64):
                if self._faulty("G", unit, fault, x, dh, ("x", "dh"), i, h):
                    value = faulty_dot(x[i], dh[h], fault)
                elif h in changed_units:
                    value = dot(dh[h], x[i])
                else:
                    continue
                if value != out["dw1"][h][i]:
                    return ("dW1", h, i)
        for i in range(64):
            for s in range(32):
                if self._faulty("F", unit, fault, self.w1t, dht, ("w1t", "dht" if dht is self.dht else None), i, s):
                    value = faulty_dot(self.w1t[i], dht[s], fault)
                elif s in changed_samples:
                    value = dot(self.w1t[i], dht[s])
                else:
                    continue
                if fp32_to_bf16(value) != out["dx"][i][s]:
                    return ("dX", i, s)
        return None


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


class LaneFaults(unittest.TestCase):
    """Every lane of both operands of both units meets +inf, -inf and NaN where a port shows a miss."""

    @classmethod
    def setUpClass(cls):
        seed, holds = SETS["corners"]
        w1, w2, inputs = corner_set(seed, holds)
        cls.replays = [Replay(x, w1, w2, dy) for x, dy in inputs]

    def test_decoding_agrees_with_the_model(self):
        replay = self.replays[2]
        rows = [replay.w1[h] for h in (0, 56, 60)] + [replay.out["a"][h] for h in (26, 57)]
        columns = [replay.xt[s] for s in (0, 1, 8)] + [replay.dy[o] for o in (19, 10)]
        for row in rows:
            for column in columns:
                for start in range(0, len(row), 8):
                    pairs = [(BF16_TABLE[b], BF16_TABLE[a]) for a, b in zip(row[start:start + 8], column[start:start + 8])]
                    self.assertEqual(group_of_decoded(pairs), group_sum(column[start:start + 8], row[start:start + 8]))

    def test_no_fault_no_change(self):
        # Subnormal kinds are not special, so this fault changes nothing
        for kind in "FG":
            self.assertIsNone(self.replays[0].visible(kind, 0, ("stationary", 0, "none")))

    def missed(self, kind, sides, replays):
        missing = []
        for side in sides:
            for unit in range(DOT_UNITS):
                for lane in range(8):
                    for value in KINDS:
                        if not any(replay.visible(kind, unit, (side, lane, value)) for replay in replays):
                            missing.append((side, unit, lane, value))
        return missing

    def test_g_passes_in_the_lane_batches(self):
        self.assertEqual(self.missed("G", SIDES, self.replays[2:]), [])

    def test_f_pass_broadcast_in_the_lane_batches(self):
        # The stationary operand of F1, F2, EH and EX is a weight, which every
        # batch of the set holds, so no lane batch can make it non-finite
        self.assertEqual(self.missed("F", ("broadcast",), self.replays[2:]), [])

    def test_most_results_finite(self):
        for n, replay in enumerate(self.replays):
            for key, shift in (("y", 7), ("dx", 7), ("dw2", 23), ("dw1", 23)):
                values = [v for row in replay.out[key] for v in row]
                share = sum(v >> shift & 0xFF == 255 for v in values) / len(values)
                self.assertLess(share, 0.2 if n < 2 else 0.26, (n, key))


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
