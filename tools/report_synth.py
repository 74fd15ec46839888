#!/usr/bin/env python3
"""Utilization of a Yosys synthesis beside the customer's unit estimates."""

import argparse
import csv
import json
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


def load_estimates(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not rows:
        raise ReportError(f"{path}: no estimate rows")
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


def unit_table(estimates, unit_dir):
    lines = [f"{'row':<30} {'LUT4':>14} {'DP16KD':>10} {'MULT18X18D':>12}   units"]
    missing = []
    for row in estimates:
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
        estimate = {"lut": row["lut_each"] * row["count"], "bram": row["bram_each"] * row["count"],
                    "mult": row["mult_each"] * row["count"]}
        cells = [f"{used[key]:>6}/{estimate[key]:<6}" for key in ("lut", "bram", "mult")]
        lines.append(f"{row['row']:<30} {cells[0]:>14} {cells[1]:>10} {cells[2]:>12}   "
                     f"{' '.join(seen) or '-'}")
    lines.append("figures are used/estimate for all instances of the row, each unit synthesized alone;")
    lines.append("the estimates are the customer's and use above them never fails the run")
    if missing:
        lines.append("not built yet: " + " ".join(missing))
    return lines


COPY_NAME = re.compile(r"_copy$")


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {path}: {error}")


def top_module(design, path):
    modules = design.get("modules") or {}
    tops = [name for name, module in modules.items()
            if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(tops) == 1:
        return modules[tops[0]]
    if len(modules) == 1:
        return next(iter(modules.values()))
    raise ReportError(f"{path}: cannot tell the top module")


def copy_bits(module, is_flip_flop):
    """Bits of *_copy names driven by a flip-flop output, as {name: set of bits}."""
    driven = set()
    for cell in module.get("cells", {}).values():
        if is_flip_flop(cell["type"]):
            driven.update(bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int))
    found = {}
    for name, net in module.get("netnames", {}).items():
        if COPY_NAME.search(name):
            found[name] = {bit for bit in net["bits"] if bit in driven}
    return found


def copy_check(copies_path, netlist_path):
    """Copy flip-flop bits after proc against the synthesized netlist."""
    before = copy_bits(top_module(load_json(copies_path), copies_path),
                       lambda kind: kind.startswith("$") and "dff" in kind)
    after = copy_bits(top_module(load_json(netlist_path), netlist_path),
                      lambda kind: kind == "TRELLIS_FF")
    count_before = len(set().union(*before.values())) if before else 0
    count_after = len(set().union(*after.values())) if after else 0

    problems = []
    for name in sorted(before):
        kept = len(after.get(name, ()))
        if kept != len(before[name]):
            problems.append(f"{name}: {len(before[name])} bits after proc, {kept} in the netlist")
    owner = {}
    for name in sorted(after):
        for bit in after[name]:
            if bit in owner and owner[bit] != name:
                problems.append(f"{name} shares a flip-flop with {owner[bit]}")
                break
            owner[bit] = name
    if count_before == 0 or count_after == 0:
        problems.append("no copy flip-flop found")
    if count_before != count_after:
        problems.append(f"{count_before} copy bits after proc, {count_after} in the netlist")
    lines = [f"copy flip-flops: {count_before} bits after proc, {count_after} in the netlist"]
    return lines, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", nargs="?", help="stat report of the whole design")
    parser.add_argument("--units", help="folder holding one stat report per unit")
    parser.add_argument("--estimates", required=True, help="customer's unit estimates in CSV")
    parser.add_argument("--copies", help="copy registers written after proc (copies.json)")
    parser.add_argument("--netlist", help="synthesized netlist to count the copies in")
    args = parser.parse_args(argv)
    problems = []
    try:
        estimates = load_estimates(args.estimates)
        if args.stat:
            lines = total_table(resources(parse_stat(args.stat)))
        elif args.units:
            lines = unit_table(estimates, args.units)
        else:
            raise ReportError("give a stat report or --units")
        if args.copies or args.netlist:
            if not (args.copies and args.netlist):
                raise ReportError("--copies and --netlist go together")
            copy_lines, problems = copy_check(args.copies, args.netlist)
            lines += copy_lines
    except (ReportError, KeyError, ValueError, TypeError) as error:
        print(f"report_synth: FAIL: {error}")
        return 1
    print("\n".join(lines))
    for problem in problems[:20]:
        print(f"report_synth: FAIL: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
