"""The worked examples of the specification agree with the model."""

import re
import sys
import unittest
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

from arith import dot, fp32_to_bf16  # noqa: E402


def example_rows():
    lines = (REPOSITORY / "doc" / "arithmetic_examples.rst").read_text().splitlines()
    rules = [n for n, line in enumerate(lines) if line.startswith("=== ")]
    spans = [(m.start(), m.end()) for m in re.finditer("=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[start:end + 1].strip() if start < len(line) else "" for start, end in spans]
        if cells[0]:
            rows.append(cells)
        else:
            rows[-1] = [f"{a} {b}".strip() for a, b in zip(rows[-1], cells)]
    return rows


def group(text):
    pairs = [pair.split(" x ") for pair in text.split(",") if pair.strip()]
    a = [int(x, 16) for x, _ in pairs]
    b = [int(y, 16) for _, y in pairs]
    return a + [0] * (8 - len(a)), b + [0] * (8 - len(b))


class WorkedExamples(unittest.TestCase):
    def test_table(self):
        rows = example_rows()
        self.assertEqual(len(rows), 6)
        for number, group0, group1, result, rounded in rows:
            a0, b0 = group(group0)
            a1, b1 = group(group1)
            value = dot(a0 + a1, b0 + b1)
            self.assertEqual(value, int(result, 16), number)
            if rounded:
                self.assertEqual(fp32_to_bf16(value), int(rounded, 16), number)


if __name__ == "__main__":
    unittest.main()
