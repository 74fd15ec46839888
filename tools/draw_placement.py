#!/usr/bin/env python3
"""Draw the placement of a nextpnr run as a small PNG, one colour per unit."""

import argparse
import csv
import re
import struct
import sys
import zlib

WIDTH_TILES = 127
HEIGHT_TILES = 96
SCALE = 5

# first matching pattern of the cell name gives the colour
GROUPS = [
    ("link 0", r"g_link\[0\]", (230, 25, 75)),
    ("link 1", r"g_link\[1\]", (245, 130, 48)),
    ("link 2", r"g_link\[2\]", (255, 225, 25)),
    ("link 3", r"g_link\[3\]", (210, 245, 60)),
    ("bsg 0", r"g_bsg\[0\]", (60, 180, 75)),
    ("bsg 1", r"g_bsg\[1\]", (70, 240, 240)),
    ("bsg 2", r"g_bsg\[2\]", (0, 130, 200)),
    ("bsg 3", r"g_bsg\[3\]", (145, 30, 180)),
    ("lane 0", r"u_lane_even", (240, 50, 230)),
    ("lane 1", r"u_lane_odd", (250, 190, 212)),
    ("interpolators", r"g_interp", (0, 128, 128)),
    ("frame setup and headers", r"u_setup|g_header", (220, 190, 255)),
    ("output formatter", r"u_out", (170, 110, 40)),
    ("register bus", r"u_ctrl", (128, 0, 0)),
    ("other", r"", (128, 128, 128)),
]
BACKGROUND = (255, 255, 255)
GRID = (235, 235, 235)


def png(width, height, pixels):
    rows = b"".join(b"\0" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
            + chunk(b"IEND", b""))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="CSV of cell, type, x, y")
    parser.add_argument("output")
    args = parser.parse_args(argv)

    patterns = [(name, re.compile(pattern), colour) for name, pattern, colour in GROUPS]
    counts = {}
    tiles = {}
    try:
        with open(args.placement) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["cell", "type", "x", "y"]:
                raise ValueError(f"unexpected columns {reader.fieldnames}")
            for row in reader:
                x, y = int(row["x"]), int(row["y"])
                if not (0 <= x < WIDTH_TILES and 0 <= y < HEIGHT_TILES):
                    raise ValueError(f"cell {row['cell']} outside the device at {x}, {y}")
                for name, pattern, colour in patterns:
                    if pattern.search(row["cell"]):
                        break
                counts[name] = counts.get(name, 0) + 1
                tiles.setdefault((x, y), {}).setdefault(colour, 0)
                tiles[(x, y)][colour] += 1
    except (OSError, ValueError, KeyError) as error:
        print(f"draw_placement: FAIL: {error}")
        return 1
    if not tiles:
        print(f"draw_placement: FAIL: {args.placement} holds no placed cell")
        return 1

    width, height = WIDTH_TILES * SCALE, HEIGHT_TILES * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for y in range(HEIGHT_TILES):
        for x in range(WIDTH_TILES):
            colour = GRID if (x + y) % 2 else BACKGROUND
            if (x, y) in tiles:
                colour = max(tiles[(x, y)].items(), key=lambda item: item[1])[0]
            for row in range(y * SCALE, y * SCALE + SCALE - 1):
                pixels[row][x * SCALE:x * SCALE + SCALE - 1] = [colour] * (SCALE - 1)

    with open(args.output, "wb") as handle:
        handle.write(png(width, height, pixels))
    for name, _, colour in GROUPS:
        if name in counts:
            print(f"draw_placement: {name:<26} rgb{colour} {counts[name]} cells")
    print(f"draw_placement: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
