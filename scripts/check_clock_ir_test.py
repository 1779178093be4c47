#!/usr/bin/env python3
"""The clock IR check must pass on flat supplies and fail on one clock buffer 20 mV below its supply."""

import argparse
import csv
import subprocess
import sys
from pathlib import Path

import check_clock_ir

HERE = Path(__file__).resolve().parent
FIELDS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def write_supplies(folder, masters, supplies, low=None, drop=0.0):
    """Voltage files of every supply net at its nominal value, with one instance lower if asked."""
    folder.mkdir(parents=True, exist_ok=True)
    for net, use in supplies.items():
        nominal = check_clock_ir.SUPPLY_V if use == "POWER" else 0.0
        with open(folder / f"{net}.voltage.csv", "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(FIELDS)
            for inst in masters:
                volts = nominal
                if inst == low:
                    volts = nominal - drop if use == "POWER" else nominal + drop
                writer.writerow([inst, "VDD" if use == "POWER" else "VSS", "Metal1", 0, 0, f"{volts:.6f}"])


def run(folder, options):
    command = [sys.executable, str(HERE / "check_clock_ir.py"), "--ir", str(folder), "--def", options.def_file,
               "--lef", *options.lef]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    outputs = check_clock_ir.output_pins(options.lef)
    masters, supplies, clock_pins = check_clock_ir.read_def(options.def_file)
    supplies = {net: use for net, use in supplies.items() if net in ("VDD", "VSS")}
    if set(supplies.values()) != {"POWER", "GROUND"}:
        print(f"FAIL no VDD and VSS in {options.def_file}")
        return 1
    buffers = sorted(inst for inst, pin in clock_pins
                     if masters.get(inst, "").startswith("sg13g2_buf") and pin in outputs.get(masters[inst], ()))
    if not buffers:
        print(f"FAIL no clock buffer in {options.def_file}")
        return 1

    passed = failed = 0
    flat = Path(options.out) / "flat"
    write_supplies(flat, masters, supplies)
    result = run(flat, options)
    if result.returncode == 0 and "check clock ir: PASS" in result.stdout:
        print("PASS flat: the check passes on supplies without drop")
        passed += 1
    else:
        print(f"FAIL flat: exit {result.returncode}\n{result.stdout}{result.stderr}")
        failed += 1

    low = Path(options.out) / "low"
    write_supplies(low, masters, supplies, low=buffers[len(buffers) // 2], drop=0.020)
    result = run(low, options)
    if result.returncode != 0 and buffers[len(buffers) // 2] in result.stdout:
        print(f"PASS low: the check fails on {buffers[len(buffers) // 2]} 20 mV low")
        passed += 1
    else:
        print(f"FAIL low: exit {result.returncode}\n{result.stdout}{result.stderr}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
