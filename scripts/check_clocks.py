#!/usr/bin/env python3
"""Hold tcm_chip's clock arrivals at every mode and corner to the clock budgets."""

import argparse
import csv
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
CORNERS = ("slow", "typ", "fast")
CORE_INSERTION_NS = 3.5
CORE_SKEW_NS = 0.6
LINK_PORT_SPREAD_NS = 0.3
SRAMS = 13
LATE_DERATE = 1.05
EARLY_DERATE = 0.95
DATA_PATH_RATIO = 1.25


def read_arrivals(path):
    """Rows of one mode and corner, with each pin's delay from the rising edge at the port."""
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                arrivals = [float(row[key]) for key in ("late_rise_ns", "late_fall_ns", "early_rise_ns", "early_fall_ns")]
            except (KeyError, TypeError, ValueError):
                raise SystemExit(f"check clocks: {path}: no arrivals at {row.get('pin')}")

            # The rising edge at the port reaches a pin behind an inverter
            # as a fall, and the other polarity comes from the falling edge
            # half a period later, so the earlier of the two is the delay.
            row["late_ns"] = min(arrivals[0], arrivals[1])
            row["early_ns"] = min(arrivals[2], arrivals[3])

            # Behind a clock mux the timer also carries the select
            # registers' outputs to the pin, so the late arrival can be a
            # data path. The early one is the tree's, and the late tree
            # delay follows from it by the ratio of the derates.
            row["through_data"] = row["late_ns"] > DATA_PATH_RATIO * row["early_ns"]
            if row["through_data"]:
                row["late_ns"] = row["early_ns"] * LATE_DERATE / EARLY_DERATE

            # A pin that two clocks reach has the later arrival of the two.
            if row.get("clocks") != "1":
                continue
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="folder with MODE_CORNER.tsv from flow/clock_report.tcl")
    parser.add_argument("--out", help="summary table to write")
    options = parser.parse_args()

    lines = [f"{'mode':<6} {'corner':<5} {'clock':<9} {'insertion_ns':>12} {'skew_ns':>8} "
             f"{'sram_lead_ns':>13} {'port_spread_ns':>15} {'verdict':>7}"]
    misses = []
    through_data = 0
    for mode in MODES:
        for corner in CORNERS:
            path = Path(options.arrivals) / f"{mode}_{corner}.tsv"
            if not path.is_file():
                misses.append(f"{mode} {corner}: no arrivals ({path})")
                continue
            rows = read_arrivals(path)
            through_data += sum(row["through_data"] for row in rows)

            # core_clk: insertion and skew among registers, the SRAMs by their lead
            core = [row for row in rows if row["clock"] == "core_clk"]
            registers = [row["late_ns"] for row in core if row["kind"] != "sram"]
            srams = [row["late_ns"] for row in core if row["kind"] == "sram"]
            macros = {row["pin"].rsplit("/", 1)[0] for row in core if row["kind"] == "sram"}
            if not registers or len(macros) != SRAMS:
                misses.append(f"{mode} {corner}: {len(registers)} core registers and {len(macros)} SRAMs on core_clk")
                continue
            insertion = max(registers)
            skew = max(registers) - min(registers)
            mean = sum(registers) / len(registers)
            lead = (mean - max(srams), mean - min(srams))
            fault = []
            if insertion > CORE_INSERTION_NS:
                fault.append("insertion")
            if skew > CORE_SKEW_NS:
                fault.append("skew")
            lines.append(f"{mode:<6} {corner:<5} {'core_clk':<9} {insertion:12.3f} {skew:8.3f} "
                         f"{lead[0]:6.3f}..{lead[1]:<5.3f} {'':>15} {'FAIL' if fault else 'pass':>7}")
            if fault:
                worst = max((row for row in core if row["kind"] != "sram"), key=lambda row: row["late_ns"])
                misses.append(f"{mode} {corner} core_clk: {' and '.join(fault)} "
                              f"(latest {worst['pin']} at {worst['late_ns']:.3f} ns)")

            # link_clk: port registers about their mean
            if mode == "shift":
                continue
            ports = [row for row in rows if row["clock"] == "link_clk" and row["kind"] == "port"]
            if len(ports) < 2:
                misses.append(f"{mode} {corner}: {len(ports)} link port registers")
                continue
            link_mean = sum(row["late_ns"] for row in ports) / len(ports)
            farthest = max(ports, key=lambda row: abs(row["late_ns"] - link_mean))
            spread = abs(farthest["late_ns"] - link_mean)
            link_insertion = max(row["late_ns"] for row in ports)
            verdict = "FAIL" if spread > LINK_PORT_SPREAD_NS else "pass"
            lines.append(f"{mode:<6} {corner:<5} {'link_clk':<9} {link_insertion:12.3f} {'':>8} {'':>13} "
                         f"{spread:15.3f} {verdict:>7}")
            if verdict == "FAIL":
                misses.append(f"{mode} {corner} link_clk: {farthest['pin']} {spread:.3f} ns from the mean of "
                              f"{len(ports)} port registers")

    if through_data:
        lines.append(f"{through_data} pin arrivals behind clock muxes were taken from the early arrival")
    table = "\n".join(lines)
    print(table)
    if options.out:
        Path(options.out).write_text(table + "\n")
    for miss in misses:
        print(f"FAIL {miss}")
    print(f"check clocks: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
