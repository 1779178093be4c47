#!/usr/bin/env python3
"""Picture of an ECO's layout with the cells that it added marked."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_maps import fill, frame, macro_sizes, put_text, text_size, write_png  # noqa: E402

PLACEMENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def fail(message):
    print(f"eco image: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = Path(path).read_text()
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    if not unit or not area:
        fail(f"{path} has no UNITS or DIEAREA")
    unit = float(unit.group(1))
    cells = {name.replace("\\", ""): (master, float(x) / unit, float(y) / unit, orient)
             for name, master, x, y, orient in PLACEMENT.findall(text)}
    if not cells:
        fail(f"{path} places no cells")
    return [float(value) / unit for value in area.groups()], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
    parser.add_argument("--final", required=True, help="DEF of the layout after it")
    parser.add_argument("--patch", required=True, help="the ECO's edit report, which names the patch's cells")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, start = read_def(arguments.start)
    _, final = read_def(arguments.final)
    report = Path(arguments.patch).read_text()
    if "cells added" not in report:
        fail(f"{arguments.patch} is not an edit report")
    added = {name: cell for name, cell in final.items()
             if name not in start and not cell[0].startswith(("sg13g2_fill", "sg13g2_decap"))}
    patch = {name for name in added if name.startswith("eco1_") or "input_map" in name}
    repair = set(added) - patch

    # 1 pixel a 2 um square, grey by cell count
    pixel = 2.0
    width = int((die[2] - die[0]) / pixel)
    margin_top, margin_side, margin_bottom = 90, 40, 120
    image = np.full((width + margin_top + margin_bottom, width + 2 * margin_side, 3), 255, dtype=np.uint8)
    density = np.zeros((width, width))
    for name, (master, x, y, _) in final.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap", "RM_", "sg13g2_IOPad", "bondpad", "sg13g2_Corner", "sg13g2_Filler")):
            continue
        column, row = int((x - die[0]) / pixel), int((die[3] - y) / pixel)
        if 0 <= row < width and 0 <= column < width:
            density[row, column] += 1
    shade = (235 - np.clip(density * 60, 0, 120)).astype(np.uint8)
    image[margin_top:margin_top + width, margin_side:margin_side + width] = shade[..., None]

    def to_pixel(x, y):
        return margin_top + int((die[3] - y) / pixel), margin_side + int((x - die[0]) / pixel)

    for name, (master, x, y, orient) in final.items():
        if master in sizes and master.startswith("RM_"):
            macro_width, macro_height = sizes[master]
            row1, column0 = to_pixel(x, y)
            row0, column1 = to_pixel(x + macro_width, y + macro_height)
            fill(image, row0, column0, row1, column1, (200, 200, 215))
            frame(image, row0, column0, row1, column1, (90, 90, 110), 2)
    frame(image, margin_top, margin_side, margin_top + width, margin_side + width, (0, 0, 0), 2)

    for names, ink, size in ((repair, (30, 90, 230), 3), (patch, (220, 30, 30), 4)):
        for name in names:
            _, x, y, _ = final[name]
            row, column = to_pixel(x, y)
            fill(image, row - size, column - size, row + size, column + size, ink)

    put_text(image, margin_side, 20, arguments.title, (0, 0, 0), 3)
    legend_top = margin_top + width + 20
    entries = ((f"{len(patch)} cells of the patch", (220, 30, 30)), (f"{len(repair)} cells added by repair", (30, 90, 230)),
               ("SRAM", (200, 200, 215)))
    left = margin_side
    for label, ink in entries:
        fill(image, legend_top, left, legend_top + 21, left + 21, ink)
        put_text(image, left + 32, legend_top, label, (0, 0, 0), 3)
        left += 32 + text_size(label, 3)[0] + 50
    put_text(image, margin_side, legend_top + 45, "grey: standard cells of release 1.1, darker where denser", (0, 0, 0), 3)
    write_png(arguments.out, image)
    print(f"eco image: {len(patch)} patch cells and {len(repair)} repair cells marked, {image.shape[1]} x {image.shape[0]} pixels")


if __name__ == "__main__":
    main()
