#!/usr/bin/env python3
"""Hold tcm_chip's static drop at 1.25 times the virus power to its limits on each rail and at the clock cells."""

import argparse
import re
import sys
from pathlib import Path

from check_clock_ir import output_pins, read_def
from ir_maps import read_drops


def fail(message):
    print(f"check ir: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv at 1.25 times the virus power")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the standard cells")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--rail-limit-mv", type=float, default=24.0, help="2% of 1.2 V")
    parser.add_argument("--clock-limit-mv", type=float, default=18.0, help="1.5% of 1.2 V")
    options = parser.parse_args()

    for path in [options.def_file, *options.lef]:
        if not Path(path).is_file():
            fail(f"missing file {path}")
    masters, supplies, clock_pins = read_def(options.def_file)
    outputs = output_pins(options.lef)
    clock_cells = sorted({inst for inst, pin in clock_pins
                          if pin in outputs.get(masters.get(inst, ""), ()) and re.match(r"sg13g2_[a-z]", masters[inst])})
    if not clock_cells:
        fail(f"no clock buffer, gate or mux in {options.def_file}")

    misses = []
    print(f"clock cells: {len(clock_cells)}; limits {options.rail_limit_mv} mV a rail, {options.clock_limit_mv} mV at clock cells")
    print(f"{'net':<5} {'worst_mV':>9} {'margin_mV':>10} {'clock_mV':>9} {'margin_mV':>10}  worst instance / worst clock cell")
    for net in options.nets:
        if supplies.get(net) not in ("POWER", "GROUND"):
            fail(f"no supply net {net} in {options.def_file}")
        nominal = options.supply if supplies[net] == "POWER" else 0.0
        drops = read_drops(Path(options.ir) / f"{net}.voltage.csv", nominal, masters)
        missing = [inst for inst in clock_cells if inst not in drops]
        if missing:
            misses.append(f"{net}: {len(missing)} clock cells have no voltage, such as {' '.join(missing[:5])}")
        worst = max(drops, key=lambda inst: drops[inst][0])
        worst_mv = 1e3 * drops[worst][0]
        present = [inst for inst in clock_cells if inst in drops]
        clock = max(present, key=lambda inst: drops[inst][0]) if present else "-"
        clock_mv = 1e3 * drops[clock][0] if present else 0.0
        print(f"{net:<5} {worst_mv:9.2f} {options.rail_limit_mv - worst_mv:10.2f} {clock_mv:9.2f} "
              f"{options.clock_limit_mv - clock_mv:10.2f}  {worst} / {clock}")
        if worst_mv > options.rail_limit_mv:
            misses.append(f"{net}: worst drop {worst_mv:.2f} mV at {worst}, over {options.rail_limit_mv} mV")
        over = [inst for inst in present if 1e3 * drops[inst][0] > options.clock_limit_mv]
        for inst in over[:20]:
            misses.append(f"{net}: clock cell {inst} ({masters[inst]}) at {1e3 * drops[inst][0]:.2f} mV, "
                          f"over {options.clock_limit_mv} mV")
        if len(over) > 20:
            misses.append(f"{net}: {len(over) - 20} more clock cells over {options.clock_limit_mv} mV")

    for miss in misses:
        print(f"FAIL {miss}")
    print(f"check ir: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
