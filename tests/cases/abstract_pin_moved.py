#!/usr/bin/env python3
# Abstract with a moved pin and a pin on another layer

import os
import re
import sys
from decimal import Decimal

MOVED_PIN = "cap_valid"
SHIFT = Decimal("5")
LAYER_PIN = "res_data[0]"
WRONG_LAYER = "met4"
GRID = Decimal("0.001")


def stop(message):
    sys.exit(f"abstract_pin_moved: {message}")


def pin_lines(lines, name):
    inside = False
    for number, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", name]:
            inside = True
        elif words == ["END", name]:
            return
        elif inside:
            yield number, words


def main():
    if len(sys.argv) != 3:
        stop("usage: abstract_pin_moved.py IN.lef OUT_DIR")
    source, folder = sys.argv[1:3]
    target = os.path.join(folder, os.path.basename(source))
    lines = open(source).read().split("\n")
    print(f"abstract_pin_moved: damaging {source}")

    # Read the outline
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None or len(size) != 5:
        stop(f"no SIZE in {source}")
    width, height = Decimal(size[1]), Decimal(size[3])

    # Move the pin along its edge, inwards from the corner
    shapes = [(number, words) for number, words in pin_lines(lines, MOVED_PIN) if words[:1] == ["RECT"]]
    if not shapes:
        stop(f"no shape of pin {MOVED_PIN} in {source}")
    x1, y1, x2, y2 = (Decimal(value) for value in shapes[0][1][1:5])
    if x1 == 0 or x2 == width:
        step = SHIFT if y2 + SHIFT <= height else -SHIFT
        dx, dy, way = Decimal(0), step, "north" if step > 0 else "south"
    elif y1 == 0 or y2 == height:
        step = SHIFT if x2 + SHIFT <= width else -SHIFT
        dx, dy, way = step, Decimal(0), "east" if step > 0 else "west"
    else:
        stop(f"pin {MOVED_PIN} reaches no edge of the die")
    for number, words in shapes:
        x1, y1, x2, y2 = (Decimal(value) for value in words[1:5])
        box = f"{x1 + dx} {y1 + dy} {x2 + dx} {y2 + dy}"
        lines[number] = re.sub(r"RECT.*", f"RECT  {box} ;", lines[number])

    # Put the other pin on another routing layer
    layers = [(number, words[1]) for number, words in pin_lines(lines, LAYER_PIN) if words[:1] == ["LAYER"]]
    original = {layer for _, layer in layers}
    if len(original) != 1 or WRONG_LAYER in original:
        stop(f"pin {LAYER_PIN} is on {' '.join(sorted(original)) or 'no layer'}, not on one layer other than "
             f"{WRONG_LAYER}")
    original = original.pop()
    for number, _ in layers:
        lines[number] = lines[number].replace(f"LAYER {original} ", f"LAYER {WRONG_LAYER} ")

    os.makedirs(folder, exist_ok=True)
    with open(target, "w") as output:
        output.write("\n".join(lines))

    # Write the lines that the comparison must print
    with open(os.path.join(folder, "compare_expected.txt"), "w") as output:
        output.write(f"FAIL pin {MOVED_PIN}: moved {SHIFT.quantize(GRID)} um {way}\n")
        output.write(f"FAIL pin {LAYER_PIN}: other layer, {WRONG_LAYER} in the grade, {original} in the reference\n")
        output.write("FAIL, 2 differences (1 layer, 1 position)\n")
    print(f"abstract_pin_moved: {MOVED_PIN} moved {SHIFT} um {way}, {LAYER_PIN} put on {WRONG_LAYER} "
          f"instead of {original}, in {target}")


if __name__ == "__main__":
    main()
