#!/usr/bin/env python3
"""Copy of a SPEF file with every capacitance scaled, for the corners of the
extraction rules that the rules file does not hold."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--factor", type=float, required=True)
    options = parser.parse_args()

    number = re.compile(r"^(\S+(?:\s+\S+)?\s+)(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)(\s*)$")
    section = None
    scaled = 0
    with open(options.spef) as source, open(options.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET" and len(words) == 3:
                    line = f"{words[0]} {words[1]} {float(words[2]) * options.factor:.6g}\n"
                    scaled += 1
                section = keyword if keyword in ("*CAP", "*RES", "*CONN", "*END") else section
            elif section == "*CAP" and words:
                # index, one node (ground) or two nodes (coupling), value
                match = number.match(line.rstrip("\n").split(None, 1)[1]) if len(words) >= 3 else None
                if not match:
                    raise SystemExit(f"scale_spef: unreadable capacitance line: {line.strip()}")
                line = f"{words[0]} {match.group(1)}{float(match.group(2)) * options.factor:.6g}\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        raise SystemExit("scale_spef: no capacitance found")
    print(f"scale_spef: {scaled} values scaled by {options.factor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
