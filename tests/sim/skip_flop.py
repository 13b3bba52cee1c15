#!/usr/bin/env python3
"""Write a netlist copy in which one flop of a chain is skipped, for the scan check's bad-input case."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 6:
        raise SystemExit("usage: skip_flop.py NETLIST ORDER CHAIN INDEX OUTPUT")
    netlist, order, chain, index, output = sys.argv[1:]
    chain = int(chain)
    index = int(index)

    flops = None
    for line in Path(order).read_text().splitlines():
        fields = line.split(" ")
        if fields[:2] == ["chain", str(chain)]:
            flops = fields[2:]
    if flops is None or index + 1 >= len(flops):
        raise SystemExit(f"skip_flop: chain {chain} has no flop {index + 1}")

    # Escaped names end with a space, which the order file drops
    def block(text, name):
        escaped = name + " " if name.startswith("\\") else name
        start = text.index(" " + escaped + " (")
        return start, text.index(");", start)

    text = Path(netlist).read_text()
    start, end = block(text, flops[index])
    skipped_input = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = block(text, flops[index + 1])
    instance = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({skipped_input})", text[start:end])
    Path(output).parent.mkdir(parents=True, exist_ok=True)
    Path(output).write_text(text[:start] + instance + text[end:])
    print(f"skip_flop: {flops[index + 1]} now shifts from the input of {flops[index]}")


if __name__ == "__main__":
    main()
