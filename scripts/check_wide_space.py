#!/usr/bin/env python3
"""Space beside wide TopMetal2 lines in the chip's GDS.

The SG13G2 layout rules (section TopMetal2, rule TM2.bR) ask for 5.0 um of
space between TopMetal2 lines where at least one of them is wider than
5.0 um and their parallel run is more than 50.0 um, outside inductor
regions. Sign-off's DRC runs the kit's deck, whose check of this rule does
not report two wide lines that face each other (two 10 um lines 3 um apart
pass it); this check stands in for that rule as the layout rules state it.

Every pair of TopMetal2 edges less than the space apart with a parallel run
over the given length is taken, and kept where one of its two edges lies
on a part of TopMetal2 wider than the width limit for more than that run.
Any pair kept fails the check; so does a GDS without TopMetal2.

Run with the Python that has KLayout's module ($PYTHON_EXE).
"""

import argparse
import sys

import klayout.db as db


def layer_spec(text):
    number, datatype = text.split("/")
    return int(number), int(datatype)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell (default: the GDS's only top cell)")
    parser.add_argument("--layer", type=layer_spec, default=(134, 0), help="TopMetal2 drawing")
    parser.add_argument("--inductor", type=layer_spec, default=(27, 0), help="inductor regions, left out")
    parser.add_argument("--width", type=float, default=5.0, help="a line wider than this is wide (um)")
    parser.add_argument("--space", type=float, default=5.0, help="space beside a wide line (um)")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run above which the space holds (um)")
    parser.add_argument("--report", help="file for the pairs found")
    parser.add_argument("--plant", action="store_true",
                        help="add two 10 um lines 3 um apart and 100 um long below the die, for the bad-input test")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"check_wide_space: no cell {args.top} in {args.gds}")
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            sys.exit(f"check_wide_space: {len(tops)} top cells in {args.gds}; name one with --top")
        top = layout.cell(tops[0])
    dbu = layout.dbu

    def units(um):
        return int(round(um / dbu))

    metal = layout.find_layer(*args.layer)
    if metal is None:
        sys.exit(f"check_wide_space: no layer {args.layer[0]}/{args.layer[1]} in {args.gds}")
    if args.plant:
        box = top.bbox()
        y = box.bottom - units(200.0)
        top.shapes(metal).insert(db.Box(box.left, y, box.left + units(100.0), y + units(10.0)))
        top.shapes(metal).insert(db.Box(box.left, y + units(13.0), box.left + units(100.0), y + units(23.0)))
        print(f"planted: two 10 um lines 3 um apart with their gap at "
              f"({(box.left + units(50.0)) * dbu:.2f}, {(y + units(11.5)) * dbu:.2f}) um")

    lines = db.Region(top.begin_shapes_rec(metal))
    lines.merge()
    inductor = layout.find_layer(*args.inductor)
    if inductor is not None:
        lines -= db.Region(top.begin_shapes_rec(inductor))
    if lines.is_empty():
        sys.exit(f"check_wide_space: no TopMetal2 shapes in {top.name}")

    half = units(args.width) // 2
    wide = lines.sized(-half).sized(half) & lines
    wide_edges = wide.edges()
    run = units(args.run)
    pairs = lines.space_check(units(args.space), False, db.Metrics.Euclidian, None, run + 1, None)

    def wide_run(edge):
        return sum(part.length() for part in db.Edges([edge]) & wide_edges)

    found = []
    for pair in pairs.each():
        longest = max(wide_run(pair.first), wide_run(pair.second))
        if longest > run:
            centre = pair.bbox().center()
            found.append((centre.x * dbu, centre.y * dbu, pair.distance() * dbu, longest * dbu))

    lines_out = [f"wide TopMetal2 lines: {wide.count()} parts wider than {args.width} um in {top.name}; "
                 f"pairs under {args.space} um apart over a run of more than {args.run} um: {len(found)}"]
    for x, y, distance, length in sorted(found):
        lines_out.append(f"  at ({x:.2f}, {y:.2f}) um: {distance:.2f} um apart, wide edge {length:.1f} um long")
    verdict = "FAIL" if found else "PASS"
    lines_out.append(f"{verdict} wide TopMetal2 space")
    text = "\n".join(lines_out) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
