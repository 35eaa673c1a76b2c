#!/usr/bin/env python3
"""Bad hand-off constraints for the hand-off SDC check, each with the item on which it must fail."""

import argparse
import json
import os
import re
import sys

TOP = "mitosis_cre"
MIN_SHIFT_NS = -0.5


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="hand-off folder with the SDC of each mode and corner")
    parser.add_argument("report", help="sign-off report of the layout")
    parser.add_argument("out", help="folder for the bad copies and the case list")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    slow = read_lines(os.path.join(args.handoff, f"{TOP}_func_ss.sdc"))
    fast = read_lines(os.path.join(args.handoff, f"{TOP}_func_ff.sdc"))
    cases = []

    # Move the port delays into a second file that the SDC sources
    ports = [line for line in slow if re.match(r"set_(input|output)_delay ", line)]
    if not ports:
        print("handoff_sdc_bad: no port delay in the ss SDC")
        return 1
    ports_path = os.path.abspath(os.path.join(args.out, "sourced_ports.sdc"))
    write_lines(ports_path, ports)
    first = slow.index(ports[0])
    moved = set(ports)
    sourced = [line for line in slow if line not in moved]
    sourced.insert(first, f"source {ports_path}")
    write_lines(os.path.join(args.out, "sourced_func_ss.sdc"), sourced)
    cases.append(("sourced", "ss", "sourced_func_ss.sdc", "self-contained", args.report))

    # Give the ss numbers to the hold session at ff
    write_lines(os.path.join(args.out, "ss_at_ff_func.sdc"), slow)
    cases.append(("ss_at_ff", "ff", "ss_at_ff_func.sdc", "slack", args.report))

    # Lower one output's -min delay at ff
    pattern = re.compile(r"^(set_output_delay )(-?\d+\.\d+)( .* -min \[get_ports \{([^}]+)\}\])$")
    for number, line in enumerate(fast):
        match = pattern.match(line)
        if match:
            value = float(match.group(2)) + MIN_SHIFT_NS
            fast[number] = f"{match.group(1)}{value:.6f}{match.group(3)}"
            port = match.group(4)
            break
    else:
        print("handoff_sdc_bad: no output -min delay in the ff SDC")
        return 1
    write_lines(os.path.join(args.out, "min_delay_func_ff.sdc"), fast)
    cases.append(("min_delay", "ff", "min_delay_func_ff.sdc", "slack", args.report))

    # Take the functional hold figures out of the sign-off report
    with open(args.report) as handle:
        report = json.load(handle)
    dropped = [key for key in report["figures"] if key.startswith("hold_slack_func_")]
    if not dropped:
        print(f"handoff_sdc_bad: no functional hold figure in {args.report}")
        return 1
    for key in dropped:
        del report["figures"][key]
    no_hold = os.path.abspath(os.path.join(args.out, "report_without_func_hold.json"))
    with open(no_hold, "w") as handle:
        json.dump(report, handle, indent=1)
    write_lines(os.path.join(args.out, "no_figure_func_ff.sdc"), read_lines(
        os.path.join(args.handoff, f"{TOP}_func_ff.sdc")))
    cases.append(("no_figure", "ff", "no_figure_func_ff.sdc", "slack", no_hold))

    # Take the first scan input's delays out of the shift constraints, so that its chain's first flop is
    # reached by no constraint and by no stopped macro
    shift = read_lines(os.path.join(args.handoff, f"{TOP}_shift_ss.sdc"))
    scan_in = re.compile(r"^set_input_delay .*\[get_ports \{scan_in\[0\]\}\]$")
    kept = [line for line in shift if not scan_in.match(line)]
    if len(kept) == len(shift):
        print("handoff_sdc_bad: no input delay on scan_in[0] in the shift ss SDC")
        return 1
    write_lines(os.path.join(args.out, "scan_in_free_shift_ss.sdc"), kept)
    cases.append(("scan_in_free", "ss", "scan_in_free_shift_ss.sdc", "constrained", args.report, "shift"))

    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        for name, corner, sdc, item, report_path, *mode in cases:
            handle.write(f"{name} {(mode or ['func'])[0]} {corner} {os.path.join(args.out, sdc)} {item} "
                         f"{report_path}\n")
    print(f"handoff_sdc_bad: {len(ports)} port delays sourced from {ports_path}; the ss SDC copied for ff; "
          f"the -min delay of {port} moved by {MIN_SHIFT_NS} ns; {', '.join(dropped)} left out of {no_hold}; "
          f"{len(shift) - len(kept)} delays of scan_in[0] left out of the shift ss SDC")
    return 0


if __name__ == "__main__":
    sys.exit(main())
