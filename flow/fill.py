#!/usr/bin/env python3
"""Tiled Activ, GatPoly and Metal1 to Metal5 fill of a sealed tcm_chip GDS, in its top cell."""

import argparse
import multiprocessing
import sys
import time
from pathlib import Path

import klayout.db as db

EDGE_SEAL = (39, 0)
FEOL_KEEPOUT = [(1, 23), (5, 23), (26, 0), (46, 21)]
NO_METAL_FILL = (160, 0)
TRANS = (26, 0)
SEAL_FEOL = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (28, 0), (31, 0)]


class Pattern:
    """One fill cell: its shapes, its footprint (the step of the grid) and its layers."""

    def __init__(self, layout, name, pitch, shapes):
        self.cell = layout.create_cell(name)
        self.footprint = db.Box(0, 0, *[round(value / layout.dbu) for value in pitch])
        self.area = {}
        for (layer, datatype), (left, bottom, right, top) in shapes:
            box = db.DBox(left, bottom, right, top)
            self.cell.shapes(layout.layer(layer, datatype)).insert(box)
            self.area[(layer, datatype)] = self.area.get((layer, datatype), 0.0) + box.area()
        self.coverage = sum(self.area.values()) / (pitch[0] * pitch[1])


def fail(message):
    print(f"fill: {message}", file=sys.stderr)
    sys.exit(1)


def layer_region(layout, top, spec, box, skip=()):
    """Merged shapes of one layer touching box, from the whole hierarchy less the cells in skip."""
    index = layout.find_layer(*spec)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


TILE_WORK = None


def run_tile(tile_index):
    return TILE_WORK(tile_index)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="tcm_chip")
    parser.add_argument("--tile", type=float, default=300.0, help="side of a processing tile in um")
    parser.add_argument("--metal-target", type=float, default=0.5, help="metal density that the fill aims at in a tile")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="file for the fill shares")
    options = parser.parse_args()

    start = time.monotonic()
    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.source}")
    dbu = layout.dbu

    # Fill stays inside the seal ring.
    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        fail("no seal ring (EdgeSeal) in the layout")
    frame = db.Region(top.begin_shapes_rec(seal_index)).merged().holes()
    if frame.is_empty():
        fail("the seal ring encloses nothing")
    frame_box = frame.bbox()

    # Cell outlines. No device layer may lie over a cell, so Activ and
    # GatPoly fill keep 1.1 um (AFil.c, GFil.d) from every outline. Metal fill
    # goes over standard cells and pads by spacing alone, and stays off the
    # SRAMs below Metal5.
    outlines = db.Region()
    macros = db.Region()
    macro_cells = set()
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith("VIA_") or name == "sealring":
            continue
        outlines.insert(inst.bbox())
        if name.startswith("RM_IHPSG13_"):
            macros.insert(inst.bbox())
            macro_cells.add(inst.cell_index)
    outlines.merge()
    macros.merge()

    # The seal ring's Activ and implant rings reach inside its EdgeSeal.
    seal_feol = db.Region()
    for inst in top.each_inst():
        if layout.cell(inst.cell_index).name != "sealring":
            continue
        for spec in SEAL_FEOL:
            index = layout.find_layer(*spec)
            if index is not None:
                shapes = db.Region(layout.cell(inst.cell_index).begin_shapes_rec(index))
                seal_feol += shapes.transformed(inst.cell_inst.trans)
    seal_feol = seal_feol.sized(round(1.1 / dbu))

    # Patterns. Activ and GatPoly squares share a cell, so that one grid
    # serves both, with a margin of 0.55 um all round, so that any two
    # footprints keep them 1.1 um apart (GFil.d). Smaller and turned cells
    # take what the large one leaves, in narrow strips such as the halos.
    feol = []
    for name, side in (("large", 5.0), ("small", 2.0)):
        pitch = 2 * side + 2.2
        feol.append(Pattern(layout, f"tcm_fill_feol_{name}", (pitch, side + 1.1), [
            ((1, 22), (0.55, 0.55, 0.55 + side, 0.55 + side)),
            ((5, 22), (side + 1.65, 0.55, 2 * side + 1.65, 0.55 + side))]))
        feol.append(Pattern(layout, f"tcm_fill_feol_{name}_turned", (side + 1.1, pitch), [
            ((1, 22), (0.55, 0.55, 0.55 + side, 0.55 + side)),
            ((5, 22), (0.55, side + 1.65, 0.55 + side, 2 * side + 1.65))]))

    # Metal fill in four grades, of which each tile takes the lightest that
    # reaches the target, and a small square for what is left where the
    # grade fell short.
    metals = {1: (8, 0), 2: (10, 0), 3: (30, 0), 4: (50, 0), 5: (67, 0)}
    sides = (3.0, 2.5, 2.0, 1.5)
    grades = {}
    small = {}
    for number, (layer, _) in metals.items():
        grades[number] = [Pattern(layout, f"tcm_fill_m{number}_{round(side * 10)}", (3.5, 3.5),
                                  [((layer, 22), ((3.5 - side) / 2, (3.5 - side) / 2, (3.5 + side) / 2, (3.5 + side) / 2))])
                          for side in sides]
        small[number] = Pattern(layout, f"tcm_fill_m{number}_small", (1.5, 1.5), [((layer, 22), (0.25, 0.25, 1.25, 1.25))])

    # Tiles keep the die's memory and merge time small. Each pattern's tile
    # edges are snapped to its own grid, which starts at the frame's corner,
    # so that no footprint crosses a tile edge and the grids line up.
    origin = frame_box.p1
    tile = round(options.tile / dbu)
    columns = (frame_box.width() + tile - 1) // tile
    rows = (frame_box.height() + tile - 1) // tile
    halo = round(8.0 / dbu)
    def pattern_box(pattern, column, row):
        width, height = pattern.footprint.width(), pattern.footprint.height()
        edges = []
        for index, count, step, start, end in ((column, columns, width, origin.x, frame_box.right),
                                               (row, rows, height, origin.y, frame_box.top)):
            low = start + (index * tile // step) * step
            high = start + ((index + 1) * tile // step) * step if index + 1 < count else end + step
            edges.append((low, high))
        return db.Region(db.Box(edges[0][0], edges[1][0], edges[0][1], edges[1][1]))

    def fill(target, pattern, region):
        """Fills region, and returns what the footprints left of it."""
        remaining = db.Region()
        if region.is_empty():
            return remaining
        target.fill_region(region, pattern.cell.cell_index(), pattern.footprint, origin, remaining, db.Vector())
        return remaining

    def fill_tile(tile_index):
        """Fill of one tile, as instance arrays of the pattern cells."""
        column, row = tile_index
        target = layout.cell(scratch)
        box = db.Box(origin.x + column * tile, origin.y + row * tile,
                     origin.x + (column + 1) * tile, origin.y + (row + 1) * tile)
        wide = box.enlarged(halo, halo)
        area = frame & db.Region(wide)
        if area.is_empty():
            return []

        # Activ and GatPoly, off the cells
        keepout = outlines.interacting(db.Region(wide)).sized(round(1.1 / dbu)) + seal_feol.interacting(db.Region(wide))
        for spec in FEOL_KEEPOUT:
            keepout += layer_region(layout, top, spec, wide).sized(round(1.5 / dbu))
        left = area - keepout
        for pattern in feol:
            left = fill(target, pattern, left & pattern_box(pattern, column, row))

        # Metal1 to Metal5 by spacing: a footprint's margin of 0.25 um or
        # more and 0.2 um around the metal clear M1Fil.c (0.42 um). No
        # square is under 1 um (M1Fil.a1).
        for number, spec in metals.items():
            skip = macro_cells if number < 5 else ()
            keepout = layer_region(layout, top, spec, wide, skip) + layer_region(layout, top, (spec[0], 2), wide, skip)
            keepout = keepout.sized(round(0.2 / dbu))
            keepout += layer_region(layout, top, (spec[0], 23), wide) + layer_region(layout, top, (spec[0], 24), wide)
            keepout += layer_region(layout, top, TRANS, wide).sized(round(1.0 / dbu))
            keepout += layer_region(layout, top, NO_METAL_FILL, wide)
            if number < 5:
                keepout += macros.interacting(db.Region(wide)).sized(round(1.0 / dbu))

            # The global limits are 35 to 60 %, and the local ones 25 to
            # 75 % in any 800 um window.
            inside = db.Region(box) & frame
            if number < 5:
                inside -= macros
            free = (inside - keepout).area()
            if free == 0:
                continue
            wanted = options.metal_target * inside.area() - (layer_region(layout, top, spec, box, skip) & inside).area()
            if wanted <= 0:
                continue
            chosen = next((pattern for pattern in reversed(grades[number]) if pattern.coverage * free >= wanted), grades[number][0])
            region = (area - keepout) & pattern_box(chosen, column, row)
            left = fill(target, chosen, region)
            placed = chosen.coverage * ((region - left) & db.Region(box)).area()
            if placed < wanted:
                fill(target, small[number], left & pattern_box(small[number], column, row))

        arrays = []
        for inst in target.each_inst():
            array = inst.cell_inst
            arrays.append((array.cell_index, array.trans.rot, array.trans.disp.x, array.trans.disp.y,
                           array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb))
        target.clear_insts()
        return arrays

    # Workers are forked with the layout loaded, and each fills its tiles
    # into a scratch cell of its own copy. The arrays go into the top cell
    # here.
    scratch = layout.create_cell("tcm_fill_scratch").cell_index()
    tiles = [(column, row) for row in range(rows) for column in range(columns)]
    global TILE_WORK
    TILE_WORK = fill_tile
    with multiprocessing.get_context("fork").Pool(options.threads) as pool:
        for done, arrays in enumerate(pool.imap_unordered(run_tile, tiles), 1):
            for index, rot, x, y, ax, ay, bx, by, na, nb in arrays:
                top.insert(db.CellInstArray(index, db.Trans(rot, False, x, y), db.Vector(ax, ay), db.Vector(bx, by), na, nb))
            if done % columns == 0:
                print(f"fill: {done} of {len(tiles)} tiles, {time.monotonic() - start:.0f} s", flush=True)
    layout.delete_cell(scratch)

    # fill_region places arrays
    every_pattern = {pattern.cell.cell_index(): pattern for pattern in [*feol, *sum(grades.values(), []), *small.values()]}
    placed = {}
    for inst in top.each_inst():
        pattern = every_pattern.get(inst.cell_index)
        if pattern is not None:
            placed[pattern] = placed.get(pattern, 0) + inst.cell_inst.size()

    # Fill added, as a share of the seal ring's inside. The kit's density
    # deck judges the totals.
    frame_area = frame.area() * dbu * dbu
    lines = []
    for name, layer, patterns in [("Activ", (1, 22), feol), ("GatPoly", (5, 22), feol)] + [
            (f"Metal{number}", (spec[0], 22), [*grades[number], small[number]]) for number, spec in metals.items()]:
        filled = sum(placed.get(pattern, 0) * pattern.area.get(layer, 0.0) for pattern in patterns)
        lines.append(f"{name} fill {100 * filled / frame_area:.1f} %")
    print("\n".join(f"fill: {line}" for line in lines))
    if options.report:
        Path(options.report).write_text("\n".join(lines) + "\n")

    # Patterns that no tile took would stand as top cells of their own.
    for pattern in every_pattern.values():
        if pattern not in placed:
            layout.delete_cell(pattern.cell.cell_index())
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [options.top]:
        fail(f"top cells {' '.join(tops)} after the fill")

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_max_vertex_count = 4000
    layout.write(options.out, save)
    print(f"fill: {options.out} in {time.monotonic() - start:.0f} s")
    for pattern, count in placed.items():
        print(f"fill: {pattern.cell.name} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
