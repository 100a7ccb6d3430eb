#!/usr/bin/env python3
"""Write the node's pin order from the pins and outline dumped from its layout."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from lef_outline import OutlineError, outline_rectangles, read_layout, same  # noqa: E402

INTERFACES = [
    (r"chain_in_.*", "chain_in"),
    (r"chain_out_.*", "chain_out"),
    (r"est_.*", "est"),
    (r"ahb_.*", "ahb"),
    (r"hclk|hresetn", "fabric clock/reset"),
    (r"clk|rst_n", "core clock/reset"),
    (r"scan_.*", "scan"),
]

# edges in the order of a clockwise walk round the outline from its
# southwest corner, each with the sense in which the walk runs along it
WALK = ["west", "north", "east", "south", "notch east face", "notch north face",
        "notch west face", "notch south face"]


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for pattern, interface in INTERFACES:
        if re.fullmatch(pattern, base):
            return interface
    raise OutlineError(f"{name}: no interface for this port")


def edges_of(die, points, notch):
    """Each edge of the outline as (name, axis, fixed coordinate, low, high)."""
    x_low, y_low, x_high, y_high = die
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if same(x0, x1):
            axis, fixed, low, high = "x", x0, min(y0, y1), max(y0, y1)
            if same(fixed, x_low):
                name = "west"
            elif same(fixed, x_high):
                name = "east"
            else:
                name = "notch east face" if same(fixed, notch[2]) else "notch west face"
        elif same(y0, y1):
            axis, fixed, low, high = "y", y0, min(x0, x1), max(x0, x1)
            if same(fixed, y_low):
                name = "south"
            elif same(fixed, y_high):
                name = "north"
            else:
                name = "notch north face" if same(fixed, notch[3]) else "notch south face"
        else:
            raise OutlineError("the outline has an edge that is not upright or level")
        edges.append((name, axis, fixed, low, high))
    return edges


# pins on the notch faces stand up to this far inside them, since the router
# takes the notch for an obstruction
NOTCH_SETBACK = 0.2


def near(value, fixed, reach):
    return same(value, fixed) or abs(value - fixed) <= reach


def edge_of(box, edges):
    found = []
    for name, axis, fixed, low, high in edges:
        reach = NOTCH_SETBACK if name.startswith("notch") else 0.0
        if axis == "x":
            touches = near(box[0], fixed, reach) or near(box[2], fixed, reach)
            along = (box[1], box[3])
        else:
            touches = near(box[1], fixed, reach) or near(box[3], fixed, reach)
            along = (box[0], box[2])
        if touches and along[0] >= low - 1e-4 and along[1] <= high + 1e-4:
            found.append(name)
    if len(found) != 1:
        raise OutlineError(f"pin at {box} touches {len(found)} edges of the outline")
    return found[0]


def walk_key(edge, x, y):
    # clockwise: up the west edge, east along the north, down the east, west
    # along the south, and round the notch the same way
    sense = {"west": y, "north": x, "east": -y, "south": -x,
             "notch east face": y, "notch north face": -x, "notch west face": -y, "notch south face": x}
    return WALK.index(edge), sense[edge]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="outline, pins and straps dumped from the database")
    parser.add_argument("output")
    args = parser.parse_args()
    try:
        layout = read_layout(args.layout)
        rectangles, notch = outline_rectangles(layout["die"], layout["outline"])
        edges = edges_of(layout["die"], layout["outline"], notch or (0, 0, 0, 0))
        rows = []
        for name, data in layout["ports"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            if len(data["shapes"]) != 1:
                raise OutlineError(f"{name}: {len(data['shapes'])} pin shapes, expected one")
            layer, box = data["shapes"][0]
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            edge = edge_of(box, edges)
            rows.append((walk_key(edge, x, y), name, data["direction"].lower(), interface_of(name), edge, layer, x, y))
    except (OSError, OutlineError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1
    rows.sort()
    header = ["name", "direction", "interface", "edge", "layer", "x um", "y um"]
    table = [[name, direction, interface, edge, layer, f"{x:.3f}", f"{y:.3f}"]
             for _, name, direction, interface, edge, layer, x, y in rows]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    die = layout["die"]
    lines = [f"# qrd_node pin order, {len(rows)} signal pins, clockwise from the southwest corner of the west edge",
             f"# outline {die[2]:g} x {die[3]:g} um" + (f", notch {notch[0]:g} {notch[1]:g} {notch[2]:g} {notch[3]:g} um"
                                                       if notch else "") + "; positions are pin centres"]
    for row in [header] + table:
        cells = [value.ljust(width) if column < 5 else value.rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    Path(args.output).write_text("\n".join(lines) + "\n")
    counts = {}
    for row in table:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(f"pin order: {args.output}: " + ", ".join(f"{edge} {counts[edge]}" for edge in WALK if edge in counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
