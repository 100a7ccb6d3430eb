#!/usr/bin/env python3
"""Write a copy of the node constraints whose chain outputs get 300 ps more
delay outside the node than the budget allows."""

import sys

ORIGINAL = "set_output_delay {*}$core -max $chain_budget $chain_outputs\n"
LATE = "set_output_delay {*}$core -max [expr {$chain_budget + 300}] $chain_outputs\n"


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    if text.count(ORIGINAL) != 1:
        sys.exit(f"late outputs: '{ORIGINAL.strip()}' occurs {text.count(ORIGINAL)} times in {source}")
    with open(target, "w") as handle:
        handle.write(text.replace(ORIGINAL, LATE))
    print(f"late outputs: chain output delay 300 ps over the budget in {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: late_outputs.py SDC COPY")
    main(sys.argv[1], sys.argv[2])
