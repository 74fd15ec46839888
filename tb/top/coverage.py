#!/usr/bin/env python3
"""Line coverage of the RTL from a verilator_coverage lcov file."""

import argparse
import collections
import pathlib
import sys


def read_info(path):
    hits = collections.defaultdict(dict)
    source = None
    for line in path.read_text().splitlines():
        if line.startswith("SF:"):
            source = line[3:]
        elif line.startswith("DA:") and source:
            number, count = line[3:].split(",")[:2]
            lines = hits[source]
            lines[int(number)] = max(lines.get(int(number), 0), int(count))
        elif line == "end_of_record":
            source = None
    return hits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", type=pathlib.Path)
    parser.add_argument("--root", default="rtl", help="count only files under this folder")
    parser.add_argument("--minimum", type=float, help="fail below this percentage")
    parser.add_argument("--uncovered", action="store_true", help="list the lines never run")
    args = parser.parse_args()

    if not args.info.exists():
        print(f"coverage: {args.info} does not exist")
        return 1
    root = pathlib.Path(args.root).resolve()
    rows = []
    for source, lines in sorted(read_info(args.info).items()):
        path = pathlib.Path(source).resolve()
        if root not in path.parents:
            continue
        covered = sum(1 for count in lines.values() if count > 0)
        rows.append((path.relative_to(root.parent), covered, len(lines), sorted(n for n, c in lines.items() if c == 0)))
    if not rows:
        print(f"coverage: no lines under {args.root} in {args.info}")
        return 1

    width = max(len(str(r[0])) for r in rows)
    print(f"{'file':<{width}}  covered  lines  percent")
    for name, covered, total, missed in rows:
        print(f"{str(name):<{width}}  {covered:7d}  {total:5d}  {100.0 * covered / total:6.1f}")
        if args.uncovered and missed:
            print(f"{'':<{width}}  not run: {', '.join(map(str, missed))}")
    covered = sum(r[1] for r in rows)
    total = sum(r[2] for r in rows)
    percent = 100.0 * covered / total
    print(f"{'total':<{width}}  {covered:7d}  {total:5d}  {percent:6.1f}")
    if args.minimum is not None and percent < args.minimum:
        print(f"coverage: {percent:.1f}% of the RTL lines is below the {args.minimum:.0f}% the release needs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
