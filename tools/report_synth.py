#!/usr/bin/env python3
"""Utilization of a Yosys synthesis against the unit budget."""

import argparse
import csv
import os
import re
import sys

DEVICE = {"lut": 83640, "bram": 208, "mult": 156}
DESIGN_ESTIMATE = {"lut": 48700, "bram": 142, "mult": 102}

# LUT equivalents as nextpnr counts them: a carry cell holds two LUTs and a
# distributed RAM cell takes four LUTs and two write LUTs
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


class ReportError(Exception):
    pass


def parse_stat(path):
    """Cell counts of the last statistics block in a Yosys stat report."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    blocks = re.split(r"^=== .* ===$", text, flags=re.M)
    if len(blocks) < 2:
        raise ReportError(f"{path}: no statistics block")
    counts = {}
    found_cells = False
    for line in blocks[-1].splitlines():
        match = re.fullmatch(r"\s*(\d+)\s+cells", line)
        if match:
            found_cells = True
            continue
        match = re.fullmatch(r"\s*(\d+)\s+([A-Z][A-Z0-9_]+)", line)
        if match and found_cells:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not found_cells:
        raise ReportError(f"{path}: no cell count")
    return counts


def resources(counts):
    lut = sum(counts.get(cell, 0) * weight for cell, weight in LUT_WEIGHT.items())
    return {"lut": lut, "bram": counts.get("DP16KD", 0), "mult": counts.get("MULT18X18D", 0),
            "ff": counts.get("TRELLIS_FF", 0)}


def load_budget(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not rows:
        raise ReportError(f"{path}: empty budget")
    for row in rows:
        row["modules"] = row["modules"].split()
        for key in ("count", "lut_each", "bram_each", "mult_each"):
            row[key] = int(row[key])
    return rows


def percent(used, total):
    return f"{100.0 * used / total:5.1f}%"


def total_table(used):
    lines = ["resource   used   estimate   device   of device"]
    for key, label in (("lut", "LUT4"), ("bram", "DP16KD"), ("mult", "MULT18X18D")):
        lines.append(f"{label:<10} {used[key]:>6} {DESIGN_ESTIMATE[key]:>10} {DEVICE[key]:>8}   "
                     f"{percent(used[key], DEVICE[key])}")
    lines.append(f"{'TRELLIS_FF':<10} {used['ff']:>6}")
    return lines


def unit_table(budget, unit_dir):
    lines = [f"{'row':<30} {'LUT4':>14} {'DP16KD':>10} {'MULT18X18D':>12}   units"]
    missing = []
    for row in budget:
        used = {"lut": 0, "bram": 0, "mult": 0}
        seen = []
        for entry in row["modules"]:
            unit, _, times = entry.partition("*")
            path = os.path.join(unit_dir, unit, "stat.txt")
            if not os.path.exists(path):
                missing.append(unit)
                continue
            found = resources(parse_stat(path))
            for key in used:
                used[key] += found[key] * int(times or 1)
            seen.append(entry)
        plan = {"lut": row["lut_each"] * row["count"], "bram": row["bram_each"] * row["count"],
                "mult": row["mult_each"] * row["count"]}
        cells = [f"{used[key]:>6}/{plan[key]:<6}" for key in ("lut", "bram", "mult")]
        lines.append(f"{row['row']:<30} {cells[0]:>14} {cells[1]:>10} {cells[2]:>12}   "
                     f"{' '.join(seen) or '-'}")
    lines.append("figures are used/budget for all instances of the row, each unit synthesized alone")
    if missing:
        lines.append("not built yet: " + " ".join(missing))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", nargs="?", help="stat report of the whole design")
    parser.add_argument("--units", help="folder holding one stat report per unit")
    parser.add_argument("--budget", required=True)
    args = parser.parse_args(argv)
    try:
        budget = load_budget(args.budget)
        if args.stat:
            lines = total_table(resources(parse_stat(args.stat)))
        elif args.units:
            lines = unit_table(budget, args.units)
        else:
            raise ReportError("give a stat report or --units")
    except (ReportError, KeyError, ValueError) as error:
        print(f"report_synth: FAIL: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
