#!/usr/bin/env python3
"""Write a digest of input files and settings, touching it only when the digest changes."""

import hashlib
import os
import sys


def main(argv):
    if len(argv) < 2 or "--" not in argv:
        print("usage: stamp.py OUTPUT FILE... -- SETTING...")
        return 2
    output = argv[0]
    split = argv.index("--")
    files, settings = argv[1:split], argv[split + 1:]

    digest = hashlib.sha256()
    for name in files:
        try:
            with open(name, "rb") as handle:
                data = handle.read()
        except OSError as error:
            print(f"stamp.py: cannot read {name}: {error}")
            return 1
        digest.update(name.encode() + b"\0" + hashlib.sha256(data).digest())
    for setting in settings:
        digest.update(b"\1" + setting.encode())
    text = digest.hexdigest() + "\n"

    if os.path.exists(output):
        with open(output) as handle:
            if handle.read() == text:
                return 0
    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
