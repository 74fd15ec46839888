#!/usr/bin/env python3
"""Planted-fault check: draw faulty copies of the design and show the checks catch each.

draw   adds rows to the mutant table (never rewrites existing rows)
run    applies every row to its own copy of the tree and runs the checks on it
"""

import argparse
import csv
import hashlib
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "mutants.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutated"]

# operators, fixed; each maps one source line to a faulty one or None
SV_OPERATORS = {
    "equal_to_unequal": (r"(?<![=!<>])==(?!=)", "!="),
    "unequal_to_equal": (r"!=(?!=)", "=="),
    "plus_to_minus": (r"(?<=\w|\)|\]) \+ (?=\w|\()", " - "),
    "minus_to_plus": (r"(?<=\w|\)|\]) - (?=\w|\()", " + "),
    "and_to_or": (r"&&", "||"),
    "or_to_and": (r"\|\|", "&&"),
    "one_to_zero": (r"1'b1", "1'b0"),
    "zero_to_one": (r"1'b0", "1'b1"),
    "constant_plus_one": (r"(?<![\w'.])(\d+)(?![\w'.])", None),
}
LPF_OPERATORS = {
    "site_moved": (r'SITE "([A-Z])(\d+)"', None),
    "io_type_changed": (r"IO_TYPE=(LVDS|LVCMOS25|LVCMOS33)", None),
    "frequency_halved": (r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None),
}
IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25"}


def apply_operator(name, text):
    if name in SV_OPERATORS:
        pattern, replacement = SV_OPERATORS[name]
        match = re.search(pattern, text)
        if not match:
            return None
        if name == "constant_plus_one":
            value = int(match.group(1))
            return text[: match.start(1)] + str(value + 1) + text[match.end(1):]
        return text[: match.start()] + replacement + text[match.end():]
    pattern, _ = LPF_OPERATORS[name]
    match = re.search(pattern, text)
    if not match:
        return None
    if name == "site_moved":
        letter, number = match.group(1), int(match.group(2))
        moved = f'SITE "{letter}{number + 1 if number < 18 else number - 1}"'
        return text[: match.start()] + moved + text[match.end():]
    if name == "io_type_changed":
        return text[: match.start(1)] + IO_SWAP[match.group(1)] + text[match.end(1):]
    value = float(match.group(3)) / 2
    return text[: match.start(3)] + f"{value:g}" + text[match.end(3):]


def code_part(line):
    return line.split("//", 1)[0] if not line.lstrip().startswith("#") else ""


def candidates(path):
    lines = path.read_text().splitlines()
    operators = LPF_OPERATORS if path.suffix == ".lpf" else SV_OPERATORS
    for number, line in enumerate(lines, 1):
        body = code_part(line)
        declaration = r"\s*(localparam|parameter|module|import|input|output|inout|typedef|logic|wire|reg|int|function|task)\b"
        if not body.strip() or re.match(declaration, body):
            continue
        usable = [name for name in operators if apply_operator(name, body)]
        if usable:
            yield number, line, usable


def draw(count, seed, with_constraints):
    rows = read_table()
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(seed)
    rtl = sorted(p for p in (ROOT / "rtl").rglob("*.sv") if p.name != "dve_pkg.sv")
    pools = [("rtl", rtl)]
    if with_constraints:
        pools.insert(0, ("constraints", [ROOT / "constraints" / "dve.lpf"]))
    added = []
    for kind, files in pools:
        want = 1 if kind == "constraints" else count - (1 if with_constraints else 0)
        lines = [(f, n, l, ops) for f in files for n, l, ops in candidates(f)]
        generator.shuffle(lines)
        for path, number, line, usable in lines:
            if want == 0:
                break
            relative = str(path.relative_to(ROOT))
            if (relative, str(number)) in taken:
                continue
            operator = generator.choice(sorted(usable))
            mutated = line.replace(code_part(line), apply_operator(operator, code_part(line)), 1)
            identifier = hashlib.sha1(f"{relative}:{number}:{operator}".encode()).hexdigest()[:8]
            row = dict(id=identifier, file=relative, line=str(number), operator=operator,
                       original=line.strip(), mutated=mutated.strip())
            rows.append(row)
            added.append(row)
            taken.add((relative, str(number)))
            want -= 1
    write_table(rows)
    for row in added:
        print(f"added {row['id']} {row['file']}:{row['line']} {row['operator']}")


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


def make_copy(row, work):
    target = work / row["id"]
    if target.exists():
        shutil.rmtree(target)
    ignore = shutil.ignore_patterns("build", ".git")
    shutil.copytree(ROOT, target, ignore=ignore, symlinks=True)
    path = target / row["file"]
    lines = path.read_text().splitlines(keepends=True)
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        raise RuntimeError(f"{row['id']}: line {row['file']}:{row['line']} no longer reads as drawn")
    ending = "\n" if lines[index].endswith("\n") else ""
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"] + ending
    path.write_text("".join(lines))
    return target


def run(work, checks_rtl, checks_constraints, timeout):
    rows = read_table()
    if not rows:
        print("mutants: the table is empty")
        return 1
    work.mkdir(parents=True, exist_ok=True)
    processes = []
    for row in rows:
        try:
            tree = make_copy(row, work)
        except RuntimeError as error:
            print(f"mutant {row['id']}: cannot apply: {error}")
            return 1
        command = checks_constraints if row["file"].endswith(".lpf") else checks_rtl
        log = work / f"{row['id']}.log"
        handle = log.open("w")
        started = time.monotonic()
        process = subprocess.Popen(["bash", "-c", command], cwd=tree, stdout=handle, stderr=subprocess.STDOUT)
        processes.append((row, process, handle, log, started))
    caught = survived = 0
    for row, process, handle, log, started in processes:
        try:
            code = process.wait(timeout=max(1, timeout - (time.monotonic() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            code = None
        handle.close()
        where = f"{row['file']}:{row['line']} {row['operator']}"
        if code is None:
            print(f"mutant {row['id']} ({where}): checks timed out, counted as not caught")
            survived += 1
        elif code != 0:
            print(f"mutant {row['id']} ({where}): caught (checks exit {code})")
            caught += 1
        else:
            print(f"mutant {row['id']} ({where}): NOT caught, see {log}")
            survived += 1
    print(f"mutants: {caught} caught, {survived} not caught")
    return 0 if survived == 0 and caught >= 3 else 1


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--count", type=int, default=3)
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--constraints", action="store_true", help="draw one of the rows from the constraints")
    r = sub.add_parser("run")
    r.add_argument("--work", type=pathlib.Path, required=True)
    r.add_argument("--rtl-checks", required=True)
    r.add_argument("--constraint-checks", required=True)
    r.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args.count, args.seed, args.constraints)
        return 0
    return run(args.work, args.rtl_checks, args.constraint_checks, args.timeout)


if __name__ == "__main__":
    sys.exit(main())
