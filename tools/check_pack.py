#!/usr/bin/env python3
"""Device fit of a nextpnr --pack-only run, read from its log."""

import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$")
NEEDED = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "EHXPLLL", "CLKDIVF")


def check(text):
    if "Device utilisation:" not in text:
        return ["no 'Device utilisation' section"], {}
    block = text.split("Device utilisation:", 1)[1].splitlines()
    used = {}
    for line in block[1:]:
        if not line.startswith("Info: \t") and not line.startswith("Info:   "):
            break
        match = LINE.match(line.replace("\t", " "))
        if not match:
            return [f"cannot parse: {line!r}"], used
        name, count, total = match.group(1), int(match.group(2)), int(match.group(3))
        used[name] = (count, total)
    faults = [f"{name} missing from the report" for name in NEEDED if name not in used]
    faults += [f"{name} {count} of {total}: over capacity" for name, (count, total) in used.items() if count > total]
    return faults, used


def main():
    if len(sys.argv) != 2:
        print("usage: check_pack.py NEXTPNR_LOG")
        return 1
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"check_pack: FAIL: {error}")
        return 1
    faults, used = check(text)
    for name in NEEDED:
        if name in used:
            count, total = used[name]
            print(f"{name:14s} {count:7d} of {total:7d}  {100.0 * count / total:5.1f}%")
    for fault in faults:
        print(f"check_pack: {fault}")
    print("check_pack: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
