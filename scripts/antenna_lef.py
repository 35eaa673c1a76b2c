#!/usr/bin/env python3
# SRAM LEF with antenna gate area

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--gate-area", default="0.06")
    args = parser.parse_args()

    # Add the gate area below the direction of every input pin
    lines = []
    pins = 0
    with open(args.source) as source:
        for line in source:
            lines.append(line)
            if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
                indent = line[: len(line) - len(line.lstrip())]
                lines.append(f"{indent}ANTENNAGATEAREA {args.gate_area} ;\n")
                pins += 1

    if pins == 0:
        raise SystemExit(f"antenna_lef: {args.source} has no input pin")
    with open(args.target, "w") as target:
        target.writelines(lines)
    print(f"antenna_lef: {pins} input pins of {args.source} get {args.gate_area} um2 of gate area")


if __name__ == "__main__":
    main()
