#!/usr/bin/env python3
"""Prepares and runs eqcheck on a layout netlist against the RTL reference."""

import argparse
import os
import re
import shutil
import string
import subprocess
import sys
import time


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eqcheck", default="eqcheck")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--run", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--break-gate", nargs=2, metavar=("FROM", "TO"),
                        help="turn the first core instance of cell FROM into cell TO")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only if eqcheck finds the designs different")
    return parser.parse_args()


def fail(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(1)


def remove_ports(text, ports):
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail("the netlist must hold exactly one module")
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the output becomes a plain wire, so that its driver stays
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def break_gate(text, from_cell, to_cell):
    # The first such gate of the register file: its logic feeds registers that
    # the SPI port reads, so a changed function cannot hide in a masked cone.
    instance = re.compile(r"^(\s*)" + re.escape(from_cell) + r"(\s+(\\u_core\.u_regs\.\S+)\s*\()", re.M)
    match = instance.search(text)
    if not match:
        fail(f"no register-file instance of {from_cell} to break")
    print(f"equiv: {match.group(3)} turned from {from_cell} into {to_cell}")
    return text[:match.start()] + match.group(1) + to_cell + match.group(2) + text[match.end():]


def copy_library(path, folder):
    """Returns the library to read, a copy without pad_cell where the original marks pads.

    eqcheck reads a pad cell as a box compared at its pins, so scan_en held at 0
    would stop at its pad and the scan flops would see a free enable. The copy lets
    the pads be read by their functions (p2c = pad, pad = c2p).
    """
    path = os.path.realpath(path)
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"^\s*pad_cell\s*:\s*true\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        return path
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def main():
    arguments = parse_arguments()

    # eqcheck refuses paths through a link and inputs in its own folder
    run = os.path.realpath(arguments.run)
    inputs = os.path.join(run, "in")
    shutil.rmtree(run, ignore_errors=True)
    os.makedirs(inputs)

    # reference and stages
    reference = os.path.realpath(arguments.reference)
    for suffix in ("", ".boxes"):
        shutil.copyfile(reference + suffix, os.path.join(inputs, "reference.v" + suffix))
    shutil.copytree(os.path.realpath(arguments.stages), os.path.join(inputs, "stages"))

    # netlist copy without the removed outputs
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    netlist = remove_ports(netlist, arguments.remove_port)
    if arguments.break_gate:
        netlist = break_gate(netlist, *arguments.break_gate)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)

    # job
    libraries = [copy_library(path, inputs) for path in arguments.lib]
    constants = []
    for item in arguments.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants.append(f"{name}: {value}")
    with open(arguments.template) as handle:
        template = string.Template(handle.read())
    job = template.substitute(
        libraries=", ".join(f"'{path}'" for path in libraries),
        clocks=", ".join(f"'{clock}'" for clock in arguments.clock),
        constants=", ".join(constants),
        threads=arguments.threads,
        budget=arguments.budget,
    )
    with open(os.path.join(run, "job.yaml"), "w") as handle:
        handle.write(job)

    # The run gets a margin over its own budget, after which it counts as failed.
    start = time.monotonic()
    with open(os.path.join(run, "eqcheck.out"), "w") as output:
        try:
            code = subprocess.run([arguments.eqcheck, "--config", "job.yaml"], cwd=run, stdout=output,
                                  stderr=subprocess.STDOUT, timeout=arguments.budget + 120).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    with open(os.path.join(run, "eqcheck.out")) as output:
        said = output.read()
    verdicts = re.findall(r"Verdict: .*", said)
    verdict = verdicts[-1] if verdicts else "no verdict"
    summary = f"exit {code} after {seconds:.0f} s: {verdict}"
    with open(os.path.join(run, "summary.txt"), "w") as handle:
        handle.write(summary + "\n")
    print(f"equiv: {run}: {summary}")

    if arguments.expect_difference:
        if code != 1:
            fail("a difference was expected (exit 1)")
        print("equiv: the bad netlist is found different, as expected")
        return
    if code != 0:
        print("\n".join(said.splitlines()[-12:]), file=sys.stderr)
        fail(f"not proved equal, see {run}/eqcheck.out")


if __name__ == "__main__":
    main()
