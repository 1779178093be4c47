#!/usr/bin/env python3
"""Stream a tcm_chip DEF to GDS with the kit's cell, pad and SRAM layouts."""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell, pad and macro")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", default="tcm_chip")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    for path in [options.def_file, options.map, *options.lef, *options.gds]:
        if not Path(path).is_file():
            fail(f"missing file {path}")

    # Absolute LEF paths, and none picked up beside the DEF: a LEF path that
    # does not resolve only warns, and the GDS then has no vias.
    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.map_file = str(Path(options.map).resolve())
    config.lef_files = [str(Path(path).resolve()) for path in options.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_net_names = True
    config.produce_inst_names = True
    config.macro_resolution_mode = 2
    load.lefdef_config = config

    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        fail(f"no cell {options.top} in {options.def_file}")

    # cell layouts fill the ghost cells that the DEF left
    for path in options.gds:
        layout.read(str(Path(path).resolve()))

    # A cell that the DEF places and no layout filled stops the run. Some
    # cells inside the SRAMs are empty in the kit's own files.
    used = set(top.called_cells()) | {top.cell_index()}
    placed = {inst.cell_index for inst in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_ghost_cell() or (index in placed and layout.cell(index).is_empty()))
    if empty:
        fail(f"{len(empty)} cells without layout, such as {' '.join(empty[:10])}")
    # A via that the reader could not resolve is dropped with a warning only.
    vias = [index for index in used if layout.cell(index).name.startswith("VIA_")]
    placed_vias = sum(inst.cell_inst.size() for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("VIA_"))
    with open(options.def_file) as handle:
        routed = any("+ ROUTED" in line for line in handle)
    print(f"gds: {len(used)} cells, {len(vias)} via kinds, {placed_vias} vias placed")
    if routed and not placed_vias:
        fail("the DEF is routed and the GDS has no via")

    # Cells from the kit's libraries that the design does not use are
    # dropped. Pruning keeps a cell that the design uses, where deleting the
    # tree would take the pads along.
    for index in [index for index in layout.each_top_cell() if index != top.cell_index()]:
        layout.prune_cell(index, -1)
    tops = [layout.cell(index).name for index in layout.each_top_cell()]
    if tops != [options.top]:
        fail(f"top cells {' '.join(tops)} after pruning")
    pads = sum(1 for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("sg13g2_IOPad"))

    # every component of the DEF, once
    with open(options.def_file) as handle:
        components = next(int(line.split()[1]) for line in handle if line.startswith("COMPONENTS "))
    cells = sum(1 for inst in top.each_inst() if not layout.cell(inst.cell_index).name.startswith("VIA_"))
    if cells != components:
        fail(f"{cells} cells in the top cell for {components} components of the DEF")

    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_max_vertex_count = 4000
    layout.write(options.out, save)
    box = top.dbbox()
    print(f"gds: {options.out}, top {options.top}, {box.width():.1f} x {box.height():.1f} um, {pads} pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
