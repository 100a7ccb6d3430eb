"""Supply bumps of the node as feed points for the drop analysis.

Writes the [power] sources of the sign-off configuration from the M9 straps
of a DEF, or with --check fails when the configuration differs from them.
"""

import argparse
import re
import sys

PITCH = 43.2
PAD = 16.0
STEP = 2.0
# the rows keep the phase of the first floorplan, where a VDD row ran over
# the centres of the upper tile row (y 600.35 um). the grid is uniform, so the
# phase moves the drop by little (run node_route_04: 1.33% VDD, 1.64% VSS).
VDD_ORIGIN_Y = 600.35 % PITCH
# VSS bumps sit half a pitch up and between two VSS straps
VSS_OFFSET = (16.2, 21.6)
BEGIN = "# begin bump sources, written by flow/node/bumps.py"
END = "# end bump sources"


def read_def(path):
    units = None
    die = None
    straps = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special:
                if words[0] == "-":
                    net = words[1]
                if net not in straps or "M9" not in words:
                    continue
                at = words.index("M9")
                if words[at - 1] not in ("ROUTED", "NEW", "FIXED", "COVER"):
                    continue
                width = int(words[at + 1])
                points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", line)
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if x1 != x2:
                    sys.exit(f"bumps: M9 strap of {net} is not upright at {line.strip()}")
                straps[net].append((x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2)))
    if units is None or die is None:
        sys.exit(f"bumps: no UNITS or DIEAREA in {path}")
    for name, found in straps.items():
        if not found:
            sys.exit(f"bumps: no M9 straps of {name} in {path}")
    return units, die, straps


def inside(die, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(die, die[1:] + die[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def sources(units, die, straps, net, origin):
    half = PAD / 2
    width = max(x for x, _ in die) / units
    height = max(y for _, y in die) / units
    points = []
    x0, y0 = origin
    columns = int((width - x0) // PITCH) + 1
    rows = int((height - y0) // PITCH) + 1
    for column in range(columns):
        x = x0 + column * PITCH
        for row in range(rows):
            y = y0 + row * PITCH
            corners = [(x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)]
            if not all(inside(die, cx * units, cy * units) for cx, cy in corners):
                continue
            under = [s for s in straps[net] if s[0] >= (x - half) * units and s[2] <= (x + half) * units
                     and s[1] <= (y - half) * units and s[3] >= (y + half) * units]
            if not under:
                sys.exit(f"bumps: the {net} bump at {x:.2f} {y:.2f} um has no strap of its own under it")
            for strap in under:
                centre = (strap[0] + strap[2]) / 2 / units
                steps = int(round(PAD / STEP))
                points += [(centre, round(y - half + i * STEP, 3)) for i in range(steps + 1)]
    return points


def vdd_origin_x(units, straps):
    # pads stand midway between two VDD straps, so each covers both
    centres = sorted({(s[0] + s[2]) / 2 / units for s in straps["VDD"]})
    spacing = centres[1] - centres[0]
    return centres[0] + spacing / 2


def block(units, die, straps):
    vdd_x = vdd_origin_x(units, straps)
    origins = {"VDD": (vdd_x, VDD_ORIGIN_Y), "VSS": (vdd_x + VSS_OFFSET[0], VDD_ORIGIN_Y + VSS_OFFSET[1])}
    lines = [BEGIN]
    for net in ("VDD", "VSS"):
        points = sources(units, die, straps, net, origins[net])
        lines.append(f"sources.{net} = [")
        for first in range(0, len(points), 4):
            chunk = points[first:first + 4]
            lines.append("  " + " ".join(f'["M9", {x:.3f}, {y:.3f}],' for x, y in chunk))
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    units, die, straps = read_def(args.def_file)
    wanted = block(units, die, straps)
    with open(args.config) as text:
        config = text.read()
    start = config.find(BEGIN)
    stop = config.find(END)
    if start < 0 or stop < start:
        sys.exit(f"bumps: no bump source block in {args.config}")
    stop += len(END) + 1
    if args.check:
        if config[start:stop] != wanted:
            sys.exit(f"bumps: the sources in {args.config} differ from the straps of {args.def_file}")
        count = wanted.count('["M9"')
        print(f"bumps: {count} sources match the straps")
        return
    with open(args.config, "w") as text:
        text.write(config[:start] + wanted + config[stop:])


if __name__ == "__main__":
    main()
