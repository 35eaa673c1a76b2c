#!/usr/bin/env python3
"""Write a copy of a placed DEF with one SRAM macro moved along x, as a bad case for the floorplan check."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: floorplan_move_macro.py IN.def OUT.def WRAPPER DX_UM")
    source, target, wrapper, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    with open(source) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        sys.exit(f"floorplan_move_macro: no UNITS line in {source}")
    shift = round(shift_um * int(units.group(1)))

    # Move the wrapper's SRAM and keep its status and orientation
    pattern = re.compile(r"^(\s*- " + re.escape(wrapper) + r"/\S+ sky130_sram_\S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \).*)$",
                         re.MULTILINE)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"floorplan_move_macro: {len(found)} SRAM macros of {wrapper} in {source}, expected 1")
    text = pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + shift} {match.group(3)}{match.group(4)}", text)

    with open(target, "w") as handle:
        handle.write(text)
    print(f"floorplan_move_macro: {wrapper} moved by {shift_um:+.2f} um into {target}")


if __name__ == "__main__":
    main()
