#!/usr/bin/env python3
"""Pinout table of the final layout, held against the pad list that the floorplan reads."""

import argparse
import csv
import re
import sys
import textwrap
from pathlib import Path

SIDES = ["south", "east", "north", "west"]
SUPPLY_CELLS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def fail(message):
    print(f"pinout: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    """Die, placed instances with their boxes in um, and the instances on each net."""
    text = Path(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / unit for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    instances = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / unit, float(y) / unit
        instances[name.replace("\\", "")] = (master, (x0, y0, x0 + width, y0 + height))
    members = {}
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        for statement in body.group(1).split(";") if body else []:
            net = re.match(r"\s*-\s+(\S+)", statement)
            if net:
                members.setdefault(net.group(1).replace("\\", ""), set()).update(
                    inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement))
    return die, instances, members


def side_of(box, die):
    distances = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pinout", required=True, help="pad list of the floorplan (CSV)")
    parser.add_argument("--pads", required=True, help="pad ring script of the floorplan")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the pads and bond pads")
    parser.add_argument("--run", required=True, help="name of the layout run, for the table's note")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in [options.def_file, options.pinout, options.pads, *options.lef]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    bond = re.search(r"place_bondpad\s+-bond\s+(\S+)", Path(options.pads).read_text())
    if not bond:
        fail(f"{options.pads} places no bond pads")
    bond_master = bond.group(1)
    with open(options.pinout, newline="") as handle:
        rows = list(csv.DictReader(handle))
    needed = {"side", "position", "instance", "port", "cell", "direction"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{options.pinout} needs the columns {', '.join(sorted(needed))}")
    die, instances, members = read_layout(options.def_file, read_sizes(options.lef))

    # each row against the layout
    misses = []
    pads = []
    for row in rows:
        name = row["instance"]
        if row["side"] not in SIDES:
            misses.append(f"{name}: side '{row['side']}'")
            continue
        if name not in instances:
            misses.append(f"{name}: not in the layout")
            continue
        master, box = instances[name]
        if master != row["cell"]:
            misses.append(f"{name}: {master} in the layout, {row['cell']} in the list")
        side = side_of(box, die)
        if side != row["side"]:
            misses.append(f"{name}: on the {side} side, listed {row['side']}")
        bond_name = f"IO_BOND_{name}"
        if bond_name not in instances or instances[bond_name][0] != bond_master:
            misses.append(f"{name}: no {bond_master} {bond_name}")
            continue
        bond_box = instances[bond_name][1]
        centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        along = 0 if side in ("south", "north") else 1
        if not box[along] <= centre[along] <= box[along + 2] or side_of(bond_box, die) != side:
            misses.append(f"{name}: bond pad {bond_name} is not outside its pad")
        supply = SUPPLY_CELLS.get(master)
        if supply and bond_name not in members.get(supply, set()):
            misses.append(f"{name}: bond pad not on {supply}")
        if not supply and name not in members.get(row["port"], set()):
            misses.append(f"{name}: pad not on the net of port {row['port']}")
        direction = "supply" if supply else ("input" if master == "sg13g2_IOPadIn" else "output")
        if direction != row["direction"]:
            misses.append(f"{name}: a {direction} pad, listed {row['direction']}")
        pads.append({**row, "place": centre[along], "centre": centre, "supply": supply or "IOVDD", "actual": side})

    # order along each side: south and north west to east, east and west south to north
    for side in SIDES:
        listed = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: int(pad["position"]))
        placed = sorted(listed, key=lambda pad: pad["place"])
        if [pad["instance"] for pad in listed] != [pad["instance"] for pad in placed]:
            first = next(index for index, (a, b) in enumerate(zip(listed, placed)) if a is not b)
            misses.append(f"{side}: place {first} holds {placed[first]['instance']} in the layout, "
                          f"{listed[first]['instance']} in the list")
    pad_masters = [name for name, (master, _) in instances.items() if master.startswith("sg13g2_IOPad")]
    unlisted = sorted(set(pad_masters) - {row["instance"] for row in rows})
    if unlisted:
        misses.append(f"pads not in the list: {' '.join(unlisted)}")
    if misses:
        for miss in misses:
            print(f"FAIL {miss}")
        print(f"pinout: FAIL, {len(misses)} differences between {options.def_file} and {options.pinout}")
        return 1

    # numbers run anticlockwise from the south-west corner
    numbered = []
    for side in SIDES:
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["place"],
                         reverse=side in ("north", "west"))
        numbered += on_side
    lines = [f".. Generated by scripts/pinout.py from the final DEF and {options.pinout}; do not edit.", "",
             "Stratford-TCMD pinout", "=====================", "",
             *textwrap.wrap(f"The die is {die[2] - die[0]:,.1f} um square. Pads are numbered anticlockwise from the south-west "
             "corner, and their order along a side is counted west to east on the south and north sides and south "
             "to north on the east and west sides. Bond-pad centres are in um from the die's south-west corner, "
             f"seal ring included, and come from run {options.run}. Every pad cell also takes VDD and VSS from the "
             "ring, and signal pads switch at the IOVDD level.", width=76), "",
             ]
    header = ["number", "side", "order", "name", "direction", "pad cell", "bond-pad x, y (um)", "supply"]
    table = [[str(number), pad["side"], pad["position"], pad["supply"] if pad["direction"] == "supply" else pad["port"],
              pad["direction"], pad["cell"], f"{pad['centre'][0]:.1f}, {pad['centre'][1]:.1f}", pad["supply"]]
             for number, pad in enumerate(numbered, 1)]
    widths = [max(len(row[column]) for row in [header] + table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in table]
    lines.append(rule)
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"pinout: PASS, {len(numbered)} pads as listed in {options.pinout}; table in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
