#!/usr/bin/env python3
"""Bad input for the scan shift simulation: a copy of a netlist in which one
flip-flop in the middle of a chain takes its scan input from a constant."""

import argparse
import re
import sys
from pathlib import Path


def middle_cell(chains, chain):
    cells = []
    current = None
    for line in Path(chains).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
            continue
        if current == chain and words[3] == "rising":
            cells.append(words[0])
    if len(cells) < 3:
        raise SystemExit(f"break_chain: chain {chain} has {len(cells)} flip-flops")
    return cells[len(cells) // 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    options = parser.parse_args()

    # The chain file escapes brackets as the DEF does, the netlist does not.
    cell = middle_cell(options.chains, options.chain).replace("\\", "")
    text = Path(options.netlist).read_text()
    instance = re.compile(r"(\\" + re.escape(cell) + r" \s*\((?:[^;]*?))\.SCD\([^()]*\)", re.S)
    changed, count = instance.subn(r"\1.SCD(1'b0)", text, count=1)
    if count != 1:
        raise SystemExit(f"break_chain: no scan input found on {cell}")
    Path(options.output).write_text(changed)
    print(f"break_chain: {cell} of chain {options.chain} takes its scan input from 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
