#!/usr/bin/env python3
"""Yosys commands that drop the cell parameters a simulation model does not declare."""

import re
import sys


def parameters(text, module):
    body = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule", text, re.S)
    if not body:
        return None
    return set(re.findall(r"\bparameter\s+(?:integer\s+|real\s+|\[[^\]]*\]\s*)?(\w+)", body.group(1)))


def main():
    cells = open(sys.argv[1]).read()
    for path in sys.argv[2:]:
        text = open(path).read()
        for module in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            known = parameters(cells, module)
            if known is None:
                continue
            for name in sorted(known - parameters(text, module)):
                print(f"setparam -unset {name} t:{module}")


if __name__ == "__main__":
    main()
