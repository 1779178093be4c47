#!/usr/bin/env python3
"""Hold tcm_chip's hand-off views to the final layout and to each other."""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

misses = []


def fail(message):
    print(f"check handoff: {message}", file=sys.stderr)
    sys.exit(1)


def need(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path).read_text()


def lef_pins(path):
    """Size and each pin's direction and boxes of the abstract, in um."""
    text = need(path)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        boxes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([^;]*);", rects):
                boxes.append((layer, tuple(round(float(value), 3) for value in rect.split())))
        pins[name] = (direction.group(1) if direction else "", boxes)
    return (float(size.group(1)), float(size.group(2))), pins


def def_pins(path):
    text = need(path)
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no PINS")
    pins = {}
    for statement in section.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        boxes = []
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            boxes.append((layer, tuple(round((int(origin) + int(corner)) / unit, 3)
                                       for origin, corner in ((x, x0), (y, y0), (x, x1), (y, y1)))))
        pins[name.group(1).replace("\\", "")] = (direction.group(1) if direction else "", boxes)
    return ((die[2] - die[0]) / unit, (die[3] - die[1]) / unit), pins


def check_lef(lef, def_file):
    size, abstract = lef_pins(lef)
    die, layout = def_pins(def_file)
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        misses.append(f"LEF size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")
    for name in sorted(set(layout) | set(abstract)):
        if name not in abstract:
            misses.append(f"LEF: no pin {name}")
            continue
        if name not in layout:
            misses.append(f"LEF: pin {name} is not in the layout")
            continue
        if abstract[name][0] != layout[name][0]:
            misses.append(f"LEF: pin {name} is {abstract[name][0]}, {layout[name][0]} in the layout")
        if sorted(abstract[name][1]) != sorted(layout[name][1]):
            misses.append(f"LEF: pin {name} has other shapes than in the layout")
    print(f"LEF: {size[0]:g} x {size[1]:g} um, {len(abstract)} pins, against {len(layout)} pins of the layout")


def instances(path):
    """Instances and their cells of a flat netlist, and its port declarations."""
    text = need(path)
    cells = dict((name.replace("\\", ""), cell)
                 for cell, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
                 if cell != "module")
    ports = re.findall(r"^\s*(input|output|inout)\b([^;]*);", text, re.M)
    return cells, ports


def check_netlists(full, logic, physical):
    full_cells, full_ports = instances(full)
    logic_cells, logic_ports = instances(logic)
    kept = {name: cell for name, cell in full_cells.items()
            if not any(fnmatch.fnmatch(cell, pattern) for pattern in physical)}
    left = [name for name, cell in logic_cells.items() if any(fnmatch.fnmatch(cell, pattern) for pattern in physical)]
    if left:
        misses.append(f"netlist: {len(left)} physical cells left in {logic}, such as {left[0]}")
    if kept != logic_cells:
        differ = sorted(set(kept) ^ set(logic_cells))
        misses.append(f"netlist: {logic} differs from {full} without physical cells in {len(differ)} instances, "
                      f"such as {differ[:3]}")
    if full_ports != logic_ports:
        misses.append(f"netlist: the ports of {logic} differ from those of {full}")
    print(f"netlists: {len(full_cells)} instances, {len(logic_cells)} without physical cells")


def read_ports(path):
    text = need(path).splitlines()
    if not text or text[0].split("\t") != ["port", "setup_ns", "hold_ns"]:
        fail(f"{path}: unexpected header")
    slacks = {}
    for line in text[1:]:
        fields = line.split("\t")
        try:
            slacks[fields[0]] = tuple(float(value) for value in fields[1:3])
        except (IndexError, ValueError):
            fail(f"{path}: unreadable line '{line}'")
    return slacks


def budget_ports(sdc):
    """Ports with an input or output delay and no maximum-delay exception of their own."""
    text = need(sdc).replace("\\\n", " ")
    timed, bounded = set(), set()
    for line in text.splitlines():
        names = {name for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", line)
                 for name in (braced or bare).split()}
        if re.match(r"\s*set_(input|output)_delay\b", line):
            timed |= names
        elif re.match(r"\s*set_max_delay\b", line):
            bounded |= names
    return sorted(timed - bounded), sorted(timed & bounded)


def check_timing(flat_prefix, model_prefix, corners, sdc, pessimism, optimism):
    compared, skipped = budget_ports(sdc)
    if not compared:
        fail(f"no port with a budget in {sdc}")
    print(f"timing: {len(compared)} ports with a budget compared; not compared, as a Liberty model holds no "
          f"exception: {' '.join(skipped) or 'none'}")
    print(f"timing: the model may read up to {pessimism} ns less slack than the flat chip and at most "
          f"{optimism} ns more")
    for corner in corners:
        flat = read_ports(f"{flat_prefix}_{corner}.ports.tsv")
        model = read_ports(f"{model_prefix}_{corner}.ports.tsv")
        worst = (0.0, "")
        for port in compared:
            if port not in flat or port not in model:
                misses.append(f"timing {corner}: port {port} is missing from the flat or the model timing")
                continue
            for check, flat_slack, model_slack in zip(("setup", "hold"), flat[port], model[port]):
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    continue
                difference = model_slack - flat_slack
                if not -pessimism <= difference <= optimism:
                    misses.append(f"timing {corner}: {check} slack of {port} is {model_slack:.3f} ns in the model, "
                                  f"{flat_slack:.3f} ns flat")
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{check} of {port}")
        print(f"timing {corner}: largest difference {worst[0]:+.3f} ns ({worst[1] or 'none'})")


def check_readback(summaries):
    for path in summaries:
        for line in need(path).splitlines():
            fields = line.split("\t")
            try:
                setup, hold = float(fields[2]), float(fields[3])
            except (IndexError, ValueError):
                fail(f"{path}: unreadable line '{line}'")
            print(f"read back {fields[0]} {fields[1]}: worst setup {setup:.3f} ns, worst hold {hold:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--physical", nargs="+", required=True, help="cells left out of the logic netlist")
    parser.add_argument("--timing", required=True, help="folder of the timer's port slacks")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--pessimism", type=float, default=0.25)
    parser.add_argument("--optimism", type=float, default=0.02)
    options = parser.parse_args()

    views = Path(options.views)
    timing = Path(options.timing)
    check_lef(views / "tcm_chip.lef", options.def_file)
    check_netlists(views / "tcm_chip.v", views / "tcm_chip_logic.v", options.physical)
    check_readback([timing / f"flat_{mode}_{corner}.summary" for mode in options.modes for corner in options.corners])
    check_timing(timing / "flat_func", timing / "model_func", options.corners, views / "tcm_chip_func.sdc",
                 options.pessimism, options.optimism)
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"check handoff: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
