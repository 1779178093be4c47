#!/usr/bin/env python3
"""Hold the static IR drop at tcm_chip's clock buffers and clock gates to its budget."""

import argparse
import csv
import re
import sys
from pathlib import Path

# 1.5% of 1.2 V at 1.25 times the power-virus power, so 14.4 mV at the virus power
LIMIT_MV = 14.4
SUPPLY_V = 1.2


def fail(message):
    print(f"check clock ir: {message}", file=sys.stderr)
    sys.exit(1)


def output_pins(lef_files):
    """Each LEF macro's output pins."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return outputs


def read_def(path):
    """Instances with their masters, clock nets with their pins, and supply nets with their use."""
    text = Path(path).read_text()
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        masters[match.group(1).replace("\\", "")] = match.group(2)

    supplies = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            use = re.search(r"\+\s+USE\s+(POWER|GROUND)", statement)
            if match and use:
                supplies[match.group(1)] = use.group(1)

    clock_pins = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS")
    for statement in section.group(1).split(";"):
        if not re.search(r"\+\s+USE\s+CLOCK", statement):
            continue
        head = statement.split("+", 1)[0]
        clock_pins += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                       if inst != "PIN"]
    return masters, supplies, clock_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.voltage.csv for each supply net")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells")
    parser.add_argument("--limit-mv", type=float, default=LIMIT_MV)
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="power net voltage of the analysed corner")
    options = parser.parse_args()

    for path in [options.def_file, *options.lef]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    outputs = output_pins(options.lef)
    masters, supplies, clock_pins = read_def(options.def_file)

    # Cells that drive a clock net: buffers, inverters, gates and muxes of
    # the trees. Pads and macros are left out.
    clock_cells = sorted({inst for inst, pin in clock_pins
                          if masters.get(inst, "") in outputs and pin in outputs[masters[inst]]
                          and re.match(r"sg13g2_[a-z]", masters[inst])})
    if not clock_cells:
        fail(f"no clock buffer or gate in {options.def_file}")
    kinds = {}
    for inst in clock_cells:
        kinds[masters[inst]] = kinds.get(masters[inst], 0) + 1

    lines = []
    worst_overall = 0.0
    misses = []
    nets_seen = 0
    for net, use in sorted(supplies.items()):
        stem = re.sub(r"[^\w.!-]", "_", net)
        path = Path(options.ir) / f"{stem}.voltage.csv"
        if not path.is_file():
            continue
        nets_seen += 1
        nominal = options.supply if use == "POWER" else 0.0
        drops = {}
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                inst = row["Instance"].replace("\\", "")
                if inst in masters:
                    try:
                        drop = abs(float(row["Voltage"]) - nominal)
                    except (KeyError, ValueError):
                        fail(f"{path}: unreadable voltage for {inst}")
                    drops[inst] = max(drops.get(inst, 0.0), drop)
        missing = [inst for inst in clock_cells if inst not in drops]
        if len(missing) == len(clock_cells):
            continue
        if missing:
            misses.append(f"{net}: {len(missing)} clock cells have no voltage, such as {' '.join(missing[:5])}")
        worst = max(clock_cells, key=lambda inst: drops.get(inst, 0.0))
        worst_mv = 1e3 * drops.get(worst, 0.0)
        over = [inst for inst in clock_cells if 1e3 * drops.get(inst, 0.0) > options.limit_mv]
        worst_overall = max(worst_overall, worst_mv)
        lines.append(f"{net:<6} {use:<6} {len(clock_cells) - len(missing):6d} {worst_mv:9.2f} {len(over):5d}  {worst}")
        if over:
            misses.append(f"{net}: {len(over)} clock cells over {options.limit_mv} mV, worst {worst} at {worst_mv:.2f} mV")

    uses = {supplies[line.split()[0]] for line in lines}
    if uses != {"POWER", "GROUND"}:
        fail(f"no voltages of both a power and a ground net at the clock cells in {options.ir} ({nets_seen} files read)")
    print(f"clock cells: {len(clock_cells)} ({', '.join(f'{count} {name}' for name, count in sorted(kinds.items()))})")
    print(f"{'net':<6} {'use':<6} {'cells':>6} {'worst_mV':>9} {'over':>5}  worst cell")
    print("\n".join(lines))
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"check clock ir: {'FAIL' if misses else 'PASS'}, worst {worst_overall:.2f} mV against {options.limit_mv} mV")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
