#!/usr/bin/env python3
"""Write the table of contents of the node's hand-off views."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

CORNERS = {"ss": 0, "tt": 1, "ff": 2}
MODES = ("func", "shift")

DESCRIPTIONS = [
    (r"qrd_node\.gds", "layout of the node, merged with the tile's GDS: {gds}"),
    (r"qrd_node\.lef", "abstract, CLASS BLOCK, SIZE of the bounding box ({outline}). The L is given by OBS on "
                       "LAYER OVERLAP as two rectangles, OBS covers the L on {obstruct} and leaves the notch free, "
                       "and the VDD and VSS pins are the {supply} straps"),
    (r"qrd_node_(ss|tt|ff)\.lib", "timing model at {corner}, written in a session with that corner alone, on the "
                                  "node's SPEF, from the node SDC in its flow mode (scan_en free) with no driving "
                                  "cell on the ports. {power}"),
    (r"qrd_node\.v", "routed netlist of qrd_node with the tile's routed netlist appended as module qrd_tile. "
                     "{black_box} has no module and stays a black box"),
    (r"qrd_node\.spef", "parasitics of the node's own nets. ASAP7 has one set of extraction rules, so this one "
                        "extraction serves SS, TT and FF"),
    (r"qrd_tile\.spef", "parasitics inside qrd_tile, to be read for each tile instance (read_spef -path), from the "
                        "same single extraction corner"),
    (r"qrd_node_(func|shift)_(ss|tt|ff)\.sdc", "constraints of mode {mode} as the sign-off reads them, resolved at "
                                              "{corner}"),
    (r"pin_order\.txt", "signal pins from the layout, in order round the outline: name, direction, interface, "
                        "edge, layer and position"),
    (r"qrd_node_spares\.rpt", "spare cells, each with its cell, place, cluster, region and clock, counts by region "
                              "and kind, and the distance of the node's own cells to the nearest cluster, written "
                              "by flow/checks/spares.py from the routed DEF and netlist"),
    (r"README\.txt", "this table"),
]


def gds_facts(path, black_box):
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise ValueError(f"{path}: top cells {tops}")
    instances = {}
    for instance in layout.top_cell().each_inst():
        name = layout.cell(instance.cell_index).name
        instances[name] = instances.get(name, 0) + 1
    tile = layout.cell("qrd_tile")
    box = layout.cell(black_box)
    if tile is None or tile.is_empty():
        raise ValueError(f"{path}: qrd_tile is missing or empty")
    if box is None or not box.is_empty() or box.child_cells():
        raise ValueError(f"{path}: {black_box} is missing or has a layout")
    return (f"top cell {tops[0]} with {instances.get('qrd_tile', 0)} instances of qrd_tile and their layout, and "
            f"{instances.get(black_box, 0)} instances of {black_box} as empty cells. The SRAMs stay abstract, "
            f"with no layout in the GDS")


def power_groups(path):
    text = path.read_text()
    return len(re.findall(r"\b(internal_power|leakage_power|cell_leakage_power)\s*[({:]", text))


def port_exceptions(path):
    """Exceptions of the constraints that start or end at a port."""
    text = path.read_text().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        words = line.split()
        if words and words[0] in ("set_max_delay", "set_min_delay", "set_multicycle_path", "set_false_path") \
                and re.search(r"-(from|to) \[get_ports", line):
            found.append(re.sub(r"\[get_ports \{([^}]*)\}\]", r"\1", re.sub(r"\[get_clocks \{([^}]*)\}\]", r"\1",
                                                                          " ".join(words))))
    return found


def derates(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"set_timing_derate -(early|late) (\S+)", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def wrap(text, width):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views")
    parser.add_argument("--obstruct", nargs="+", required=True)
    parser.add_argument("--supply", nargs="+", required=True)
    parser.add_argument("--black-box", default="fakeram7_64x256")
    args = parser.parse_args()
    views = Path(args.views)
    work = views / "work"
    try:
        lef = (views / "qrd_node.lef").read_text()
        size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
        overlap = re.search(r"LAYER OVERLAP ;\n((?:\s+RECT [^\n]*\n)+)", lef)
        if not size or not overlap:
            raise ValueError("no SIZE or no OVERLAP in the LEF")
        rectangles = [line.strip().removeprefix("RECT ").removesuffix(" ;") for line in overlap.group(1).splitlines()]
        facts = {
            "outline": f"{size.group(1)} x {size.group(2)} um, L of the rectangles {' and '.join(rectangles)}",
            "obstruct": f"{args.obstruct[0]} to {args.obstruct[-1]}",
            "supply": " and ".join(args.supply),
            "black_box": args.black_box,
            "gds": gds_facts(views / "qrd_node.gds", args.black_box),
        }
        exceptions = port_exceptions(work / "constraints_ss.sdc")
        factors = derates(work / "constraints_ss.sdc")
        powers = {corner: power_groups(views / f"qrd_node_{corner}.lib") for corner in CORNERS}
    except (OSError, RuntimeError, ValueError) as error:
        print(f"views index: {error}", file=sys.stderr)
        return 1

    rows = []
    names = {path.name for path in views.iterdir() if path.is_file()} | {"README.txt"}
    for pattern, text in DESCRIPTIONS:
        matches = [match for match in (re.fullmatch(pattern, name) for name in names) if match]
        matches.sort(key=lambda match: [CORNERS.get(group, group) for group in match.groups()])
        for match in matches:
            corner = next((group for group in match.groups() if group in CORNERS), "")
            mode = next((group for group in match.groups() if group in MODES), "")
            if not corner:
                power = ""
            elif powers[corner]:
                power = f"It holds {powers[corner]} power groups."
            else:
                power = "It holds no power data, since the timing-model writer writes none."
            rows.append([match.group(0), text.format(corner=corner.upper(), mode=mode, power=power, **facts)])
            names.discard(match.group(0))
    if names:
        print(f"views index: no description for {' '.join(sorted(names))}", file=sys.stderr)
        return 1

    notes = [
        "The LEF's OVERLAP layer must be defined in the technology LEF that reads it. The ASAP7 technology "
        "LEF has it commented out, and a reader without it drops the outline with a warning.",
        f"The timing models' setup and hold arcs include the node SDC's derates (early "
        f"{factors.get('early', 1):g}, late {factors.get('late', 1):g}). Their clock-to-output arcs do not, "
        f"and take the derates of the chip's own constraints.",
        "The constraints of each mode are resolved at each corner, because the reference registers of the port "
        "budgets follow that corner's clock arrivals.",
    ]
    if exceptions:
        notes.append("The timing models cannot carry these exceptions of the node SDC at its ports, so the chip's "
                     "constraints must restate them: " + "; ".join(exceptions) + ".")
    if not any(powers.values()):
        notes.append("No view holds power data. The node's power comes from its own sign-off run.")

    width = max(len(name) for name, _ in rows)
    own_size = 0
    for _ in range(4):
        lines = ["qrd_node hand-off views", "",
                 "Every view is generated from the routed node in build/qrd_node by 'make views'. work/ holds",
                 "the tool logs and the intermediate files.", ""]
        for name, text in rows:
            size_text = f"{own_size if name == 'README.txt' else (views / name).stat().st_size:,}"
            lead = f"{name:<{width}}  {size_text:>13}  "
            wrapped = wrap(text, 100 - len(lead))
            lines.append(lead + wrapped[0])
            lines += [" " * len(lead) + part for part in wrapped[1:]]
        lines += ["", "Notes", ""]
        for note in notes:
            wrapped = wrap(note, 98)
            lines.append("- " + wrapped[0])
            lines += ["  " + part for part in wrapped[1:]]
        text_out = "\n".join(lines) + "\n"
        if len(text_out.encode()) == own_size:
            break
        own_size = len(text_out.encode())
    (views / "README.txt").write_text(text_out)
    print(f"views index: {views / 'README.txt'}, {len(rows)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
