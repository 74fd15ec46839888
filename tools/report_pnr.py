#!/usr/bin/env python3
"""Figures of a nextpnr run: utilization, every clock with hold, worst paths and clock crossings."""

import argparse
import csv
import json
import os
import re
import sys

DEVICE_CELLS = {"TRELLIS_COMB": "LUT4", "TRELLIS_FF": "FF", "DP16KD": "DP16KD", "MULT18X18D": "MULT18X18D"}
BUDGET_KEYS = {"TRELLIS_COMB": "lut_each", "DP16KD": "bram_each", "MULT18X18D": "mult_each"}

FMAX_LINE = re.compile(r"(?:Info|Warning): Max frequency for clock\s+'(.+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_LINE = re.compile(r"Hold/min time violation for (?:clock|path) '([^']+)'")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
MISSING_NET = re.compile(r"Warning: .*(?:does not exist|not found).*")


# clocks of one PLL with aligned edges: a path between them has one period of
# the faster clock, which nextpnr does not check on its own
SYNCHRONOUS_PAIRS = {("clk_core", "clk_out"): 1000.0 / 148.5, ("clk_out", "clk_core"): 1000.0 / 148.5}


class ReportError(Exception):
    pass


def load_budget(path):
    totals = {key: 0 for key in BUDGET_KEYS}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            for cell, column in BUDGET_KEYS.items():
                totals[cell] += int(row["count"]) * int(row[column])
    return totals


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    log_path = os.path.join(folder, "nextpnr.log")
    try:
        with open(log_path) as handle:
            log = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {log_path}: {error}")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {report_path}: {error}")
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise ReportError(f"{report_path}: no '{section}' section")
    return report, log


def final_fmax_lines(log):
    """Max frequency lines of the last timing analysis, after routing."""
    blocks = re.split(r"Info: Routing globals", log)
    lines = [line for line in blocks[-1].splitlines() if "Max frequency for clock" in line]
    if not lines:
        raise ReportError("log holds no 'Max frequency for clock' line after routing")
    result = {}
    for line in lines:
        match = FMAX_LINE.search(line)
        if not match:
            raise ReportError(f"cannot parse: {line.strip()}")
        result[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return result


def hold_violations(log):
    counts = {}
    for match in HOLD_LINE.finditer(log):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(int(match.group(1)) for match in HOLD_COUNT.finditer(log))
    return counts, total


def path_summary(path):
    steps = path.get("path")
    if not steps:
        raise ReportError(f"critical path from '{path.get('from')}' has no steps")
    total = sum(step["delay"] for step in steps)
    routed = sum(step["delay"] for step in steps if step["type"] == "routing")
    return total, routed, steps[0]["from"]["cell"], steps[-1]["to"]["cell"]


def crossing_nets(report):
    if "detailed_net_timings" not in report:
        raise ReportError("no 'detailed_net_timings' section, run nextpnr with --detailed-timing-report")
    rows = []
    for net in report["detailed_net_timings"]:
        source = clock_name(net["event"])
        for endpoint in net["endpoints"]:
            target = clock_name(endpoint["event"])
            if target != source:
                low, high = endpoint["delay"]
                rows.append((source, target, net["net"], net["driver"], endpoint["cell"], round(low, 3),
                             round(high, 3)))
    return rows


def plain(clock):
    return clock.replace("$glbnet$", "")


def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def summarize(folder, budget):
    report, log = read_run(folder)
    lines = [f"run {folder}", ""]
    failed = False

    lines.append("utilization")
    lines.append(f"  {'resource':<12} {'used':>7} {'device':>7} {'budget':>7}")
    for cell, label in DEVICE_CELLS.items():
        entry = report["utilization"].get(cell)
        if entry is None:
            raise ReportError(f"utilization has no {cell}")
        limit = budget.get(cell, "") if budget else ""
        lines.append(f"  {label:<12} {entry['used']:>7} {entry['available']:>7} {limit:>7}")
        if budget and cell in budget and entry["used"] > budget[cell]:
            lines.append(f"  {label} exceeds its budget")
    lines.append("")

    fmax = final_fmax_lines(log)
    holds, hold_total = hold_violations(log)
    lines.append("clocks")
    lines.append(f"  {'clock':<40} {'fmax MHz':>9} {'target':>8} {'setup':>6} {'hold':>6}")
    for clock, (achieved, verdict, target) in sorted(fmax.items()):
        hold = holds.get(clock, 0)
        hold_text = "met" if hold == 0 else f"{hold} viol"
        lines.append(f"  {clock:<40} {achieved:>9.2f} {target:>8.2f} {verdict:>6} {hold_text:>6}")
        failed |= verdict != "PASS" or hold != 0
    for clock in report["fmax"]:
        if clock not in fmax:
            raise ReportError(f"clock {clock} of the report is missing from the log")
    if hold_total:
        lines.append(f"  {hold_total} hold violations in all")
        failed = True
    lines.append("")

    same, crossing = [], []
    for path in report["critical_paths"]:
        total, routed, start, end = path_summary(path)
        source, target = clock_name(path["from"]), clock_name(path["to"])
        (same if source == target else crossing).append((total, routed, source, target, start, end))

    lines.append("worst paths")
    for total, routed, source, _, start, end in sorted(same, reverse=True):
        lines.append(f"  {source:<32} {total:6.2f} ns ({routed:5.2f} routed)  {start} -> {end}")
    lines.append("")
    lines.append("clock crossings, worst path of each pair")
    if not crossing:
        lines.append("  none reported")
    for total, routed, source, target, start, end in sorted(crossing, key=lambda item: (item[2], item[3])):
        bound = SYNCHRONOUS_PAIRS.get((plain(source), plain(target)))
        verdict = ""
        if bound is not None:
            verdict = f", bound {bound:.2f} ns " + ("met" if total <= bound else "FAIL")
            failed |= total > bound
        lines.append(f"  {source} -> {target}: {total:.2f} ns, {routed:.2f} ns routed{verdict}, {start} -> {end}")
    lines.append("")

    nets = crossing_nets(report)
    with open(os.path.join(folder, "crossings.csv"), "w") as handle:
        handle.write("source,target,net,driver,endpoint,min_ns,max_ns\n")
        for row in nets:
            handle.write(",".join(str(item) for item in row) + "\n")
    pairs = {}
    for source, target, _, _, _, _, delay in nets:
        count, worst = pairs.get((source, target), (0, 0.0))
        pairs[(source, target)] = (count + 1, max(worst, delay))
    lines.append("clock crossings, every net (routed delay, all listed in crossings.csv)")
    for (source, target), (count, worst) in sorted(pairs.items()):
        lines.append(f"  {source} -> {target}: {count} nets, longest {worst:.2f} ns")
    lines.append("")

    missing = MISSING_NET.findall(log)
    for warning in missing:
        lines.append(f"  constraint not applied: {warning}")
    failed |= bool(missing)
    lines.append("result: " + ("FAIL" if failed else "all clocks met, hold met"))
    return lines, failed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="folders holding report.json and nextpnr.log")
    parser.add_argument("--budget", help="unit budget in CSV")
    parser.add_argument("--need", type=int, default=0,
                        help="runs besides the first that must meet timing (0 means all)")
    parser.add_argument("--extract-only", action="store_true",
                        help="fail only when a figure cannot be extracted, not on a timing miss")
    args = parser.parse_args(argv)

    try:
        budget = load_budget(args.budget) if args.budget else None
    except (OSError, KeyError, ValueError) as error:
        print(f"report_pnr: FAIL: budget: {error}")
        return 1

    verdicts = []
    for folder in args.runs:
        try:
            lines, failed = summarize(folder, budget)
        except (ReportError, KeyError, TypeError, ValueError) as error:
            lines, failed = [f"run {folder}", f"report_pnr: cannot extract: {error}"], True
        print("\n".join(lines))
        print()
        extract_failed = any("cannot extract" in line for line in lines)
        verdicts.append(extract_failed if args.extract_only else failed)

    if args.need and len(verdicts) > 1:
        ok = not verdicts[0] and verdicts[1:].count(False) >= args.need
    else:
        ok = not any(verdicts)
    print("report_pnr: " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
