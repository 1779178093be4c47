#!/usr/bin/env python3
"""Property proofs of the mutants that survived sign-off, on the RTL and on mutated copies."""

import argparse
import concurrent.futures
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

# Each mutant is applied to a copy of one RTL file, every edit matching exactly once.
MUTANTS = {
    "7": ("rtl/tcm_link_tx.sv", [
        ("endless <= 1'b1;", "endless <= 1'b0;"),
        ("endless <= length == 32'd0;", "endless <= 1'b0;"),
    ]),
    "9": ("rtl/tcm_bmu.sv", [
        ("  always_ff @(posedge metric_clock or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      branch_metric <= '0;\n"
         "    end else begin\n"
         "      branch_metric <= running;\n"
         "    end\n"
         "  end\n",
         "  always_ff @(posedge metric_clock) begin\n"
         "    branch_metric <= running;\n"
         "  end\n"),
    ]),
    "23": ("rtl/tcm_acs.sv", [
        ("      .test_mode (test_mode),\n      .rst_n_out (row_rst_n)",
         "      .test_mode (r == 0 ? 1'b1 : test_mode),\n      .rst_n_out (row_rst_n)"),
    ]),
    "91": ("rtl/tcm_tile_ctrl.sv", [
        ("      if (load_accept && load_last) begin", "      if (1'b1 && load_last) begin"),
    ]),
    "103": ("rtl/sram_sp_256x48.sv", [
        ("  assign read = access & (macro_bist_en ? macro_bist_ren : ren);", "  assign read = 1'b1;"),
    ]),
    # not a sign-off mutant: the tile control without its two priming steps
    "priming": ("rtl/tcm_tile_ctrl.sv", [
        ("step <= -10'sd2;", "step <= 10'sd0;"),
    ]),
}

# survivor, proof, task, expected outcome
CHECKS = [
    ("7", "link_tx_endless", "exact", "proved"),
    ("7", "link_tx_endless", "rtl", "proved"),
    ("7", "link_tx_endless", "mutant", "failed"),
    ("9", "bmu_reset", "rtl", "proved"),
    ("9", "bmu_reset", "mutant", "failed"),
    ("9", "tile_ctrl_metrics", "rtl", "proved"),
    ("9", "tile_ctrl_metrics", "unprimed", "failed"),
    ("23", "acs_row_reset", "rtl", "proved"),
    ("23", "acs_row_reset", "testmode", "proved"),
    ("23", "acs_row_reset", "mutant", "failed"),
    ("91", "tile_ctrl_load", "rtl", "proved"),
    ("91", "tile_ctrl_load", "mutant", "failed"),
    ("91", "tile_ctrl_load", "mutant_paired", "proved"),
    ("103", "symbol_buffer_read", "rtl", "proved"),
    ("103", "symbol_buffer_read", "mutant", "failed"),
    ("103", "symbol_buffer_read", "mutant_after_read", "proved"),
]


def write_mutants(root, out):
    for key, (source, edits) in MUTANTS.items():
        text = (root / source).read_text()
        for old, new in edits:
            count = text.count(old)
            if count != 1:
                sys.exit(f"mutant {key}: '{old.strip()}' found {count} times in {source}")
            text = text.replace(old, new)
        folder = out / "mutants" / key
        folder.mkdir(parents=True, exist_ok=True)
        (folder / Path(source).name).write_text(text)


def clock_edges(vcd):
    """Rising edges of the harness's clk in a trace."""
    code = None
    depth = 0
    for line in vcd.read_text().splitlines():
        words = line.split()
        if line.startswith("$scope"):
            depth += 1
        elif line.startswith("$upscope"):
            depth -= 1
        elif line.startswith("$var") and depth == 1 and words[4] == "clk":
            code = words[3]
            break
    if code is None:
        return None
    edges = 0
    value = None
    for line in vcd.read_text().splitlines():
        if line.startswith("b") and line.endswith(" " + code):
            bit = line[1:-len(code) - 1]
        elif line[1:] == code and line[:1] in ("0", "1", "x", "z"):
            bit = line[0]
        else:
            continue
        if value == "0" and bit == "1":
            edges += 1
        value = bit
    return edges


def run_check(root, out, check, timeout):
    survivor, proof, task, expected = check
    workdir = out / f"{proof}_{task}"
    command = ["sby", "-f", "-d", str(workdir), f"tests/formal/{proof}.sby", task]
    started = time.monotonic()
    log = (out / f"{proof}_{task}.log").open("w")
    process = subprocess.Popen(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=timeout)
        timed_out = False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        timed_out = True
    log.close()
    seconds = time.monotonic() - started

    status = ""
    status_file = workdir / "status"
    if status_file.exists():
        status = status_file.read_text().split()[0] if status_file.read_text().split() else ""
    if timed_out:
        outcome = "undecided (time-out)"
    elif status == "PASS":
        outcome = "proved"
    elif status == "FAIL":
        outcome = "failed"
    else:
        outcome = f"undecided ({status or 'no status'})"

    properties = []
    steps = None
    logfile = workdir / "logfile.txt"
    if outcome == "failed" and logfile.exists():
        for match in re.finditer(r"failed assertion \S+?\.(\w+) at \S+(?: step (\d+))?", logfile.read_text()):
            if match.group(1) not in properties:
                properties.append(match.group(1))
            steps = max(steps or 0, int(match.group(2) or 0) + 1)
    edges = None
    traces = sorted(workdir.glob("engine_*/trace*.vcd"))
    if outcome == "failed" and traces:
        edges = clock_edges(traces[0])
    if outcome == "failed" and (steps is None or edges is None):
        outcome = "undecided (no readable trace)"

    return {
        "survivor": survivor,
        "proof": proof,
        "task": task,
        "expected": expected,
        "outcome": outcome,
        "seconds": seconds,
        "steps": steps,
        "edges": edges,
        "properties": properties,
        "verdict": "ok" if outcome == expected else "FAIL",
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--timeout", type=float, default=600.0, help="wall-clock seconds a proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="survivor numbers")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parents[2]
    out = root / arguments.out
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("sby") is None:
        sys.exit("sby not found")
    write_mutants(root, out)

    checks = [check for check in CHECKS if not arguments.only or check[0] in arguments.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda check: run_check(root, out, check, arguments.timeout), checks))

    header = f"{'mutant':<7} {'proof':<19} {'task':<18} {'expected':<9} {'outcome':<28} {'time s':>7} " \
             f"{'steps':>5} {'edges':>5}  failed properties"
    lines = [header, "-" * len(header)]
    for result in results:
        steps = "" if result["steps"] is None else str(result["steps"])
        edges = "" if result["edges"] is None else str(result["edges"])
        lines.append(f"{result['survivor']:<7} {result['proof']:<19} {result['task']:<18} {result['expected']:<9} "
                     f"{result['outcome']:<28} {result['seconds']:>7.1f} {steps:>5} {edges:>5}  "
                     f"{' '.join(result['properties'])}")
    failures = [result for result in results if result["verdict"] != "ok"]
    lines.append("")
    for result in failures:
        lines.append(f"FAIL {result['proof']} {result['task']}: expected {result['expected']}, got {result['outcome']}")
    lines.append(f"mutant proofs: {len(results) - len(failures)} passed, {len(failures)} failed")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
