#!/usr/bin/env python3
# Congestion map picture

import argparse
import struct
import zlib

import numpy as np


def read_map(path):
    rows = []
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            pairs = [tuple(int(value) for value in field.split("/")) for field in fields[2:]]
            rows.append((float(fields[0]), float(fields[1]), pairs))
    return rows


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    chunks = [
        (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
        (b"IDAT", zlib.compress(raw, 9)),
        (b"IEND", b""),
    ]
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            target.write(struct.pack(">I", len(data)) + kind + data)
            target.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    rows = read_map(args.map)
    xs = sorted({row[0] for row in rows})
    ys = sorted({row[1] for row in rows})
    column = {x: index for index, x in enumerate(xs)}
    line = {y: index for index, y in enumerate(ys)}

    # Take the fullest layer of each gcell
    # Usage counts the reserved share and the obstructions too, so a gcell
    # that is exactly full on every layer lies under a macro.
    fill = np.zeros((len(ys), len(xs)))
    blocked = np.zeros((len(ys), len(xs)), dtype=bool)
    for x, y, pairs in rows:
        ratios = [usage / capacity for usage, capacity in pairs if capacity > 0]
        if ratios:
            fill[line[y], column[x]] = max(ratios)
        blocked[line[y], column[x]] = all(usage == capacity for usage, capacity in pairs)

    # Colour from blue (empty) through green and yellow to red (full), magenta over capacity
    stops = np.array([[20, 20, 120], [0, 160, 80], [240, 220, 0], [220, 30, 30]], dtype=float)
    position = np.clip(fill, 0.0, 1.0) * (len(stops) - 1)
    lower = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - lower)[..., None]
    colours = stops[lower] * (1 - weight) + stops[lower + 1] * weight
    colours[fill > 1.0] = [255, 0, 255]
    colours[blocked] = [90, 90, 90]

    # Put north at the top and scale each gcell to a square of pixels
    pixels = np.flipud(colours).astype(np.uint8)
    pixels = pixels.repeat(args.scale, axis=0).repeat(args.scale, axis=1)
    write_png(args.png, np.ascontiguousarray(pixels))

    over = int((fill > 1.0).sum())
    busy = int((fill > 0.9).sum())
    print(f"congestion_picture: {len(xs)} x {len(ys)} gcells, {busy} over 90 % full, {over} over capacity, in {args.png}")
    print("congestion_picture: blue empty, green half, yellow two thirds, red full, magenta over, grey under a macro")


if __name__ == "__main__":
    main()
