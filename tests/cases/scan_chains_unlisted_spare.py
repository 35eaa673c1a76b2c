#!/usr/bin/env python3
"""Write a copy of a scan chain listing without its first spare flop, as a bad case for the scan flush check."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains_unlisted_spare.py IN.txt OUT.txt")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()

    # Drop the first line that lists a spare flop
    spare = re.compile(r"^\d+ \S+ spare_\d{2}_flop$")
    index = next((number for number, line in enumerate(lines) if spare.match(line.strip())), None)
    if index is None:
        sys.exit(f"scan_chains_unlisted_spare: no spare flop in {source}")
    dropped = lines.pop(index).split()[2]

    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"scan_chains_unlisted_spare: {dropped} left out of {target}")


if __name__ == "__main__":
    main()
