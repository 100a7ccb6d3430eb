#!/usr/bin/env python3
"""Write a copy of the node netlist whose scatter path to tile 0 has one
register stage too many (extra_stage) or one too few (skip_stage)."""

import re
import sys

TILE = "g_tile[0].g_present.u_tile"
CHANNEL = "g_channel[0].u_channel.tile_in_data"
CELL = "DFFHQNx1_ASAP7_75t_L"


def tile_block(text):
    found = list(re.finditer(r"qrd_tile \\" + re.escape(TILE) + r" +\(", text))
    if len(found) != 1:
        sys.exit(f"bad netlist: {len(found)} instances named {TILE}")
    start = found[0].end()
    return start, text.index(");", start)


def in_data(block):
    data = re.search(r"\.in_data\(\{([^{}]*)\}\)", block)
    if not data:
        sys.exit(f"bad netlist: no in_data connection on {TILE}")
    nets = [net.strip() for net in data.group(1).split(",")]
    if len(nets) != 256 or not all(nets):
        sys.exit(f"bad netlist: in_data of {TILE} joins {len(nets)} nets")
    return data, nets


def extra_stage(text):
    start, end = tile_block(text)
    block = text[start:end]
    clock = re.search(r"\.clk\(([^()]+?)\)", block)
    if not clock:
        sys.exit(f"bad netlist: no clock on {TILE}")
    data, nets = in_data(block)

    # bit 255 comes first in the concatenation
    staged = [f"flat_extra_{255 - position}" for position in range(256)]
    block = block[:data.start()] + ".in_data({" + ",\n    ".join(staged) + "})" + block[data.end():]
    wires = "".join(f" wire {name};\n" for name in staged)
    cells = "".join(f" {CELL} \\flat_extra_stage[{name[11:]}]  (.CLK({clock.group(1).strip()} ),\n"
                    f"    .D({net} ),\n    .QN({name}));\n" for name, net in zip(staged, nets))
    first_wire = text.index("\n wire ") + 1
    last_end = text.rindex("endmodule")
    return (text[:first_wire] + wires + text[first_wire:start] + block + text[end:last_end]
            + cells + text[last_end:])


def skip_stage(text):
    start, end = tile_block(text)
    block = text[start:end]
    data, _ = in_data(block)

    # the tile takes each bit from the D input of its channel register
    inputs = []
    for bit in range(255, -1, -1):
        register = re.search(r"\\" + re.escape(f"{CHANNEL}[{bit}]") + r"\$\S* +\(([^;]*?)\);", text)
        pin = register and re.search(r"\.D\(([^()]+?)\)", register.group(1))
        if not pin:
            sys.exit(f"bad netlist: no channel register {CHANNEL}[{bit}] with a D input")
        inputs.append(pin.group(1).strip() + " ")
    block = block[:data.start()] + ".in_data({" + ",\n    ".join(inputs) + "})" + block[data.end():]
    return text[:start] + block + text[end:]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("extra_stage", "skip_stage"):
        sys.exit("usage: bad_netlist.py extra_stage|skip_stage NODE_NETLIST COPY")
    case, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    copy = extra_stage(text) if case == "extra_stage" else skip_stage(text)
    if copy == text:
        sys.exit("bad netlist: the copy is unchanged")
    with open(target, "w") as handle:
        handle.write(copy)
    print(f"bad netlist: {case} on the in_data pins of {TILE}")


if __name__ == "__main__":
    main()
