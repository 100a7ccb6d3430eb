#!/usr/bin/env python3
"""Write layouts with one planted floorplan fault each, from a good DEF, and
a table of the check and message that each must give."""

import argparse
import re
import sys
from pathlib import Path


def replace_once(text, pattern, replacement, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"bad layouts: no match for {pattern!r}")
    return result


def section(text, name):
    match = re.search(rf"\n{name} \d+ ;\n(.*?)\nEND {name}\n", text, re.S)
    if not match:
        sys.exit(f"bad layouts: no {name} section")
    return match.start(1), match.end(1)


def edit_section(text, name, edit):
    start, end = section(text, name)
    return text[:start] + edit(text[start:end]) + text[end:]


def move_pin(text, pin, x, y):
    pattern = rf"(\n    - {re.escape(pin)} \+ NET [^;]*?\+ FIXED \( )-?\d+ -?\d+( \) \S+ ;)"
    return replace_once(text, pattern, rf"\g<1>{x} {y}\g<2>")


def place_instance(text, master, old, new):
    pattern = rf"( {re.escape(master)} \+ (?:PLACED|FIXED) \( ){old[0]} {old[1]} \)"
    return replace_once(text, pattern, rf"\g<1>{new[0]} {new[1]} )")


# tile faults

def tile_pin_top(text):
    height = int(re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+) \)", text).group(1))
    x = re.search(r"\n    - in_valid \+ NET [^;]*?\+ FIXED \( (\d+) ", text).group(1)
    return move_pin(text, "in_valid", x, height - 19)


def tile_supply_m5(text):
    start = text.index("\n    - VDD + NET VDD")
    end = text.index(";", start)
    return text[:start] + text[start:end].replace("+ LAYER M6", "+ LAYER M5") + text[end:]


def tile_outline(text):
    width, height = map(int, re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    polygon = f"DIEAREA ( 0 0 ) ( {width} 0 ) ( {width} {height} ) ( {width // 2} {height} ) " \
              f"( {width // 2} {height - 10000} ) ( 0 {height - 10000} ) ;"
    return replace_once(text, r"DIEAREA \( 0 0 \) \( \d+ \d+ \) ;", polygon)


def tile_slvt(text, slvt_masters):
    # every second logic cell that has an SLVT twin, which is near half
    def edit(body):
        lines = body.split("\n")
        turn = 0
        for index, line in enumerate(lines):
            match = re.match(r"(    - \S+ )(\S+)_ASAP7_75t_L( .*)", line)
            if not match or match.group(2).startswith(("TAPCELL", "FILLER", "DECAP")):
                continue
            if f"{match.group(2)}_ASAP7_75t_SL" not in slvt_masters:
                continue
            turn += 1
            if turn % 2:
                lines[index] = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
        return "\n".join(lines)
    return edit_section(text, "COMPONENTS", edit)


def tile_plain_flop(text):
    match = re.search(r"\n    - (\S+) SDFHx1_ASAP7_75t_L ", text)
    name = match.group(1)
    text = replace_once(text, rf"(\n    - {re.escape(name)} )SDFHx1_ASAP7_75t_L ", r"\g<1>DFFHQNx1_ASAP7_75t_L ")

    def edit(body):
        for pin in ("SE", "SI"):
            body, count = re.subn(rf" \( {re.escape(name)} {pin} \)", "", body)
            if count != 1:
                sys.exit(f"bad layouts: {name} {pin} is on {count} nets")
        return body
    return edit_section(text, "NETS", edit)


def tile_routed_high(text):
    # one net routed on M6, which is allowed, and one on M7
    def edit(body):
        nets = re.findall(r"\n    - (\S+) (?:\( [^)]* \) )+\+ USE SIGNAL ;", "\n" + body)
        for net, layer in zip(nets[:2], ("M6", "M7")):
            body = replace_once(body, rf"(    - {re.escape(net)} (?:\( [^)]* \) )+)\+ USE SIGNAL ;",
                                rf"\g<1>+ ROUTED {layer} ( 10000 10000 ) ( 20000 * ) + USE SIGNAL ;")
        return body
    return edit_section(text, "NETS", edit)


def tile_chain_swap(text):
    # the last two scan outputs trade nets, in the pin and the net sections
    def pins(body):
        body = replace_once(body, r"- scan_out\[2\] \+ NET scan_out\[2\] ", "- scan_out[2] + NET scan_out[@] ")
        body = replace_once(body, r"- scan_out\[3\] \+ NET scan_out\[3\] ", "- scan_out[3] + NET scan_out[2] ")
        return body.replace("NET scan_out[@] ", "NET scan_out[3] ")

    def nets(body):
        body = replace_once(body, r"\( PIN scan_out\[2\] \)", "( PIN scan_out[@] )")
        body = replace_once(body, r"\( PIN scan_out\[3\] \)", "( PIN scan_out[2] )")
        return body.replace("( PIN scan_out[@] )", "( PIN scan_out[3] )")
    return edit_section(edit_section(text, "PINS", pins), "NETS", nets)


def floorplan_wide(text):
    # rows a tenth wider, as if the core had been sized for a lower target
    def widen(match):
        return f"DO {int(match.group(1)) * 11 // 10} BY"
    result, count = re.subn(r"DO (\d+) BY", widen, text)
    if not count:
        sys.exit("bad layouts: no rows")
    return result


# node faults

def node_outline(text):
    points = re.search(r"DIEAREA (.*?) ;", text).group(1)
    coordinates = [tuple(map(int, pair)) for pair in re.findall(r"\( (\d+) (\d+) \)", points)]
    width = max(x for x, _ in coordinates)
    height = max(y for _, y in coordinates)
    return replace_once(text, r"DIEAREA .*? ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;")


def node_notch_cell(text):
    def edit(body):
        return replace_once(body, r"(    - \S+ (?!TAPCELL)\S+_ASAP7_75t_\S+ \+ PLACED \( )\d+ \d+( \))",
                            r"\g<1>100008 100440\g<2>")
    return edit_section(text, "COMPONENTS", edit)


def node_sram_rotated(text):
    return replace_once(text, r"( fakeram7_64x256 \+ FIXED \( \d+ \d+ \) )(N|FN)\b", r"\g<1>W")


def node_tile_flipped(text):
    return replace_once(text, r"( qrd_tile \+ FIXED \( \d+ \d+ \) )N\b", r"\g<1>FS")


def node_channel_wide(text):
    # the westernmost tile below the spine moves 5.4 um further west
    places = [tuple(map(int, found)) for found in re.findall(r" qrd_tile \+ FIXED \( (\d+) (\d+) \) FS", text)]
    x, y = min(places)
    return place_instance(text, "qrd_tile", (x, y), (x - 5400, y))


def node_pin(pin, dx, dy=0, x=None):
    def fault(text):
        found = re.search(rf"\n    - {re.escape(pin)} \+ NET [^;]*?\+ FIXED \( (\d+) (\d+) \)", text)
        old_x, old_y = map(int, found.groups())
        return move_pin(text, pin, x if x is not None else old_x + dx, old_y + dy)
    return fault


def node_chain_in_east(text):
    width = max(int(value) for value in re.findall(r"\( (\d+) \d+ \)", re.search(r"DIEAREA .*? ;", text).group(0)))
    return node_pin("chain_in_valid", 0, x=width - 200)(text)


def stitch_node(text, skip_tile_chain=None):
    """Stitch 17 chains into a node layout by its nets alone: chain n runs
    through the four chains of tile n where there is one, then through a share
    of the top's scan flops, and chain 16 through the rest."""
    flops = re.findall(r"\n    - (\S+) SDF\S+ ", text)
    tiles = sorted(re.findall(r"\n    - (\S+) qrd_tile ", text),
                   key=lambda name: int(re.search(r"\[(\d+)", name).group(1)))
    start, end = section(text, "NETS")
    statements = re.findall(r"    - .*? ;\n?", text[start:end] + "\n", re.S)
    nets = []
    for statement in statements:
        match = re.match(r"    - (\S+) (.*?)(\+ USE .*)? ;\s*$", statement, re.S)
        if not match:
            sys.exit(f"bad layouts: cannot read net {statement[:80]!r}")
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets.append([match.group(1), pins, match.group(3) or "+ USE SIGNAL"])
    where = {}
    for index, (_, pins, _) in enumerate(nets):
        for pin in pins:
            where[pin] = index

    def disconnect(pin):
        if pin in where:
            nets[where[pin]][1].remove(pin)
            del where[pin]

    def connect(index, pin):
        disconnect(pin)
        nets[index][1].append(pin)
        where[pin] = index

    def net_of(pin):
        if pin not in where:
            nets.append([f"stitch_{len(nets)}", [pin], "+ USE SIGNAL"])
            where[pin] = len(nets) - 1
        return where[pin]

    for flop in flops:
        disconnect((flop, "SI"))
    for tile in tiles:
        for chain in range(4):
            disconnect((tile, f"scan_in[{chain}]"))
    chains = 17
    share = len(flops) // chains
    for number in range(chains):
        source = net_of(("PIN", f"scan_in[{number}]"))
        if number < len(tiles):
            for chain in range(4):
                if (number, chain) == skip_tile_chain:
                    continue
                connect(source, (tiles[number], f"scan_in[{chain}]"))
                source = net_of((tiles[number], f"scan_out[{chain}]"))
        members = flops[number * share:(number + 1) * share] if number < chains - 1 else flops[number * share:]
        for flop in members:
            connect(source, (flop, "SI"))
            source = net_of((flop, "QN"))
        # the scan output's own net, which held its tie cell, gives way to the
        # chain's last net under the port's name
        old = where[("PIN", f"scan_out[{number}]")]
        nets[old][1] = []
        nets[old][0] = f"stitch_tie_{number}"
        nets[source][1].append(("PIN", f"scan_out[{number}]"))
        where[("PIN", f"scan_out[{number}]")] = source
        nets[source][0] = f"scan_out[{number}]"

    lines = []
    for name, pins, tail in nets:
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"    - {name} {connections} {tail} ;".replace("  ", " "))
    body = "\n".join(lines)
    text = text[:start] + body + text[end:]
    return re.sub(r"\nNETS \d+ ;\n", f"\nNETS {len(nets)} ;\n", text, count=1)


def node_stitched(text):
    return stitch_node(text)


def node_tile_chain_left_out(text):
    return stitch_node(text, skip_tile_chain=(5, 2))


TILE_CASES = [
    ("pin_top", "placed", tile_pin_top, "MISS", "signal pins", "in_valid at"),
    ("supply_m5", "placed", tile_supply_m5, "MISS", "supply pins", "VDD on M5"),
    ("outline", "placed", tile_outline, "MISS", "outline", "6 corners"),
    ("slvt", "placed", "slvt", "MISS", "slvt share", ""),
    ("plain_flop", "placed", tile_plain_flop, "MISS", "scan flops", "DFFHQNx1_ASAP7_75t_L"),
    ("routed_m7", "placed", tile_routed_high, "MISS", "routed wires", "on M7"),
    ("chain_swap", "placed", tile_chain_swap, "MISS", "scan chains", "chain 2 ends at scan_out\\[3\\]"),
    ("wide_core", "floorplan", floorplan_wide, "MISS", "utilization", ""),
]

NODE_CASES = [
    ("outline", "placed", node_outline, "MISS", "outline", "4 corners"),
    ("notch_cell", "placed", node_notch_cell, "MISS", "notch", "1 cells"),
    ("sram_rotated", "placed", node_sram_rotated, "MISS", "sram orient", " R90"),
    ("tile_flipped", "placed", node_tile_flipped, "MISS", "tile orient", "MX above the spine"),
    ("channel_wide", "placed", node_channel_wide, "MISS", "channels", "\\(east\\) 15\\.[0-9]+ um"),
    ("chain_in_east", "placed", node_chain_in_east, "MISS", "chain in pins", "chain_in_valid on east"),
    ("est_far", "placed", node_pin("est_valid", -100000), "MISS", "estimator pins", "est_valid [0-9.]+ um from the inner corner"),
    ("clk_far", "placed", node_pin("clk", -20000), "MISS", "clock pins", "clk [0-9.]+ um from the inner corner"),
    ("ahb_west", "placed", node_pin("ahb_hsel", 0, x=12, dy=-200000), "MISS", "fabric pins", "ahb_hsel on west"),
    ("stitched", "placed", node_stitched, "ok", "scan chains", "17 chains from scan_in"),
    ("tile_chain_out", "placed", node_tile_chain_left_out, "MISS", "scan chains", "1 of [0-9]+ tile chains on no chain"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tile", "node"])
    parser.add_argument("placed", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--floorplan", type=Path)
    parser.add_argument("--slvt-lef", type=Path)
    parser.add_argument("--settings", type=Path, help="flow scripts with a routing layer too high")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    sources = {"placed": arguments.placed.read_text()}
    if arguments.floorplan:
        sources["floorplan"] = arguments.floorplan.read_text()
    slvt_masters = set()
    if arguments.slvt_lef:
        slvt_masters = set(re.findall(r"^MACRO (\S+)", arguments.slvt_lef.read_text(), re.M))

    table = []
    for name, source, fault, outcome, check, message in TILE_CASES if arguments.level == "tile" else NODE_CASES:
        if source not in sources:
            sys.exit(f"bad layouts: case {name} needs the {source} layout")
        if fault == "slvt":
            text = tile_slvt(sources[source], slvt_masters)
        else:
            text = fault(sources[source])
        if text == sources[source]:
            sys.exit(f"bad layouts: case {name} changed nothing")
        path = arguments.out / f"{name}.def"
        path.write_text(text)
        table.append(f"{name}\t{source}\t{path}\t{outcome}\t{check}\t{message}")
    if arguments.settings:
        layer = "M7" if arguments.level == "tile" else "M8"
        table.append(f"routing\tsettings\t{arguments.settings}\tMISS\trouting setting\troutes signal up to {layer}")
    (arguments.out / "cases.tsv").write_text("\n".join(table) + "\n")
    print(f"bad layouts: {len(table)} cases in {arguments.out}")


if __name__ == "__main__":
    main()
