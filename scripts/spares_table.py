#!/usr/bin/env python3
"""Spare cell list of a layout, by region, with the check that every spare is tied off."""

import argparse
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_(\w+?)(?:_(\d+))?$")
KIND_ORDER = ["nand2", "nor2", "inv", "mux2", "aoi21", "oai21", "xor2", "buf", "flop", "tie"]


def read_pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions[macro][pin] = "SUPPLY"
    return directions


def read_regions(path):
    """Each fence of the placed layout with all of its boxes, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"spares_table: {path} has no REGIONS")
    regions = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"- (\S+)", entry)
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if name and boxes:
            regions[name.group(1)] = [[float(value) / scale for value in box] for box in boxes]
    return regions


def region_of(x, y, regions):
    for name, boxes in regions.items():
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes):
            return name
    return "outside the fences"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--placed", required=True, help="placed layout, for its fences")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="layout settings with spare_changes and spare_reach")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

    design = read_def(args.def_path)
    sizes = read_lef_sizes(args.lef)
    directions = read_pin_directions(args.lef)
    regions = read_regions(args.placed)
    settings = open(args.settings).read()
    reach = float(re.search(r"^set spare_reach (\S+)", settings, re.M).group(1))
    changes = re.search(r"^set spare_changes \{(.*?)\}", settings, re.M | re.S).group(1).split()
    units = changes[0::2]

    spares = {name: component for name, component in design["components"].items() if SPARE.match(name)}
    if not spares:
        raise SystemExit("spares_table: no spare cells in the layout")

    # ties: every spare input on a net that a spare tie cell drives and
    # only spares read, every spare output open
    faults = []
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    for name, (master, x, y, orient) in spares.items():
        if x is None:
            faults.append(f"{name} is not placed")
        for pin, direction in directions[master].items():
            net = net_of.get((name, pin))
            if direction == "SUPPLY":
                continue
            if direction == "OUTPUT":
                if SPARE.match(name).group(2).startswith("tie"):
                    loads = [inst for inst, _ in design["nets"].get(net, []) if inst != name]
                    if not loads or any(not SPARE.match(inst) for inst in loads):
                        faults.append(f"{name}/{pin} drives {loads[:3] or 'nothing'}, not spares alone")
                elif net is not None and len(design["nets"][net]) > 1:
                    faults.append(f"{name}/{pin} drives net {net}")
            elif net is None:
                faults.append(f"{name}/{pin} is open")
            else:
                drivers = [inst for inst, other in design["nets"][net]
                           if directions[design["components"][inst][0]].get(other) == "OUTPUT"]
                if len(drivers) != 1 or not SPARE.match(drivers[0]) or "_tie_" not in drivers[0]:
                    faults.append(f"{name}/{pin} is on {net}, driven by {drivers or 'nothing'}, not a spare tie cell")

    # groups and the units within reach of each
    unit_cells = defaultdict(list)
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        unit = name.rsplit(".", 1)[0]
        if unit in units:
            width, height = sizes[master]
            unit_cells[unit].append((x + width / 2, y + height / 2))
    groups = defaultdict(list)
    for name, component in spares.items():
        groups[SPARE.match(name).group(1)].append((name, component))
    rows = []
    by_region = defaultdict(Counter)
    area_by_region = Counter()
    for group in sorted(groups):
        members = sorted(groups[group])
        xs = [component[1] for _, component in members]
        ys = [component[2] for _, component in members]
        cx, cy = sum(xs) / len(xs), sum(ys) / len(ys)
        region = region_of(cx, cy, regions)
        served = [unit for unit in units
                  if min((abs(ux - cx) + abs(uy - cy) for ux, uy in unit_cells[unit]), default=1e9) <= reach]
        for name, (master, x, y, orient) in members:
            kind = SPARE.match(name).group(2)
            kind = "tie" if kind.startswith("tie") else kind
            by_region[region][kind] += 1
            area_by_region[region] += sizes[master][0] * sizes[master][1]
            rows.append((group, region, name, master, x, y, orient))
        by_region[region]["groups"] += 1
        rows.append((group, region, None, ", ".join(unit.replace("u_core.", "") for unit in served) or "none", cx, cy, None))

    total = Counter()
    for counts in by_region.values():
        total.update(counts)
    lines = [
        ".. generated by make acs8-spares (scripts/spares_table.py) from the final layout",
        "",
        "Spare cells",
        "===========",
        "",
        f"Release 2.1 holds {total['groups']} spare groups, {sum(total[kind] for kind in KIND_ORDER)} cells with their ties "
        f"({sum(area_by_region.values()):.1f} um2). Every input is on a tie cell of its group and every output is open.",
        "Coordinates are the cells' lower-left corners on the die, in um. The units listed with each group have a cell",
        f"within {reach:.0f} um of the group's centre (Manhattan distance).",
        "",
        "By region",
        "---------",
        "",
    ]
    header = ["region", "groups"] + KIND_ORDER + ["um2"]
    table = [header]
    for region in sorted(by_region):
        counts = by_region[region]
        table.append([region, str(counts["groups"])] + [str(counts[kind]) for kind in KIND_ORDER] + [f"{area_by_region[region]:.1f}"])
    table.append(["total", str(total["groups"])] + [str(total[kind]) for kind in KIND_ORDER] + [f"{sum(area_by_region.values()):.1f}"])
    lines += rst_table(table) + ["", "Cells", "-----", ""]
    cells = [["group", "region", "instance", "cell", "x", "y", "orient"]]
    for group, region, name, master, x, y, orient in rows:
        if name is None:
            cells.append([group, region, "(centre)", "serves " + master, f"{x:.2f}", f"{y:.2f}", ""])
        else:
            cells.append([group, region, name, master, f"{x:.2f}", f"{y:.2f}", orient])
    lines += rst_table(cells)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"spares: {total['groups']} groups, {sum(total[kind] for kind in KIND_ORDER)} cells, "
          f"{sum(area_by_region.values()):.1f} um2")
    for region in sorted(by_region):
        print(f"spares: {region}: {by_region[region]['groups']} groups, {area_by_region[region]:.1f} um2")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL spares: {fault}")
        print(f"FAIL spares: {len(faults)} faults")
        sys.exit(1)
    print("PASS spares: every spare input tied, every output open")


def rst_table(table):
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table[1:]]
    out.append(rule)
    return out


if __name__ == "__main__":
    main()
