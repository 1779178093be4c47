#!/usr/bin/env python3
"""Maps of the static drop on each core rail and tables of the worst instances."""

import argparse
import csv
import re
import struct
import sys
import textwrap
import zlib
from pathlib import Path

import numpy as np

from check_clock_ir import output_pins, read_def

# plasma-like colour ramp, from no drop to the scale's top
RAMP = [(0.0, (13, 8, 135)), (0.25, (126, 3, 168)), (0.5, (204, 71, 120)), (0.75, (248, 149, 64)), (1.0, (240, 249, 33))]
EMPTY = (48, 48, 48)
# cells without current of their own, left out of the tables
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|Filler|Corner)|bondpad")
OUTLINE = (255, 255, 255)


def fail(message):
    print(f"ir maps: {message}", file=sys.stderr)
    sys.exit(1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def colour(values):
    """RGB of values from 0 to 1 on the ramp."""
    points = [point for point, _ in RAMP]
    rgb = np.zeros(values.shape + (3,))
    for channel in range(3):
        rgb[..., channel] = np.interp(values, points, [stop[channel] for _, stop in RAMP])
    return rgb.astype(np.uint8)


def macro_sizes(lef_files):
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
    """Die side, macro outlines, the keep-out and each supply net's pin boxes, in um."""
    text = Path(path).read_text()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / unit for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    boxes = []
    for name, master, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                                 text, re.M):
        if master in sizes and master.startswith("RM_"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height))
    keepouts = [tuple(float(value) / unit for value in match)
                for match in re.findall(r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if not net:
            continue
        for (x0, y0, x1, y1, x, y) in re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                 r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            pins.setdefault(net.group(1), []).append(((int(x) + int(x0)) / unit, (int(y) + int(y0)) / unit,
                                                      (int(x) + int(x1)) / unit, (int(y) + int(y1)) / unit))
    return die, boxes, keepouts, pins


def read_drops(path, nominal, masters):
    """Worst drop of each instance on the net, with its place."""
    if not path.is_file():
        fail(f"missing file {path}")
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column '{field}'")
        for row in reader:
            try:
                drop = abs(float(row["Voltage"]) - nominal)
                x, y = float(row["X location"]), float(row["Y location"])
            except (TypeError, ValueError):
                fail(f"{path}: unreadable line {reader.line_num}")
            inst = row["Instance"].replace("\\", "")
            if inst not in masters:
                fail(f"{path}: instance {inst} is not in the layout")
            if inst not in drops or drop > drops[inst][0]:
                drops[inst] = (drop, x, y)
    if not drops:
        fail(f"{path} holds no voltage")
    return drops


def draw(die, drops, top, boxes, keepouts, sources, pixel):
    width = int(np.ceil((die[2] - die[0]) / pixel))
    worst = np.full((width, width), -1.0)
    for drop, x, y in drops.values():
        column = min(width - 1, max(0, int((x - die[0]) / pixel)))
        row = min(width - 1, max(0, int((die[3] - y) / pixel)))
        worst[row, column] = max(worst[row, column], drop)
    image = colour(np.clip(worst / top, 0.0, 1.0))
    image[worst < 0] = EMPTY

    def place(x, y):
        return (min(width - 1, max(0, int((die[3] - y) / pixel))), min(width - 1, max(0, int((x - die[0]) / pixel))))

    for x0, y0, x1, y1 in boxes + keepouts:
        row1, column0 = place(x0, y0)
        row0, column1 = place(x1, y1)
        image[row0, column0:column1 + 1] = OUTLINE
        image[row1, column0:column1 + 1] = OUTLINE
        image[row0:row1 + 1, column0] = OUTLINE
        image[row0:row1 + 1, column1] = OUTLINE
    for x0, y0, x1, y1 in sources:
        row1, column0 = place(x0, y0)
        row0, column1 = place(x1, y1)
        image[row0:row1 + 1, column0:column1 + 1] = OUTLINE

    # colour bar on the right, no drop at the bottom
    bar = np.zeros((width, 16, 3), dtype=np.uint8)
    bar[:, 4:] = colour(np.linspace(1.0, 0.0, width))[:, None, :]
    return np.concatenate([image, bar], axis=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power", required=True, help="instance power table of the workload")
    parser.add_argument("--scale", type=float, required=True, help="factor on the workload's power")
    parser.add_argument("--pixel", type=float, default=8.0, help="um a pixel")
    parser.add_argument("--rows", type=int, default=10, help="instances in each table")
    parser.add_argument("--run", required=True, help="name of the layout run, for the captions")
    parser.add_argument("--commit", required=True, help="commit of the layout run, for the captions")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in [options.def_file, options.power, *options.lef]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    masters, supplies, clock_pins = read_def(options.def_file)
    outputs = output_pins(options.lef)
    clock_cells = {inst for inst, pin in clock_pins
                   if pin in outputs.get(masters.get(inst, ""), ()) and re.match(r"sg13g2_[a-z]", masters[inst])}
    die, boxes, keepouts, pins = read_layout(options.def_file, macro_sizes(options.lef))

    watts = 0.0
    with open(options.power, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row["cell"].startswith("sg13g2_IOPad"):
                watts += float(row["total_w"])
    power_mw = 1e3 * options.scale * watts

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    tables = []
    for net in options.nets:
        if net not in supplies:
            fail(f"no supply net {net} in {options.def_file}")
        nominal = options.supply if supplies[net] == "POWER" else 0.0
        drops = read_drops(Path(options.ir) / f"{net}.voltage.csv", nominal, masters)
        ranked = sorted(drops, key=lambda inst: -drops[inst][0])
        clocks = [inst for inst in ranked if inst in clock_cells]
        worst = drops[ranked[0]][0]
        top = max(worst, 1e-6)
        write_png(out / f"ir_maps_{net.lower()}.png", draw(die, drops, top, boxes, keepouts, pins.get(net, []), options.pixel))

        clock_worst = f"{1e3 * drops[clocks[0]][0]:.2f} mV at {clocks[0]} ({masters[clocks[0]]})" if clocks else "no clock cell"
        summary.append(f"{net} worst {1e3 * worst:.2f} mV ({100 * worst / options.supply:.3f}% of {options.supply} V) "
                       f"at {ranked[0]}; clock cells worst {clock_worst}")

        caption = (f"Static drop on {net} at {options.scale:g} times the virus power ({power_mw:.1f} mW of core "
                   f"cells and SRAMs), run {options.run} at commit {options.commit}. The colour runs from no drop "
                   f"(dark blue) to the worst drop, {1e3 * worst:.2f} mV (yellow), in {options.pixel:g} um squares. "
                   f"White outlines are the SRAMs and the keep-out, white squares the {net} pads.")
        lines = [f".. figure:: ir_maps_{net.lower()}.png", "", *textwrap.wrap(caption, 76, initial_indent="   ",
                                                                           subsequent_indent="   "), "",
                 f".. list-table:: Worst instances on {net}, run {options.run}", "   :header-rows: 1", "",
                 "   * - instance", "     - cell", "     - x, y (um)", "     - drop (mV)"]
        drawing = [inst for inst in ranked if not PHYSICAL.match(masters[inst])]
        listed = drawing[:options.rows] + [inst for inst in clocks[:3] if inst not in drawing[:options.rows]]
        for inst in listed:
            drop, x, y = drops[inst]
            lines += [f"   * - ``{inst}``", f"     - {masters[inst]}{' (clock)' if inst in clock_cells else ''}",
                      f"     - {x:.0f}, {y:.0f}", f"     - {1e3 * drop:.2f}"]
        tables.append("\n".join(lines))

    generator = "scripts/ir_maps.py"
    (out / "ir_maps.rst").write_text(f".. Generated by {generator} from run {options.run}; regenerate with make ir-maps-record.\n\n"
                                     + "\n\n".join(tables) + "\n")
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
