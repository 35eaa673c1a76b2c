#!/usr/bin/env python3
# Unknown control output check

import argparse
import os
import re
import shutil
import sys

import simulation_run

NAME = "xcheck"
OUTPUTS = ["cap_ready", "res_valid", "ring_out_valid", "ring_out_served", "ring_out_error", "ring_out_write"]


def say(message):
    print(f"{NAME}: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


# Copy the netlist with the flop behind one output replaced by a flop without reset that holds its own state
def damage_netlist(source, target, output, hold_cell):
    with open(source) as netlist:
        text = netlist.read()
    pin = re.search(r"\.Q\(\s*" + re.escape(output) + r"\s*\)", text)
    if pin is None:
        stop(f"no flop drives {output} directly in {source}")
    start = text.rfind(";", 0, pin.start()) + 1
    end = text.index(";", pin.end()) + 1
    statement = text[start:end]
    header = re.match(r"\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", statement)
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", statement))
    if header is None or "CLK" not in pins:
        stop(f"cannot read the cell that drives {output}: {statement.strip()[:200]}")
    cell, instance = header.group(1), header.group(2).strip()
    say(f"replacing {cell} {instance} by {hold_cell}, which holds {output} with no reset")
    replacement = f"\n  {hold_cell} {instance} (\n    .CLK({pins['CLK']}),\n    .D({output}),\n    .Q({output})\n  );"
    with open(target, "w") as netlist:
        netlist.write(text[:start] + replacement + text[end:])


# Run the simulator, echo the bench's lines and keep the whole output
def simulate(command, log_path, timeout):
    return simulation_run.simulate(command, log_path, timeout, r"^XCHECK", say, stop)


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--sources", help="RTL file list")
    design.add_argument("--netlist")
    parser.add_argument("--work", required=True, help="scratch folder, also holding files.f")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--damage", choices=OUTPUTS, help="break the reset of this output's flop and expect a failure")
    parser.add_argument("--hold-cell", default="sky130_fd_sc_hd__dfxtp_1")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command reading WORK/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        stop("no simulator command given")
    if args.damage and not args.netlist:
        stop("--damage needs --netlist")

    # Gather the design files
    repository = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    if args.sources:
        if not os.path.isfile(args.sources):
            stop(f"{args.sources} is missing")
        with open(args.sources) as listing:
            design_files = [os.path.join(repository, line.strip()) for line in listing
                            if line.strip() and not line.lstrip().startswith(("#", "//"))]
        say(f"RTL of {args.sources}, {len(design_files)} files")
    else:
        if not os.path.isfile(args.netlist):
            stop(f"{args.netlist} is missing")
        design_files = [os.path.abspath(args.netlist)]
        say(f"netlist {args.netlist}")
    missing = [path for path in design_files if not os.path.isfile(path)]
    if missing:
        stop(f"missing sources {' '.join(missing)}")

    # Prepare the scratch folder
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    if args.damage:
        damaged = os.path.join(os.path.abspath(args.work), "damaged.v")
        damage_netlist(args.netlist, damaged, args.damage, args.hold_cell)
        design_files = [damaged]
    models = sorted(os.path.join(repository, "tb/models", name) for name in os.listdir(os.path.join(repository, "tb/models")))
    with open(os.path.join(args.work, "files.f"), "w") as files:
        files.write("\n".join(models + design_files + [os.path.join(repository, "tb/tb_xcheck.sv")]) + "\n")

    # Run the bench and count unknown samples
    status, lines = simulate(command, os.path.join(args.work, "sim.log"), args.timeout)
    counts = None
    for line in lines:
        match = re.match(r"XCHECK unknown samples: (.*)", line)
        if match:
            counts = {name: int(count) for name, count in re.findall(r"(\w+) (\d+)", match.group(1))}
    if counts is None or sorted(counts) != sorted(OUTPUTS):
        stop(f"the bench gave no count of unknown samples, see {args.work}/sim.log")
    passed = status == 0 and "XCHECK PASS" in lines and not any(counts.values())

    # Judge a damaged netlist, which must fail on the damaged output
    if args.damage:
        if passed or counts[args.damage] == 0:
            stop(f"{args.damage} held no reset, yet it was never seen unknown")
        say(f"PASS, the damaged netlist failed as it must ({args.damage} unknown in {counts[args.damage]} samples)")
        return

    if not passed:
        unknown = ", ".join(f"{name} {count}" for name, count in counts.items() if count)
        stop(f"unknown samples: {unknown or 'none'}; see {args.work}/sim.log")
    say(f"PASS, {', '.join(OUTPUTS)} known from the end of reset on")


if __name__ == "__main__":
    main()
