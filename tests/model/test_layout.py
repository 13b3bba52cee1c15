"""Word orders of the links, stores and gradient stream, checked against hand-worked positions."""

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import layout  # noqa: E402


def numbered_tensor():
    # element (feature f, sample s) holds 64 * s + f, so a value names its place
    return [[64 * s + f for s in range(32)] for f in range(64)]


def numbered_weights():
    # element (row r, column c) holds 64 * r + c
    return [[64 * r + c for c in range(64)] for r in range(64)]


class LinkOrder(unittest.TestCase):
    def test_positions(self):
        # word 8: p = 0, b = 1, s = 0 -> sample 0, features 8 to 15
        self.assertEqual(layout.link_position(8), (0, 1))
        # word 64: p = 1, b = 0, s = 8 -> sample 8, features 0 to 7
        self.assertEqual(layout.link_position(64), (8, 0))
        # word 7: sample 7, features 0 to 7; word 255: sample 31, features 56 to 63
        self.assertEqual(layout.link_position(7), (7, 0))
        self.assertEqual(layout.link_position(255), (31, 7))

    def test_words(self):
        words = layout.link_words(numbered_tensor())
        # word 8 holds features 8..15 of sample 0, feature 8 in bits 15:0
        self.assertEqual(layout.unpack(words[8], 8, 16), list(range(8, 16)))
        # word 64 holds features 0..7 of sample 8: 512 + f
        self.assertEqual(layout.unpack(words[64], 8, 16), [512 + f for f in range(8)])
        # word 9 is sample 1, features 8 to 15: 64 + 8 .. 64 + 15
        self.assertEqual(layout.unpack(words[9], 8, 16), [72 + j for j in range(8)])
        self.assertEqual(words[1] & 0xFFFF, 64)
        self.assertEqual(words[1] >> 112, 71)

    def test_round_trip(self):
        tensor = numbered_tensor()
        self.assertEqual(layout.tensor_from_link_words(layout.link_words(tensor)), tensor)


class StoreOrder(unittest.TestCase):
    def test_sample_major(self):
        words = layout.sample_major_words(numbered_tensor())
        # address 8s + b = 8 * 3 + 2 = 26: sample 3, features 16 to 23
        self.assertEqual(layout.unpack(words[26], 8, 16), [192 + 16 + j for j in range(8)])

    def test_feature_major(self):
        words = layout.feature_major_words(numbered_tensor())
        # address 4f + p = 4 * 5 + 2 = 22: feature 5, samples 16 to 23
        self.assertEqual(layout.unpack(words[22], 8, 16), [64 * (16 + j) + 5 for j in range(8)])

    def test_weight_row_order(self):
        words = layout.weight_row_words(numbered_weights())
        # address 4r + q = 4 * 2 + 3 = 11: row 2, columns 48 to 63
        self.assertEqual(layout.unpack(words[11], 16, 16), [128 + 48 + j for j in range(16)])
        self.assertEqual(layout.weights_from_row_words(words), numbered_weights())

    def test_weight_column_order(self):
        words = layout.weight_column_words(numbered_weights())
        # address 4c + q = 4 * 2 + 1 = 9: column 2, rows 16 to 31
        self.assertEqual(layout.unpack(words[9], 16, 16), [64 * (16 + j) + 2 for j in range(16)])

    def test_weight_beats(self):
        words = layout.weight_row_words(numbered_weights())
        beats = layout.weight_beats(layout.STORE_W2_COLUMN, words)
        self.assertEqual(len(beats), 512)
        # store 3, word 5, half 1: 3 << 9 | 5 << 1 | 1 = 0x60B, elements 8 to 15 of word 5
        self.assertEqual(beats[11][0], 0x60B)
        self.assertEqual(layout.unpack(beats[11][1], 8, 16), [64 + 16 + 8 + j for j in range(8)])
        self.assertEqual(layout.unpack(beats[10][1], 8, 16), [64 + 16 + j for j in range(8)])


class GradientOrder(unittest.TestCase):
    def test_four_units(self):
        # words 0 and 1: row 0, columns 0-1 and 2-3; word 2: row 1, columns 0 and 1;
        # word 7: row 3, columns 2 and 3; word 8: row 0, columns 4 and 5
        self.assertEqual(layout.gradient_position(0, 4), (0, 0))
        self.assertEqual(layout.gradient_position(1, 4), (0, 2))
        self.assertEqual(layout.gradient_position(2, 4), (1, 0))
        self.assertEqual(layout.gradient_position(7, 4), (3, 2))
        self.assertEqual(layout.gradient_position(8, 4), (0, 4))
        # word 128 is tile 16: rows 4 to 7, columns 0 to 3
        self.assertEqual(layout.gradient_position(128, 4), (4, 0))
        self.assertEqual(layout.gradient_position(2047, 4), (63, 62))

    def test_two_units(self):
        # word 1: row 1, columns 0 and 1; word 4: row 0, columns 2 and 3
        self.assertEqual(layout.gradient_position(1, 2), (1, 0))
        self.assertEqual(layout.gradient_position(4, 2), (0, 2))
        # word 128 is tile 32: rows 4 to 7, columns 0 and 1
        self.assertEqual(layout.gradient_position(128, 2), (4, 0))
        self.assertEqual(layout.gradient_position(2047, 2), (63, 62))

    def test_every_element_once(self):
        for dot_units in (2, 4):
            seen = set()
            for n in range(2048):
                row, column = layout.gradient_position(n, dot_units)
                seen.add((row, column))
                seen.add((row, column + 1))
            self.assertEqual(len(seen), 4096)

    def test_words(self):
        words = layout.gradient_words(numbered_weights(), 4)
        # word 2: row 1, column 0 in bits 31:0 and column 1 in bits 63:32
        self.assertEqual(words[2], 65 << 32 | 64)


if __name__ == "__main__":
    unittest.main()
