#!/usr/bin/env python3
"""The floorplan check must fail on a placed DEF with a macro turned R90 or a cell in the keep-out."""

import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(text):
    pattern = re.compile(r"^(\s+- u_core\.u_tile0\.u_decbank2\.u_macro RM_\S+ \+ \w+ \( -?\d+ -?\d+ \) )\w+ ;", re.M)
    changed, count = pattern.subn(r"\1W ;", text)
    return changed, count == 1


def cell_in_keepout(text):
    keepout = re.search(r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not keepout:
        return text, False
    x = (int(keepout.group(1)) + int(keepout.group(3))) // 2
    y = (int(keepout.group(2)) + int(keepout.group(4))) // 2
    pattern = re.compile(r"^(\s+- \S+ sg13g2_(?!IOPad|Corner|Filler)\S+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)", re.M)
    changed, count = pattern.subn(rf"\g<1>{x} {y}\2", text, count=1)
    return changed, count == 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pinout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    text = open(args.def_file).read()

    passed = failed = 0
    for name, damage, expected in (("macro_r90", turn_macro, "FAIL macros"), ("keepout_cell", cell_in_keepout, "FAIL keep-out empty")):
        bad, applied = damage(text)
        if not applied:
            print(f"FAIL {name}: the bad input could not be made from {args.def_file}")
            failed += 1
            continue
        path = os.path.join(args.out, f"{name}.def")
        with open(path, "w") as handle:
            handle.write(bad)
        run = subprocess.run([sys.executable, CHECK, "--def", path, "--settings", args.settings, "--pinout", args.pinout,
                              "--lef", *args.lef], capture_output=True, text=True)
        seen = [line for line in run.stdout.splitlines() if line.startswith(expected)]
        if run.returncode != 0 and seen:
            print(f"PASS {name}: the check fails as it must ({seen[0]})")
            passed += 1
        else:
            print(f"FAIL {name}: exit {run.returncode}, no '{expected}' line\n{run.stdout}{run.stderr}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
