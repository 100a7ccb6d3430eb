#!/usr/bin/env python3
"""Turn the router's abstract of the node into an L-shaped LEF macro.

The abstract's signal pins are kept once they agree with the layout. Its
obstructions cover the bounding box, so they are replaced by the L on the
obstructed layers, with LAYER OVERLAP giving the outline, and its supply pins
by the straps of the supply layers.
"""

import argparse
import re
import sys
from pathlib import Path

GRID = 1e-4


class OutlineError(Exception):
    pass


def read_layout(path):
    layout = {"die": None, "outline": [], "layers": [], "ports": {}, "straps": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind == "die":
                    layout["die"] = tuple(float(value) for value in fields[1:5])
                elif kind == "outline":
                    layout["outline"].append((float(fields[1]), float(fields[2])))
                elif kind == "layer":
                    layout["layers"].append(fields[1])
                elif kind == "port":
                    name, direction, use, layer = fields[1:5]
                    box = tuple(float(value) for value in fields[5:9])
                    layout["ports"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
                    layout["ports"][name]["shapes"].append((layer, box))
                elif kind == "strap":
                    name, use, layer = fields[1:4]
                    box = tuple(float(value) for value in fields[4:8])
                    layout["straps"].setdefault(name, {"use": use, "shapes": []})["shapes"].append((layer, box))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise OutlineError(f"{path}: line {number}: cannot read {line.strip()!r}") from None
    if layout["die"] is None or not layout["outline"]:
        raise OutlineError(f"{path}: no die or no outline")
    return layout


def same(first, second):
    return abs(first - second) < GRID


def outline_rectangles(die, points):
    """The outline as rectangles: the box itself, or an L as two, and the notch."""
    x_low, y_low, x_high, y_high = die
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    if not (same(min(xs), x_low) and same(max(xs), x_high) and same(min(ys), y_low) and same(max(ys), y_high)):
        raise OutlineError("the outline does not fill its bounding box")
    if len(points) == 4:
        return [die], None
    inner = [(x, y) for x, y in points
             if not (same(x, x_low) or same(x, x_high) or same(y, y_low) or same(y, y_high))]
    if len(points) != 6 or len(inner) != 1:
        raise OutlineError(f"the outline has {len(points)} corners, {len(inner)} inside the box: not an L")
    corner_x, corner_y = inner[0]
    corners = [(x_low, y_low), (x_high, y_low), (x_high, y_high), (x_low, y_high)]
    missing = [corner for corner in corners if not any(same(corner[0], x) and same(corner[1], y) for x, y in points)]
    if len(missing) != 1:
        raise OutlineError("the outline does not leave out one corner of its box")
    notch_x, notch_y = missing[0]
    notch = (min(notch_x, corner_x), min(notch_y, corner_y), max(notch_x, corner_x), max(notch_y, corner_y))
    # the band beside the notch, and the full width beyond it
    if same(notch[0], x_low):
        beside = (notch[2], notch[1], x_high, notch[3])
    else:
        beside = (x_low, notch[1], notch[0], notch[3])
    if same(notch[1], y_low):
        beyond = (x_low, notch[3], x_high, y_high)
    else:
        beyond = (x_low, y_low, x_high, notch[1])
    return [beside, beyond], notch


def inside(box, rectangles):
    """Whether box lies in the union of the rectangles (an L's two share a full edge)."""
    x_low, y_low, x_high, y_high = box
    pieces = []
    for rectangle in rectangles:
        low = max(y_low, rectangle[1])
        high = min(y_high, rectangle[3])
        if high > low + GRID or (same(y_low, y_high) and low <= high + GRID):
            if rectangle[0] - GRID <= x_low and x_high <= rectangle[2] + GRID:
                pieces.append((low, high))
    pieces.sort()
    reach = y_low
    for low, high in pieces:
        if low > reach + GRID:
            return False
        reach = max(reach, high)
    return reach >= y_high - GRID


def overlaps(box, other):
    return box[0] < other[2] - GRID and other[0] < box[2] - GRID and box[1] < other[3] - GRID and other[1] < box[3] - GRID


def number(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect(box):
    return "RECT " + " ".join(number(value) for value in box) + " ;"


def split_abstract(text):
    """Header, macro lines before the pins, and each pin's block, from the router's abstract."""
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.S | re.M)
    if not macro:
        raise OutlineError("the abstract has no MACRO")
    header = text[:macro.start()]
    body = macro.group(2)
    first_pin = re.search(r"^  PIN ", body, re.M)
    preamble = body[:first_pin.start()] if first_pin else body
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pins[match.group(1)] = match.group(0)
    return macro.group(1), header, preamble, pins


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    return shapes


def build(args):
    layout = read_layout(args.layout)
    text = Path(args.abstract).read_text()
    name, header, preamble, pins = split_abstract(text)
    rectangles, notch = outline_rectangles(layout["die"], layout["outline"])
    x_low, y_low, x_high, y_high = layout["die"]
    if not (same(x_low, 0) and same(y_low, 0)):
        raise OutlineError("the die does not start at the origin")

    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", preamble, re.M)
    if not size or not (same(float(size.group(1)), x_high) and same(float(size.group(2)), y_high)):
        raise OutlineError("the abstract's SIZE is not the layout's bounding box")
    if not re.search(r"^\s*CLASS BLOCK ;", preamble, re.M):
        raise OutlineError("the abstract is not CLASS BLOCK")
    for layer in args.obstruct + args.supply:
        if layer not in layout["layers"]:
            raise OutlineError(f"no routing layer {layer}")

    # signal pins as the abstract has them, held against the layout
    problems = []
    signals = {port: data for port, data in layout["ports"].items() if data["use"] not in ("POWER", "GROUND")}
    supplies = {port: data for port, data in layout["ports"].items() if data["use"] in ("POWER", "GROUND")}
    for port in sorted(set(signals) - set(pins)):
        problems.append(f"{port}: port of the layout missing from the abstract")
    for port in sorted(set(pins) - set(signals) - set(supplies)):
        problems.append(f"{port}: pin of the abstract missing from the layout")
    for port, data in sorted(signals.items()):
        if port not in pins:
            continue
        drawn = sorted(pin_shapes(pins[port]))
        wanted = sorted(data["shapes"])
        if len(drawn) != len(wanted) or any(a[0] != b[0] or not all(same(p, q) for p, q in zip(a[1], b[1]))
                                            for a, b in zip(drawn, wanted)):
            problems.append(f"{port}: abstract shapes {drawn} differ from the layout's {wanted}")
        for layer, box in wanted:
            if layer not in args.obstruct:
                problems.append(f"{port}: pin on {layer}, above the obstructed layers")
            if not inside(box, rectangles):
                problems.append(f"{port}: pin outside the outline")
    supply_pins = {}
    for net, data in sorted(layout["straps"].items()):
        kept = [(layer, box) for layer, box in data["shapes"] if layer in args.supply]
        for layer, box in kept:
            if not inside(box, rectangles):
                problems.append(f"{net}: strap on {layer} at {box} leaves the outline")
        for layer in args.supply:
            if not any(shape_layer == layer for shape_layer, _ in kept):
                problems.append(f"{net}: no strap on {layer}")
        supply_pins[net] = (data["use"], kept)
    for port in supplies:
        if port not in supply_pins:
            problems.append(f"{port}: supply port without straps")
    if problems:
        raise OutlineError("\n".join(problems))

    lines = [header.rstrip("\n"), "", f"MACRO {name}"]
    for line in preamble.splitlines():
        if line.strip():
            lines.append(line)
    for port in sorted(signals):
        lines.append(pins[port].rstrip("\n"))
    for net, (use, shapes) in sorted(supply_pins.items()):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        for layer in args.supply:
            lines.append(f"      LAYER {layer} ;")
            for shape_layer, box in sorted(shapes, key=lambda shape: (shape[1][1], shape[1][0])):
                if shape_layer == layer:
                    lines.append(f"        {rect(box)}")
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS", "    LAYER OVERLAP ;"]
    lines += [f"      {rect(box)}" for box in rectangles]
    for layer in args.obstruct:
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      {rect(box)}" for box in rectangles]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    Path(args.output).write_text("\n".join(lines))
    shape = "rectangle" if notch is None else f"L, notch {' '.join(number(value) for value in notch)}"
    print(f"lef: {args.output}: {name} {number(x_high)} x {number(y_high)} um, {shape}, {len(signals)} signal pins, "
          f"supply {' '.join(sorted(supply_pins))} on {' '.join(args.supply)}, "
          f"obstructions on {args.obstruct[0]} to {args.obstruct[-1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract", help="the router's abstract")
    parser.add_argument("layout", help="outline, pins and straps dumped from the database")
    parser.add_argument("output")
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers obstructed over the outline")
    parser.add_argument("--supply", nargs="+", required=True, help="layers whose straps are the supply pins")
    args = parser.parse_args()
    try:
        build(args)
    except (OSError, OutlineError) as error:
        for line in str(error).splitlines():
            print(f"lef: {line}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
