#!/usr/bin/env python3
"""Write copies of a layout with spare cells, each with one planted fault in
its DEF or netlist, and a table of the message that the spare check must give
for each."""

import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def stop(message):
    sys.exit(f"bad spares: {message}")


def read_components(path):
    """Names, cells and places of the components, from the COMPONENTS
    section alone."""
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                return components
            if not line.rstrip().endswith(";"):
                stop(f"a component runs over several lines in {path}")
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
    stop(f"no COMPONENTS section in {path}")


def first(components, pattern, skip=()):
    for name in sorted(components):
        if re.fullmatch(pattern, name) and name not in skip:
            return name
    stop(f"no spare matches {pattern}")


# netlist edits

def statement(text, instance):
    match = re.search(rf"^( *)(\S+) {re.escape(instance)} \((.*?)\);\n", text, re.M | re.S)
    if not match:
        stop(f"no instance {instance} in the netlist")
    return match


def set_pin(text, instance, pin, net):
    match = statement(text, instance)
    body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}({net})", match.group(3))
    if not count:
        body = f"{body},\n    .{pin}({net})"
    return text[:match.start(3)] + body + text[match.end(3):]


def set_cell(text, instance, cell):
    match = statement(text, instance)
    return text[:match.start(2)] + cell + text[match.end(2):]


def remove_instances(text, instances):
    for instance in instances:
        match = statement(text, instance)
        text = text[:match.start()] + text[match.end():]
    return text


def gated_clock(text):
    match = re.search(r"^ *ICG\S* (?:\\\S+ |\S+) \((.*?)\);", text, re.M | re.S)
    if not match:
        stop("no clock gate in the netlist")
    net = re.search(r"\.GCLK\(([^)]*)\)", match.group(1))
    if not net:
        stop("a clock gate drives no net")
    return net.group(1)


# layout edits

def write_layouts(source, copies):
    """Write every DEF copy in one pass over the source. Each copy names the
    components that it leaves out and those that it moves."""
    handles = {path: open(path, "w") for path in copies}
    buffered = None
    section = None
    with open(source) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                buffered = {path: [] for path in copies}
                section = "COMPONENTS"
                continue
            if section == "COMPONENTS":
                if line.startswith("END COMPONENTS"):
                    for path, lines in buffered.items():
                        handles[path].write(f"COMPONENTS {len(lines)} ;\n")
                        handles[path].writelines(lines)
                    section = None
                else:
                    name = line.split(None, 2)[1]
                    for path, (removed, moved) in copies.items():
                        if name in removed:
                            continue
                        if name in moved:
                            x, y = moved[name]
                            line_out, count = re.subn(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)",
                                                      rf"+ \1 ( {x} {y} )", line)
                            if count != 1:
                                stop(f"cannot move {name}")
                            buffered[path].append(line_out)
                        else:
                            buffered[path].append(line)
                    continue
            if line.startswith("NETS "):
                section = "NETS"
            elif line.startswith("END NETS"):
                section = None
            for path, (removed, _) in copies.items():
                if section == "NETS" and removed and "spare_" in line:
                    handles[path].write(re.sub(r"\( (spare_\S+) \S+ \) ?",
                                               lambda match: "" if match.group(1) in removed else match.group(0),
                                               line))
                else:
                    handles[path].write(line)
    for file in handles.values():
        file.close()


def tile_size(path):
    match = re.search(r"MACRO qrd_tile\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", Path(path).read_text(), re.S)
    if not match:
        stop(f"no size of qrd_tile in {path}")
    return float(match.group(1)), float(match.group(2))


def channel_spot(tiles, width, height):
    """A point in the middle of the gap between two stacked tiles."""
    for name, (_, x, y, _) in sorted(tiles.items()):
        for other, (_, other_x, other_y, _) in sorted(tiles.items()):
            gap = other_y - (y + height)
            if other_x == x and 0 < gap <= 12000:
                return x + width // 2, y + height + gap // 2 - 135
    stop("no two tiles stand one above the other with a plain channel between them")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--tile-lef", required=True)
    arguments = parser.parse_args()
    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)

    components = read_components(arguments.layout)
    netlist = arguments.netlist.read_text()
    tiles = {name: value for name, value in components.items() if value[0] == "qrd_tile"}
    if not tiles:
        stop("no tiles in the layout")
    width, height = (round(value * 1000) for value in tile_size(arguments.tile_lef))
    with open(arguments.layout) as handle:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(4096), re.M)
    if not units or units.group(1) != "1000":
        stop("the layout is not in units of 1/1000 um")

    # spares that the faults use
    core = r"spare_(spine|bankstrip|southeast)_\d+"
    flop = first(components, rf"{core}_flop_\d+")
    nand = first(components, r"spare_\w+_nand2_\d+")
    reader = first(components, r"spare_\w+_nand2_\d+", skip={nand})
    nor = first(components, r"spare_\w+_nor2_\d+")
    inverter = first(components, r"spare_\w+_inv_\d+")
    lost_buffer = first(components, r"spare_\w+_buf_\d+")
    other_buffer = first(components, r"spare_\w+_buf_\d+", skip={lost_buffer})
    in_tile = first(components, rf"{core}_and2_\d+")
    in_channel = first(components, rf"{core}_or2_\d+")
    latch = first(components, rf"{core}_latch_\d+")
    latch_cluster = re.match(r"spare_(\w+_\d+)_latch", latch).group(1)
    fabric_and = sorted(name for name in components if re.fullmatch(r"spare_fabric_\d+_and2_\d+", name))
    if not fabric_and:
        stop("no and2 spares in the fabric region")
    spares = {name for name in components if name.startswith("spare_")}
    replacement = "BUFx3_ASAP7_75t_L" if components[other_buffer][0] != "BUFx3_ASAP7_75t_L" else "BUFx4_ASAP7_75t_L"

    tile_name, (_, tile_x, tile_y, _) = sorted(tiles.items())[0]
    tile_label = re.sub(r"\\(.)", r"\1", tile_name)
    channel_x, channel_y = channel_spot(tiles, width, height)

    # netlist copies
    good_layout = str(arguments.layout)
    good_netlist = str(arguments.netlist)
    netlist_cases = [
        ("floating_no_net", set_pin(netlist, nand, "A", ""),
         rf"^FAIL floating input: {nand}/A has no net"),
        ("floating_undriven", set_pin(netlist, nor, "B", "spare_planted_open"),
         rf"^FAIL floating input: {nor}/B is on net spare_planted_open, which has no driver"),
        ("output_read", set_pin(set_pin(netlist, inverter, "Y", "spare_planted_read"), reader, "A",
                                "spare_planted_read"),
         rf"^FAIL output read: {inverter}/Y drives net spare_planted_read, which {reader}/A reads"),
        ("clock_gate", set_pin(netlist, flop, "CLK", gated_clock(netlist)),
         rf"^FAIL clock gate: {flop}/CLK passes the clock gate"),
        ("wrong_clock", set_pin(netlist, flop, "CLK", "hclk"),
         rf"^FAIL wrong clock: {flop}/CLK traces to hclk"),
        ("netlist_missing", remove_instances(netlist, [lost_buffer]),
         rf"^FAIL netlist: {lost_buffer} \(\S+\) is in the DEF and missing from the netlist"),
        ("netlist_cell", set_cell(netlist, other_buffer, replacement),
         rf"^FAIL netlist: {other_buffer} is \S+ in the DEF and {replacement} in the netlist"),
    ]
    table = []
    for name, text, message in netlist_cases:
        if text == netlist:
            stop(f"case {name} changed nothing")
        path = out / f"{name}.v"
        path.write_text(text)
        table.append((name, good_layout, str(path), message))

    # layout copies, with the netlist to match where cells are left out
    layout_cases = [
        ("inside_tile", set(), {in_tile: (tile_x + width // 2, tile_y + height // 2)}, None,
         rf"^FAIL inside tile: {in_tile} at .* overlaps the tile {re.escape(tile_label)}"),
        ("plain_channel", set(), {in_channel: (channel_x, channel_y)}, None,
         rf"^FAIL plain channel: {in_channel} at .* lies in the [0-9.]+ um channel"),
        ("region_short", set(fabric_and), {}, fabric_and,
         r"^FAIL stock: region fabric holds [0-9]+ gate cells of 150"),
        ("cluster_short", {latch}, {}, [latch],
         rf"^FAIL stock: cluster {latch_cluster} holds no latch cell"),
        ("no_spares", spares, {}, None,
         r"^FAIL no spares: "),
    ]
    copies = {}
    for name, removed, moved, netlist_removed, message in layout_cases:
        layout = out / f"{name}.def"
        copies[str(layout)] = (removed, moved)
        netlist_path = good_netlist
        if netlist_removed:
            netlist_path = str(out / f"{name}.v")
            Path(netlist_path).write_text(remove_instances(netlist, netlist_removed))
        table.append((name, str(layout), netlist_path, message))
    write_layouts(arguments.layout, copies)

    # files that cannot be read
    missing = out / "missing.def"
    missing.unlink(missing_ok=True)
    table.append(("missing_layout", str(missing), good_netlist, r"^FAIL input: cannot read the DEF"))
    cut = out / "cut_short.def"
    with open(arguments.layout) as source, open(cut, "w") as target:
        inside = 0
        for line in source:
            target.write(line)
            inside += inside or line.startswith("COMPONENTS ")
            if inside > 20:
                break
    table.append(("cut_short", str(cut), good_netlist, r"^FAIL input: .*section COMPONENTS has no END"))

    (out / "cases.tsv").write_text("".join("\t".join(row) + "\n" for row in table))
    print(f"bad spares: {len(table)} cases in {out}")


if __name__ == "__main__":
    main()
