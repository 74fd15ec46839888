#!/usr/bin/env python3
"""Where a router2 run is congested: overuse by area and by unit."""

import argparse
import csv
import os
import re
import sys

# first matching pattern of the cell name gives the unit
UNITS = [
    r"^u_core\.g_bsg\[\d\]",
    r"^u_core\.u_lane_(even|odd)\.[^.]+",
    r"^u_core\.[^.]+",
    r"^g_link\[\d\]",
    r"^[^.$]+",
]
LOGIC = ("TRELLIS_COMB", "TRELLIS_FF")


class CongestionError(Exception):
    pass


def unit_of(cell):
    for pattern in UNITS:
        match = re.match(pattern, cell)
        if match:
            return match.group(0)
    return "(packer)"


def read_map(path):
    """Overused wires by tile, map[x][y], from a congestion-by-coordinate file."""
    grid = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip().rstrip(",")
                if not text:
                    continue
                try:
                    grid.append([int(value) for value in text.split(",")])
                except ValueError:
                    raise CongestionError(f"{path}:{number}: not a row of counts")
    except OSError as error:
        raise CongestionError(f"cannot read {path}: {error}")
    if not grid or len({len(row) for row in grid}) != 1:
        raise CongestionError(f"{path}: no rectangular map")
    return grid


def read_placement(path):
    cells = {}
    try:
        with open(path) as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["cell", "type", "x", "y"]:
                raise CongestionError(f"{path}: header is not cell,type,x,y")
            for row in reader:
                if row["type"] not in LOGIC:
                    continue
                try:
                    place = (int(row["x"]), int(row["y"]))
                except (TypeError, ValueError):
                    raise CongestionError(f"{path}: bad location for {row['cell']}")
                units = cells.setdefault(place, {})
                name = unit_of(row["cell"])
                units[name] = units.get(name, 0) + 1
    except OSError as error:
        raise CongestionError(f"cannot read {path}: {error}")
    if not cells:
        raise CongestionError(f"{path}: no logic cells")
    return cells


def by_area(grid, bin_size):
    columns = (len(grid) + bin_size - 1) // bin_size
    rows = (len(grid[0]) + bin_size - 1) // bin_size
    table = [[0] * columns for _ in range(rows)]
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            table[y // bin_size][x // bin_size] += value
    return table


def by_unit(grid, cells):
    """Each tile's overuse shared out over the logic cells of it and its neighbours."""
    share = {}
    totals = {}
    for units in cells.values():
        for name, count in units.items():
            totals[name] = totals.get(name, 0) + count
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            if not value:
                continue
            near = {}
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for name, count in cells.get((x + dx, y + dy), {}).items():
                        near[name] = near.get(name, 0) + count
            weight = sum(near.values())
            if not weight:
                share["(no logic)"] = share.get("(no logic)", 0) + value
                continue
            for name, count in near.items():
                share[name] = share.get(name, 0) + value * count / weight
    return share, totals


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with placement.csv and the heat maps")
    parser.add_argument("--prefix", default="heat", help="heat map prefix inside the run folder")
    parser.add_argument("--iteration", type=int, help="router iteration, the last one when omitted")
    parser.add_argument("--bin", type=int, default=8, help="tiles per side of an area")
    parser.add_argument("--units", type=int, default=12, help="units listed")
    args = parser.parse_args(argv)

    try:
        pattern = re.compile(re.escape(args.prefix) + r"_congestion_by_coordinate_(\d+)\.csv$")
        found = sorted(int(m.group(1)) for m in map(pattern.match, os.listdir(args.run)) if m)
        if not found:
            raise CongestionError(f"{args.run}: no congestion maps with prefix {args.prefix}")
        iteration = args.iteration if args.iteration is not None else found[-1]
        if iteration not in found:
            raise CongestionError(f"{args.run}: no map of iteration {iteration}")
        grid = read_map(os.path.join(args.run, f"{args.prefix}_congestion_by_coordinate_{iteration}.csv"))
        cells = read_placement(os.path.join(args.run, "placement.csv"))
    except (CongestionError, OSError) as error:
        print(f"congestion: {error}", file=sys.stderr)
        return 1

    total = sum(map(sum, grid))
    print(f"iteration {iteration}, map total {total}")
    print()
    print(f"map total by area of {args.bin} x {args.bin} tiles, a row per band of y")
    for row_number, row in enumerate(by_area(grid, args.bin)):
        print(f"y{row_number * args.bin:>3} " + " ".join(f"{value:5d}" for value in row))
    print()
    share, totals = by_unit(grid, cells)
    print("unit, share of overuse, logic cells, overuse per thousand cells")
    for name, value in sorted(share.items(), key=lambda item: -item[1])[:args.units]:
        fraction = 100 * value / total if total else 0
        density = 1000 * value / totals[name] if totals.get(name) else 0
        print(f"{name:<32} {fraction:5.1f}% {totals.get(name, 0):7d} {density:7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
