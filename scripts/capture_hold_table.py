#!/usr/bin/env python3
"""Hold slack of every capture input at ff, on the flow's timing and at sign-off, side by side."""

import argparse
import re
import sys


def fail(message):
    print(f"capture_hold_table: FAIL, {message}")
    sys.exit(1)


def flow_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        if line.startswith("#"):
            continue
        if not line.strip() or line.startswith("Startpoint"):
            if slacks:
                break
            continue
        fields = line.split()
        if len(fields) < 5 or not fields[0].isdigit():
            fail(f"unparsed line in {path}: {line}")
        if re.match(r"cap_(valid|data\[\d+\])$", fields[1]):
            slacks[fields[1]] = float(fields[3])
    return slacks


def signoff_slacks(path):
    slacks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[:3] == ["slack", "min", "hold"] and len(fields) >= 7 \
                and re.match(r"cap_(valid|data\[\d+\])$", fields[6]):
            value = float(fields[4])
            slacks[fields[6]] = min(value, slacks.get(fields[6], value))
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="capture_paths_ff.rpt of the final layout")
    parser.add_argument("--signoff", required=True, help="sta.tsv of the sign-off's func mode at ff")
    args = parser.parse_args()

    flow = flow_slacks(args.flow)
    signoff = signoff_slacks(args.signoff)
    inputs = [f"cap_data[{bit}]" for bit in range(29)] + ["cap_valid"]
    missing = [name for name in inputs if name not in flow or name not in signoff]
    if missing:
        fail(f"{len(missing)} capture inputs lack a figure, such as {missing[:3]}")

    print(f"{'input':14} {'flow_ns':>8} {'signoff_ns':>10} {'gap_ps':>7}")
    gaps = []
    for name in sorted(inputs, key=lambda name: signoff[name]):
        gap = (flow[name] - signoff[name]) * 1000
        gaps.append(gap)
        print(f"{name:14} {flow[name]:8.3f} {signoff[name]:10.4f} {gap:7.1f}")
    print(f"worst sign-off hold {min(signoff.values()):.4f} ns, worst flow hold {min(flow.values()):.3f} ns, "
          f"gap {min(gaps):.1f} to {max(gaps):.1f} ps")


if __name__ == "__main__":
    main()
