#!/usr/bin/env python3
# Pin shapes onto drawing layers

import argparse

import klayout.db as db

# sky130 li1 and met1 to met5
METAL_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        raise SystemExit(f"gds_pins: {args.source} has {len(top_cells)} top cells")
    top = top_cells[0]

    # Copy the top cell's pin shapes onto the drawing layer of the same metal
    # The stream has port pins on the pin datatype only, where the drawn metal
    # checks and the extraction would not see them.
    copied = 0
    for layer in METAL_LAYERS:
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(drawing).insert(shape)
                copied += 1

    layout.write(args.target)
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to datatype {DRAWING_DATATYPE} in {args.target}")


if __name__ == "__main__":
    main()
