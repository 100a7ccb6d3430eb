#!/usr/bin/env python3
"""Write a copy of the node constraints with the core clock at 560 ps in the
functional modes."""

import sys

ORIGINAL = "  set core_period 709\n"
TIGHT = "  set core_period 560\n"


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    if text.count(ORIGINAL) != 1:
        sys.exit(f"tight clock: '{ORIGINAL.strip()}' occurs {text.count(ORIGINAL)} times in {source}")
    with open(target, "w") as handle:
        handle.write(text.replace(ORIGINAL, TIGHT))
    print(f"tight clock: core period 560 ps in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: tight_clock.py SDC COPY")
    main(sys.argv[1], sys.argv[2])
