#!/usr/bin/env python3
"""Hold a placed tcm_chip DEF and the layout settings to the floorplan and scan targets."""

import argparse
import csv
import re
import sys
from collections import defaultdict

UTILIZATION_LIMIT = 52.0
# The 52% outline comes from one routed layout's cell area. Another layout
# repairs and fixes hold on paths of other lengths, so its cell area may
# differ by about twice that layout's hold cells without an RTL change.
UTILIZATION_ALLOWANCE = 1.5
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
SINGLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
DUAL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SPARE_PREFIX = "spare_"
NOT_COUNTED = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler\d|bondpad_|sg13g2_fill_|sg13g2_decap_)")


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, detail):
        print(f"SKIP {name}: {detail}")

    def open_item(self, name, detail):
        print(f"OPEN {name}: {detail}")
        self.open.append(name)


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"check_floorplan: setting {name} missing")
    return float(settings[name])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "rows": [], "blockages": [], "regions": {}, "nets": {}}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["dbu"] for value in die.groups()]
    scale = design["dbu"]
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("check_floorplan: DEF has no COMPONENTS")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if place:
            component = (master, float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
        else:
            component = (master, None, None, None)
        design["components"][name.replace("\\", "")] = component
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- (LAYER (\S+)|PLACEMENT)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            layer = match.group(2) or "placement"
            box = tuple(float(value) / scale for value in match.groups()[2:])
            design["blockages"].append((layer, box))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if section:
        # a region may have several boxes; its bounding box is kept
        for entry in section.group(1).split(";"):
            name = re.search(r"- (\S+)", entry)
            boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if not name or not boxes:
                continue
            values = [[float(value) / scale for value in box] for box in boxes]
            design["regions"][name.group(1)] = (min(box[0] for box in values), min(box[1] for box in values),
                                                max(box[2] for box in values), max(box[3] for box in values))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            # connections only: a routed net's wiring after its first '+' has points too
            pins = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", entry, maxsplit=1)[0])
            design["nets"][words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def area_inside(box, limit):
    width = min(box[2], limit[2]) - max(box[0], limit[0])
    height = min(box[3], limit[3]) - max(box[1], limit[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pinout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--routed", action="store_true",
                        help="a layout after the clock tree, whose tile fences have come off")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    result = Result()

    unplaced = [name for name, component in components.items() if component[1] is None]
    result.check("placed", not unplaced, f"{len(components)} instances, {len(unplaced)} unplaced {unplaced[:5]}")
    unknown = sorted({component[0] for component in components.values() if component[0] not in sizes})
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF size for {unknown[:5]}")

    # core from the rows
    if not design["rows"]:
        raise SystemExit("check_floorplan: DEF has no rows")
    row_height = min(abs(a[1] - b[1]) for a, b in zip(design["rows"], design["rows"][1:]) if a[1] != b[1])
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_side = number(settings, "core_side")
    result.check("core", abs(core_width - core_side) < 10 and abs(core_height - core_side) < 10,
                 f"{core_width:.2f} x {core_height:.2f} um for a core side of {core_side:.0f} um")

    # keep-out
    keepout_side = number(settings, "keepout_side")
    nominal = (core[2] - keepout_side, core[3] - keepout_side, core[2], core[3])
    placement = [box for layer, box in design["blockages"] if layer == "placement"]
    keepout = next((box for box in placement if area_inside(box, nominal) > 0.95 * keepout_side ** 2), None)
    result.check("keep-out blockage", keepout is not None,
                 f"placement blockage over the {keepout_side:.0f} um square in the north-east corner")
    if keepout is None:
        keepout = nominal
    layers = {layer for layer, box in design["blockages"] if layer != "placement" and area_inside(box, keepout) > 0.99 * area_inside(keepout, keepout)}
    routing_layers = SIGNAL_LAYERS + ["TopMetal1", "TopMetal2"]
    missing = [layer for layer in routing_layers if layer not in layers]
    result.check("keep-out routing", not missing, f"routing blockage on {len(routing_layers) - len(missing)} of {len(routing_layers)} layers, missing {missing}")
    inside = [name for name, component in components.items()
              if component[1] is not None and overlap(box_of(component, sizes), keepout)]
    result.check("keep-out empty", not inside, f"{len(inside)} instances in the keep-out {inside[:5]}")

    # utilization of the core left by the SRAMs, their halos and the keep-out
    halo = number(settings, "macro_halo")
    blocked = area_inside(keepout, core)
    cell_area = 0.0
    spare_area = 0.0
    spare_cells = 0
    for name, (master, x, y, orient) in components.items():
        width, height = sizes[master]
        if master in (SINGLE, DUAL):
            blocked += area_inside((x - halo, y - halo, x + width + halo, y + height + halo), core)
        elif not NOT_COUNTED.match(master):
            cell_area += width * height
            if name.startswith(SPARE_PREFIX):
                spare_area += width * height
                spare_cells += 1
    free = core_width * core_height - blocked
    utilization = 100.0 * cell_area / free
    limit = UTILIZATION_LIMIT + UTILIZATION_ALLOWANCE
    detail = (f"{utilization:.1f}% ({cell_area:.0f} um2 of cells in {free:.0f} um2), "
              f"limit {UTILIZATION_LIMIT:.0f}% and {UTILIZATION_ALLOWANCE} points for repair and hold cells")
    # Spare cells count, and the figure without them is given beside.
    if spare_cells:
        detail += (f", spare cells counted ({spare_cells} cells, {spare_area:.0f} um2), "
                   f"{100.0 * (cell_area - spare_area) / free:.1f}% without them")
    if settings.get("outline_final", "0") == "1":
        result.check("utilization", utilization <= limit, detail)
    elif utilization > UTILIZATION_LIMIT:
        result.open_item("utilization", detail + ", over the limit before the outline is fixed")
    else:
        result.open_item("utilization", detail + ", limit held once the outline is fixed")

    # pads: side and order along the side
    rows = list(csv.DictReader(open(args.pinout)))
    die = design["die"]
    wrong = []
    for side in ("south", "east", "north", "west"):
        planned = [row["instance"] for row in sorted((row for row in rows if row["side"].strip().lower() == side), key=lambda row: int(row["position"]))]
        placed = []
        for name in planned:
            component = components.get(name)
            if component is None or component[1] is None:
                wrong.append(f"{name} missing")
                continue
            box = box_of(component, sizes)
            distances = {"south": box[1] - die[1], "north": die[3] - box[3], "west": box[0] - die[0], "east": die[2] - box[2]}
            found = min(distances, key=distances.get)
            if found != side:
                wrong.append(f"{name} on the {found} side")
            placed.append((box[0] if side in ("south", "north") else box[1], name))
        order = [name for _, name in sorted(placed)]
        if order != [name for name in planned if name in order]:
            wrong.append(f"{side} order {order}")
    pads = [name for name, component in components.items() if component[0].startswith("sg13g2_IOPad")]
    unlisted = sorted(set(pads) - {row["instance"] for row in rows})
    wrong += [f"{name} not in the pinout" for name in unlisted]
    result.check("pads", not wrong, f"{len(pads)} pads against {len(rows)} rows of the pinout {wrong[:4]}")

    # macros: orientation, pins toward their band, inside their tile
    # each tile's height: the equal split of the core less the channel, or
    # the strips and bands stacked from the tiles' ACS band heights
    acs_bands = [number(settings, "acs_band_0"), number(settings, "acs_band_1")]
    if acs_bands == [0.0, 0.0]:
        channel = number(settings, "channel_height")
        tile_heights = [(core_height - channel) / 2] * 2
    else:
        macro_height = sizes[SINGLE][1]
        tile_heights = [3 * macro_height + band + number(settings, "symbol_band") + halo for band in acs_bands]
    bands = {"0": (core[1], core[1] + tile_heights[0]), "1": (core[3] - tile_heights[1], core[3]),
             "channel": (core[1] + tile_heights[0], core[3] - tile_heights[1])}
    faults = []
    macros = {name: component for name, component in components.items() if component[0] in (SINGLE, DUAL)}
    for name, component in sorted(macros.items()):
        orient = ORIENTS.get(component[3], component[3])
        box = box_of(component, sizes)
        match = re.match(r"u_core[./]u_tile([01])[./]u_(symbuf|decbank)([0-3])[./]", name)
        if match:
            tile, kind, index = match.groups()
            inward = "MX" if tile == "0" else "R0"
            expected = inward if kind == "decbank" and index in "01" else ("R0" if tile == "0" else "MX")
            band = bands[tile]
        elif name.startswith("u_core.u_reorder"):
            expected, band = "R0", bands["channel"]
        else:
            faults.append(f"{name} is no planned macro")
            continue
        if orient not in ("R0", "MX"):
            faults.append(f"{name} turned {orient}")
        elif orient != expected:
            faults.append(f"{name} {orient}, planned {expected}")
        if box[1] < band[0] - 0.01 or box[3] > band[1] + 0.01 or box[0] < core[0] or box[2] > core[2]:
            faults.append(f"{name} outside its band {band[0]:.1f} to {band[1]:.1f}")
    if len(macros) != 13:
        faults.append(f"{len(macros)} macros, 13 planned")
    result.check("macros", not faults, f"{len(macros)} macros R0 or MX with pins to their bands {faults[:4]}")

    # tile regions: each tile has a fence over each of its bands, and every
    # cell of the tile lies in one of them
    def tile_regions(tile):
        return {name: box for name, box in design["regions"].items()
                if re.fullmatch(rf"u_tile{tile}(_\w+)?", name)}

    faults = []
    for tile in ("0", "1") if not args.routed else ():
        regions = tile_regions(tile)
        if not regions:
            faults.append(f"no region of u_tile{tile}")
            continue
        prefix = re.compile(rf"^u_core[./]u_tile{tile}[./]")
        # A tie cell that holds a macro's mask pin high sits at that pin, which
        # may lie in the macro's halo at the region's edge.
        outside = [name for name, component in components.items()
                   if prefix.match(name) and component[1] is not None and component[0] not in (SINGLE, DUAL)
                   and not component[0].startswith(("sg13g2_tiehi", "sg13g2_tielo"))
                   and not any(region[0] <= component[1] <= region[2] and region[1] <= component[2] <= region[3]
                               for region in regions.values())]
        if outside:
            faults.append(f"{len(outside)} cells of u_tile{tile} outside its regions, such as {outside[0]}")
    if args.routed:
        result.skip("tile regions", "the fences come off at the clock-tree stage; checked on the placed layout")
    else:
        result.check("tile regions", not faults, "logic of each tile inside its fences " + "; ".join(faults))
    for tile in ("0", "1"):
        prefix = re.compile(rf"^u_core[./]u_tile{tile}[./]")
        for name, region in sorted(tile_regions(tile).items()):
            inside = sum(sizes[component[0]][0] * sizes[component[0]][1] for component in components.values()
                         if component[1] is not None and component[0] not in (SINGLE, DUAL)
                         and not NOT_COUNTED.match(component[0])
                         and region[0] <= component[1] < region[2] and region[1] <= component[2] < region[3])
            taken = sum(area_inside((x - halo, y - halo, x + sizes[master][0] + halo, y + sizes[master][1] + halo), region)
                        for master, x, y, _ in components.values() if master in (SINGLE, DUAL))
            room = (region[2] - region[0]) * (region[3] - region[1]) - taken
            print(f"INFO {name} density: {100.0 * inside / room:.1f}% ({inside:.0f} um2 of cells in {room:.0f} um2 beside its macros)")

    # scan chains, followed through buffers and lockup latches
    nets = design["nets"]
    if not nets:
        raise SystemExit("check_floorplan: DEF has no NETS")
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # Repair may put buffers, delay cells and pairs of inverters on a chain.
    def scan_loads(net, seen, inverted=False):
        found = []
        for inst, pin in nets.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "SCD" and not inverted:
                found.append(inst)
            elif (pin == "A" and master.startswith(("sg13g2_buf", "sg13g2_dlygate"))) or (pin == "D" and master.startswith("sg13g2_dllrq")):
                out = net_of.get((inst, "X" if pin == "A" else "Q"))
                if out and out not in seen:
                    seen.add(out)
                    found += scan_loads(out, seen, inverted)
            elif pin == "A" and master.startswith("sg13g2_inv"):
                out = net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found += scan_loads(out, seen, not inverted)
        return found

    flops = [name for name, component in components.items() if re.match(r"sg13g2_sdf", component[0])]
    plain = [name for name, component in components.items() if re.match(r"sg13g2_df", component[0])]
    result.check("scan flops", not plain and bool(flops), f"{len(flops)} scan flip-flops, {len(plain)} plain ones {plain[:3]}")
    heads = [net_of.get((f"u_pad_scan_in_{index}", "p2c")) for index in range(3)]
    if not any(scan_loads(net, set()) for net in heads if net):
        result.open_item("chains", "not stitched: no scan input pad reaches a scan flip-flop yet")
    else:
        lengths = []
        for net in heads:
            length = 0
            seen = set()
            while net:
                loads = scan_loads(net, seen)
                if len(loads) != 1 or loads[0] in seen:
                    break
                seen.add(loads[0])
                length += 1
                net = net_of.get((loads[0], "Q"))
            lengths.append(length)
        total = sum(lengths)
        balanced = total > 0 and max(lengths) - min(lengths) <= 0.1 * total / 3 + 1
        # Spare flip-flops join no chain until a metal change stitches one in.
        spares = [name for name in flops if name.startswith(SPARE_PREFIX)]
        chained = len(flops) - len(spares)
        result.check("chains", total == chained and balanced,
                     f"lengths {lengths}, {total} of {chained} flip-flops, balanced within 10%"
                     + (f", {len(spares)} spare flip-flops in no chain" if spares else ""))

    # signal layers in the settings
    layers = settings.get("signal_layers", "")
    match = re.match(r"^(\w+)-(\w+)$", layers)
    ok = bool(match) and match.group(1) in SIGNAL_LAYERS and match.group(2) == "Metal5"
    clock = re.match(r"^(\w+)-(\w+)$", settings.get("clock_layers", ""))
    ok = ok and bool(clock) and clock.group(1) in SIGNAL_LAYERS and clock.group(2) in SIGNAL_LAYERS
    result.check("routing layers", ok, f"signals {layers}, clocks {settings.get('clock_layers')}, within Metal1 to Metal5")

    print(f"{result.passed} passed, {result.failed} failed")
    if result.open:
        print(f"open items: {', '.join(result.open)}")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
