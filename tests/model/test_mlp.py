"""Passes of a batch on tensors whose results can be worked by hand."""

import random
import sys
import unittest
from fractions import Fraction
from math import floor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import layout  # noqa: E402
from arith import BF16_TABLE, dot, fp32_value  # noqa: E402
from mlp import batch  # noqa: E402

ONE = 0x3F80
MINUS_ONE = 0xBF80
TWO = 0x4000
P2_M4 = 0x3D80
P2_M12 = 0x3980


def identity(value):
    return [[value if r == c else 0 for c in range(64)] for r in range(64)]


class CheckerBatch(unittest.TestCase):
    """W1 = I, W2 = 2I, X = +1 where i + s is even and -1 elsewhere, dY = 2^-4."""

    @classmethod
    def setUpClass(cls):
        x = [[ONE if (i + s) % 2 == 0 else MINUS_ONE for s in range(32)] for i in range(64)]
        dy = [[P2_M4] * 32 for _ in range(64)]
        cls.out = batch(x, identity(ONE), identity(TWO), dy)

    def test_forward(self):
        # H = X, A = relu(X) is 1 on even i + s, Y = 2A
        for i in range(64):
            for s in range(32):
                even = (i + s) % 2 == 0
                self.assertEqual(self.out["a"][i][s], ONE if even else 0)
                self.assertEqual(self.out["y"][i][s], TWO if even else 0)

    def test_layer2_gradient(self):
        # dW2[o][h] = sum over the 16 samples with h + s even of 2^-4 = 1.0
        for row in self.out["dw2"]:
            self.assertEqual(set(row), {0x3F800000})

    def test_hidden_error_is_masked(self):
        # W2^T dY = 2 * 2^-4 = 2^-3 everywhere, kept only where A != 0
        for h in range(64):
            for s in range(32):
                self.assertEqual(self.out["dh"][h][s], 0x3E00 if (h + s) % 2 == 0 else 0)

    def test_layer1_gradient(self):
        # dW1[h][i] = sum over s with h + s even of 2^-3 * X[i][s]: X[i][s] = +1
        # there when i - h is even (16 * 2^-3 = 2.0), -1 when it is odd
        for h in range(64):
            for i in range(64):
                expected = 0x40000000 if (i - h) % 2 == 0 else 0xC0000000
                self.assertEqual(self.out["dw1"][h][i], expected)

    def test_input_error(self):
        # dX = W1^T dH = dH
        self.assertEqual(self.out["dx"], self.out["dh"])

    def test_output_word(self):
        # link word 0: sample 0, features 0..7 of Y = 2, 0, 2, 0, ... (feature 0 in bits 15:0)
        words = layout.link_words(self.out["y"])
        self.assertEqual(f"{words[0]:032x}", "00004000000040000000400000004000")
        # word 1 is sample 1, which starts with an odd i + s: 0, 2, 0, 2, ...
        self.assertEqual(f"{words[1]:032x}", "40000000400000004000000040000000")


class ReductionOrder(unittest.TestCase):
    def test_forward_groups_ascend_over_inputs(self):
        # H[0][0] = 1 (inputs 0-7) + 2^-24 (inputs 8-15) + 2^-24 (inputs 16-23).
        # Ascending: 1 + 2^-24 is a tie to the even 1.0, twice, so 1.0.
        # Descending would give 2^-23 first and then exactly 1 + 2^-23.
        x = [[0] * 32 for _ in range(64)]
        w1 = [[0] * 64 for _ in range(64)]
        for i, value in ((0, ONE), (8, P2_M12), (16, P2_M12)):
            x[i][0] = value
            w1[0][i] = value
        zeros = [[0] * 64 for _ in range(64)]
        out = batch(x, w1, zeros, [[0] * 32 for _ in range(64)])
        self.assertEqual(out["h"][0][0], 0x3F800000)

    def test_gradient_groups_ascend_over_samples(self):
        # dW2[0][0] = sum over s of dY[0][s] A[0][s] with the same three terms on
        # samples 0, 8 and 16: 1.0 again
        x = [[0] * 32 for _ in range(64)]
        dy = [[0] * 32 for _ in range(64)]
        for s, value in ((0, ONE), (8, P2_M12), (16, P2_M12)):
            x[0][s] = value
            dy[0][s] = value
        out = batch(x, identity(ONE), identity(ONE), dy)
        self.assertEqual(out["a"][0][16], P2_M12)
        self.assertEqual(out["dw2"][0][0], 0x3F800000)


# Reference written from the rules with fractions, to cross-check the integer model

def reference_operand(h):
    kind, sign, exponent, significand = BF16_TABLE[h]
    return kind, sign, exponent, significand


def reference_round(value):
    """FP32 rounding of a fraction: 24 bits, ties to even, flush and overflow."""
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    k = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** k > magnitude:
        k -= 1
    while Fraction(2) ** (k + 1) <= magnitude:
        k += 1
    step = Fraction(2) ** (k - 23)
    q = magnitude / step
    n = floor(q)
    rest = q - n
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and n % 2):
        n += 1
    rounded = n * step
    if rounded >= Fraction(2) ** 128:
        return "inf" if value > 0 else "-inf"
    if rounded < Fraction(2) ** -126:
        return Fraction(0)
    return rounded if value > 0 else -rounded


def reference_dot(a, b):
    acc = Fraction(0)
    for start in range(0, len(a), 8):
        nan = False
        infinities = set()
        finite = []
        for x, y in zip(a[start:start + 8], b[start:start + 8]):
            kx, sx, ex, mx = reference_operand(x)
            ky, sy, ey, my = reference_operand(y)
            if 3 in (kx, ky):
                nan = True
            elif 2 in (kx, ky):
                if 0 in (kx, ky):
                    nan = True
                else:
                    infinities.add(sx ^ sy)
            elif kx == 1 and ky == 1:
                finite.append((sx ^ sy, ex + ey, Fraction(mx * my) * Fraction(2) ** (ex + ey - 268)))
        if acc == "nan" or nan or len(infinities) == 2:
            acc = "nan"
            continue
        if infinities:
            group = "-inf" if 1 in infinities else "inf"
            if acc in ("inf", "-inf") and acc != group:
                acc = "nan"
            else:
                acc = group
            continue
        if acc in ("inf", "-inf") or not finite:
            continue
        emax = max(e for _, e, _ in finite)
        unit = Fraction(2) ** (emax - 286)
        group = sum((-1 if sign else 1) * floor(value / unit) for sign, _, value in finite) * unit
        acc = reference_round(acc + group)
    return acc


def model_value(bits):
    if bits == 0x7FC00000:
        return "nan"
    if bits == 0x7F800000:
        return "inf"
    if bits == 0xFF800000:
        return "-inf"
    n, x = fp32_value(bits)
    return Fraction(n) * Fraction(2) ** x


class CrossCheck(unittest.TestCase):
    def test_random_vectors(self):
        generator = random.Random(7)

        def operand():
            pick = generator.random()
            if pick < 0.02:
                return generator.choice([0x7F80, 0xFF80, 0x7FC0, 0x0001, 0x8000, 0])
            if pick < 0.3:
                exponent = generator.randint(1, 254)
            else:
                exponent = generator.randint(100, 150)
            return generator.getrandbits(1) << 15 | exponent << 7 | generator.getrandbits(7)

        for _ in range(3000):
            length = generator.choice([8, 16, 32, 64])
            a = [operand() for _ in range(length)]
            b = [operand() for _ in range(length)]
            self.assertEqual(model_value(dot(a, b)), reference_dot(a, b), (a, b))


if __name__ == "__main__":
    unittest.main()
