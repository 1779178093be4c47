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
PAPER = (255, 255, 255)
INK = (0, 0, 0)
MARKER = (0, 255, 255)

# 5x7 glyphs from ' ' to 'z', five columns each, bit 0 at the top
GLYPHS = """
0000000000 00005f0000 0007000700 147f147f14 242a7f2a12 2313086462 3649552250 0005030000
001c224100 0041221c00 082a1c2a08 08083e0808 0050300000 0808080808 0060600000 2010080402
3e5149453e 00427f4000 4261514946 2141454b31 1814127f10 2745454539 3c4a494930 0171090503
3649494936 064949291e 0036360000 0056360000 0008142241 1414141414 4122140800 0201510906
324979413e 7e1111117e 7f49494936 3e41414122 7f4141221c 7f49494941 7f09090101 3e41415132
7f0808087f 00417f4100 2040413f01 7f08142241 7f40404040 7f0204027f 7f0408107f 3e4141413e
7f09090906 3e4151215e 7f09192946 4649494931 01017f0101 3f4040403f 1f2040201f 7f2018207f
6314081463 0304780403 6151494543 00007f4141 0204081020 41417f0000 0402010204 4040404040
0001020400 2054545478 7f48444438 3844444420 384444487f 3854545418 087e090102 081454543c
7f08040478 00447d4000 2040443d00 007f102844 00417f4000 7c04180478 7c08040478 3844444438
7c14141408 081414187c 7c08040408 4854545420 043f444020 3c4040207c 1c2040201c 3c4030403c
4428102844 0c5050503c 4464544c44
""".split()
FONT = {chr(32 + index): [int(glyph[2 * column:2 * column + 2], 16) for column in range(5)]
        for index, glyph in enumerate(GLYPHS)}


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


def text_size(text, scale):
    return 6 * scale * len(text) - scale, 7 * scale


def put_text(image, left, top, text, ink, scale):
    """Writes text with its top left corner at the pixel given, clipped to the image."""
    for index, character in enumerate(text):
        columns = FONT.get(character, FONT["?"])
        bits = np.array([[(column >> row) & 1 for column in columns] for row in range(7)], dtype=bool)
        bits = np.kron(bits, np.ones((scale, scale), dtype=bool))
        row0, column0 = top, left + 6 * scale * index
        rows = slice(max(row0, 0), min(row0 + bits.shape[0], image.shape[0]))
        columns_cut = slice(max(column0, 0), min(column0 + bits.shape[1], image.shape[1]))
        if rows.start >= rows.stop or columns_cut.start >= columns_cut.stop:
            continue
        window = bits[rows.start - row0:rows.stop - row0, columns_cut.start - column0:columns_cut.stop - column0]
        image[rows, columns_cut][window] = ink


def fill(image, row0, column0, row1, column1, rgb):
    image[max(row0, 0):max(row1, 0), max(column0, 0):max(column1, 0)] = rgb


def frame(image, row0, column0, row1, column1, rgb, thickness):
    fill(image, row0, column0, row0 + thickness, column1, rgb)
    fill(image, row1 - thickness, column0, row1, column1, rgb)
    fill(image, row0, column0, row1, column0 + thickness, rgb)
    fill(image, row0, column1 - thickness, row1, column1, rgb)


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
    """Die side, macro outlines, the keep-out and each supply net's pins with the pad under each, in um."""
    text = Path(path).read_text()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    if not unit or not area:
        fail(f"{path} has no UNITS or DIEAREA")
    unit = float(unit.group(1))
    die = [float(value) / unit for value in area.groups()]

    # macros and the placement of every instance
    boxes = []
    places = {}
    for name, master, x, y, orient in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                                 text, re.M):
        places[name.replace("\\", "")] = (float(x) / unit, float(y) / unit)
        if master in sizes and master.startswith("RM_"):
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height))
    keepouts = [tuple(float(value) / unit for value in match)
                for match in re.findall(r"^\s*-\s+PLACEMENT\s+RECT\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)]

    # instances on each supply net
    members = {}
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        net = re.match(r"\s*-\s+(\S+)", statement)
        if net:
            head = statement.split("+", 1)[0]
            members[net.group(1)] = {inst.replace("\\", "") for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                     if inst not in ("PIN", "*")}

    # supply pins, named after the pad instance they stand on
    # A bond pad is named after its pad cell (IO_BOND_<pad>), so the label
    # gives the pad cell where there is one.
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if not net:
            continue
        pin = re.match(r"\s*-\s+(\S+)", statement).group(1)
        for (x0, y0, x1, y1, x, y) in re.findall(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                 r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = ((int(x) + int(x0)) / unit, (int(y) + int(y0)) / unit, (int(x) + int(x1)) / unit, (int(y) + int(y1)) / unit)
            label = pin
            for inst in sorted(members.get(net.group(1), ())):
                if inst in places and box[0] <= places[inst][0] <= box[2] and box[1] <= places[inst][1] <= box[3]:
                    label = inst[len("IO_BOND_"):] if inst.startswith("IO_BOND_") and inst[len("IO_BOND_"):] in places else inst
                    break
            pins.setdefault(net.group(1), []).append((label, box))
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


def read_power(path):
    """Total power of the core cells and SRAMs in the table, in W."""
    watts = 0.0
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for field in ("cell", "total_w"):
            if field not in (reader.fieldnames or []):
                fail(f"{path} has no column '{field}'")
        for row in reader:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                fail(f"{path}: unreadable line {reader.line_num}")
            if not (row["cell"] or "").startswith("sg13g2_IOPad"):
                watts += power
    return watts


def ticks(top):
    """Round mV steps for the colour bar, about five of them."""
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50, 100, 200, 500):
        if top / step <= 6:
            break
    return [step * index for index in range(int(top / step + 1e-9) + 1)]


def spread(spans, gap):
    """Moves spans (start, size) apart along one axis, in their order, so that none overlaps the one before."""
    placed = []
    for start, size in spans:
        if placed and start < placed[-1][0] + placed[-1][1] + gap:
            start = placed[-1][0] + placed[-1][1] + gap
        placed.append((start, size))
    return [start for start, _ in placed]


def draw(net, die, drops, worst_inst, top, boxes, keepouts, pads, pixel, map_width, title):
    squares = int(np.ceil((die[2] - die[0]) / pixel))
    zoom = max(1, int(np.ceil(map_width / squares)))
    side = squares * zoom
    label_scale, title_scale = 3, 4

    # page: title, pad labels round the die, colour bar on the right, legend below
    widths = [text_size(label, label_scale)[0] for label, _ in pads] or [0]
    band = max(widths) + 40
    left, top_edge = 24 + band, 24 + 3 * 7 * title_scale + 2 * 8 * label_scale + 40
    bar_left = left + side + band + 30
    page_width = bar_left + max(52 + text_size("00.00", label_scale)[0], text_size("drop (mV)", label_scale)[0]) + 24
    page_height = top_edge + side + 2 * 8 * label_scale + 40 + 3 * 10 * label_scale + 24
    page = np.full((page_height, page_width, 3), PAPER, dtype=np.uint8)
    put_text(page, 24, 24, title, INK, title_scale)

    # drop map, worst drop of each square
    grid = np.full((squares, squares), -1.0)
    for drop, x, y in drops.values():
        column = min(squares - 1, max(0, int((x - die[0]) / pixel)))
        row = min(squares - 1, max(0, int((die[3] - y) / pixel)))
        grid[row, column] = max(grid[row, column], drop)
    image = colour(np.clip(grid / top, 0.0, 1.0))
    image[grid < 0] = EMPTY
    image = np.repeat(np.repeat(image, zoom, axis=0), zoom, axis=1)

    def place(x, y):
        return (int(round((die[3] - y) / pixel * zoom)), int(round((x - die[0]) / pixel * zoom)))

    for x0, y0, x1, y1 in boxes + keepouts:
        row1, column0 = place(x0, y0)
        row0, column1 = place(x1, y1)
        frame(image, row0, column0, row1, column1, OUTLINE, 2)
    page[top_edge:top_edge + side, left:left + side] = image
    frame(page, top_edge - 1, left - 1, top_edge + side + 1, left + side + 1, INK, 1)

    # pads of the rail, labelled outside the die edge with leaders
    sides = {"left": [], "right": [], "bottom": [], "top": []}
    for label, (x0, y0, x1, y1) in pads:
        row1, column0 = place(x0, y0)
        row0, column1 = place(x1, y1)
        box = (row0 + top_edge, column0 + left, row1 + top_edge, column1 + left)
        fill(page, *box, OUTLINE)
        frame(page, *box, INK, 1)
        distance = {"left": box[1] - left, "right": left + side - box[3],
                    "top": box[0] - top_edge, "bottom": top_edge + side - box[2]}
        sides[min(distance, key=distance.get)].append((label, box))
    height = 7 * label_scale
    for edge in ("left", "right"):
        here = sorted(sides[edge], key=lambda pad: pad[1][0] + pad[1][2])
        rows = spread([((box[0] + box[2]) // 2 - height // 2, height) for _, box in here], 6)
        for (label, box), row in zip(here, rows):
            width = text_size(label, label_scale)[0]
            middle, level = (box[0] + box[2]) // 2, row + height // 2
            if edge == "left":
                put_text(page, left - 16 - width, row, label, INK, label_scale)
                fill(page, level - 1, left - 12, level + 1, left + 1, INK)
                fill(page, min(level, middle) - 1, left - 1, max(level, middle) + 1, left + 1, INK)
                fill(page, middle - 1, left, middle + 1, box[1], INK)
            else:
                put_text(page, left + side + 16, row, label, INK, label_scale)
                fill(page, level - 1, left + side - 1, level + 1, left + side + 12, INK)
                fill(page, min(level, middle) - 1, left + side - 1, max(level, middle) + 1, left + side + 1, INK)
                fill(page, middle - 1, box[3], middle + 1, left + side, INK)
    for edge in ("top", "bottom"):
        ends = []
        for label, box in sorted(sides[edge], key=lambda pad: pad[1][1] + pad[1][3]):
            width = text_size(label, label_scale)[0]
            middle = (box[1] + box[3]) // 2
            column = middle - width // 2
            line = next((index for index, end in enumerate(ends) if column > end + 12), len(ends))
            ends[line:line + 1] = [column + width]
            offset = 16 + line * (height + 8)
            if edge == "top":
                put_text(page, column, top_edge - offset - height, label, INK, label_scale)
                fill(page, top_edge - offset + 4, middle - 1, box[0], middle + 1, INK)
            else:
                put_text(page, column, top_edge + side + offset, label, INK, label_scale)
                fill(page, box[2], middle - 1, top_edge + side + offset - 4, middle + 1, INK)

    # worst spot: ring, cross and its drop and place
    drop, x, y = drops[worst_inst]
    row, column = place(x, y)
    row, column = row + top_edge, column + left
    rows, columns = np.ogrid[:page_height, :page_width]
    distance = np.hypot(rows - row, columns - column)
    page[(distance >= 15) & (distance < 24)] = INK
    page[(distance >= 16) & (distance < 23)] = MARKER
    for row0, column0, row1, column1 in ((-1, -36, 1, -10), (-1, 10, 1, 36), (-36, -1, -10, 1), (10, -1, 36, 1)):
        fill(page, row + row0 - 1, column + column0 - 1, row + row1 + 1, column + column1 + 1, INK)
        fill(page, row + row0, column + column0, row + row1, column + column1, MARKER)
    lines = [f"worst {1e3 * drop:.2f} mV", f"at {x:.0f}, {y:.0f} um"]
    width = max(text_size(line, label_scale)[0] for line in lines) + 16
    depth = len(lines) * (height + 6) + 10
    box_column = column + 44 if column + 44 + width < left + side else column - 44 - width
    box_row = min(max(row - depth // 2, top_edge + 4), top_edge + side - depth - 4)
    fill(page, box_row, box_column, box_row + depth, box_column + width, INK)
    frame(page, box_row, box_column, box_row + depth, box_column + width, MARKER, 2)
    for index, line in enumerate(lines):
        put_text(page, box_column + 8, box_row + 8 + index * (height + 6), line, PAPER, label_scale)

    # colour bar in mV, no drop at the bottom
    page[top_edge:top_edge + side, bar_left:bar_left + 36] = colour(np.linspace(1.0, 0.0, side))[:, None, :]
    frame(page, top_edge - 1, bar_left - 1, top_edge + side + 1, bar_left + 37, INK, 1)
    put_text(page, bar_left, top_edge - 24 - height, "drop (mV)", INK, label_scale)
    values = [value for value in ticks(1e3 * top) if 1e3 * top - value > 0.06 * 1e3 * top] + [1e3 * top]
    for value in values:
        row = top_edge + int(round((1.0 - value / (1e3 * top)) * (side - 1)))
        fill(page, row - 1, bar_left + 36, row + 1, bar_left + 46, INK)
        name = f"{value:.2f}" if value == values[-1] else f"{value:g}"
        put_text(page, bar_left + 52, row - height // 2, name, INK, label_scale)

    # legend and a 500 um scale
    row = top_edge + side + 2 * 8 * label_scale + 40
    legend = [f"{pixel:g} um squares, grey: no cell", "white outlines: SRAMs and keep-out",
              f"white squares: {net} pads (labelled), ring: worst drop"]
    for index, line in enumerate(legend):
        put_text(page, left, row + index * 10 * label_scale, line, INK, label_scale)
    length = int(round(500 / pixel * zoom))
    column = left + side - length
    fill(page, row + 10, column, row + 14, column + length, INK)
    fill(page, row + 2, column, row + 22, column + 2, INK)
    fill(page, row + 2, column + length - 2, row + 22, column + length, INK)
    put_text(page, column + length // 2 - text_size("500 um", label_scale)[0] // 2, row + 28, "500 um", INK, label_scale)
    return page


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power", required=True, help="instance power table of the workload")
    parser.add_argument("--scale", type=float, required=True, help="factor on the workload's power")
    parser.add_argument("--pixel", type=float, default=8.0, help="um a square of the map")
    parser.add_argument("--map-width", type=int, default=1100, help="least width of the die on the map, in pixels")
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
    power_mw = 1e3 * options.scale * read_power(options.power)

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = []
    tables = []
    for net in options.nets:
        if net not in supplies:
            fail(f"no supply net {net} in {options.def_file}")
        if not pins.get(net):
            fail(f"net {net} has no pin in {options.def_file}")
        nominal = options.supply if supplies[net] == "POWER" else 0.0
        drops = read_drops(Path(options.ir) / f"{net}.voltage.csv", nominal, masters)
        ranked = sorted(drops, key=lambda inst: -drops[inst][0])
        clocks = [inst for inst in ranked if inst in clock_cells]
        worst = drops[ranked[0]][0]
        top = max(worst, 1e-6)
        title = f"Static drop on {net}, {options.scale:g} x virus power, run {options.run} ({options.commit})"
        page = draw(net, die, drops, ranked[0], top, boxes, keepouts, pins[net], options.pixel, options.map_width, title)
        write_png(out / f"ir_maps_{net.lower()}.png", page)

        clock_worst = f"{1e3 * drops[clocks[0]][0]:.2f} mV at {clocks[0]} ({masters[clocks[0]]})" if clocks else "no clock cell"
        summary.append(f"{net} worst {1e3 * worst:.2f} mV ({100 * worst / options.supply:.3f}% of {options.supply} V) "
                       f"at {ranked[0]}; clock cells worst {clock_worst}")

        x, y = drops[ranked[0]][1:]
        caption = (f"Static drop on {net} at {options.scale:g} times the virus power ({power_mw:.1f} mW of core "
                   f"cells and SRAMs), run {options.run} at commit {options.commit}. Each {options.pixel:g} um square "
                   f"shows the worst drop of its cells on a colour bar in mV, from no drop (dark blue) to the worst "
                   f"drop, {1e3 * worst:.2f} mV (yellow), and grey squares hold no cell. White outlines are the SRAMs "
                   f"and the keep-out, white squares the {net} pads, labelled with their pad instances on the die "
                   f"edge. A cyan ring marks the worst drop at {x:.0f}, {y:.0f} um, and a bar below the map gives "
                   f"500 um.")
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
