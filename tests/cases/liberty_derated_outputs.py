#!/usr/bin/env python3
"""Generator of a bad block model: a copy of a hand-off model whose clock-to-output arcs already carry 5 % OCV.

Late cell_rise and cell_fall tables are scaled by 1.05 and early ones (the groups with an sdf_cond) by 0.95.
A top that applies its own derate to the block would count the variation twice with such a model.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+\.\d+(?:[eE][-+]?\d+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="hand-off model to copy")
    parser.add_argument("output", help="bad model to write")
    parser.add_argument("--late", type=float, default=1.05)
    parser.add_argument("--early", type=float, default=0.95)
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.readlines()

    # Follow each timing group, and scale the delay tables of its clock-to-output arcs
    clocked = early = scaling = False
    tables = 0
    for number, line in enumerate(lines):
        if re.match(r"\s*timing\s*\(\s*\)", line):
            clocked = early = scaling = False
        elif "timing_type : rising_edge;" in line:
            clocked = True
        elif re.match(r"\s*sdf_cond\s*:", line):
            early = True
        elif clocked and re.match(r"\s*cell_(rise|fall)\s*\(", line):
            scaling = True
            tables += 1
        elif scaling and ("values" in line or line.lstrip().startswith('"')):
            factor = args.early if early else args.late
            lines[number] = NUMBER.sub(lambda match: f"{float(match.group()) * factor:.5f}", line)
            if line.rstrip().endswith(");"):
                scaling = False
    if tables == 0:
        print(f"liberty_derated_outputs: no clock-to-output table in {args.model}")
        return 1

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"liberty_derated_outputs: {args.output} has {tables} clock-to-output tables scaled by "
          f"{args.late} late and {args.early} early")
    return 0


if __name__ == "__main__":
    sys.exit(main())
