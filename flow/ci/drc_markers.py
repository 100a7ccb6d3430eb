"""Sorts the router's markers into those on the die's inner faces and the rest.

The router counts the notch of an L-shaped die as an obstruction, so a port
that stands on a notch face, as it must, draws a zero-width marker against
it. Those markers are counted apart; every other marker is a violation.
"""

import re
import sys

MARKER = re.compile(r"\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)\s*$")


def die_polygon(def_file):
    units = None
    with open(def_file) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if units is None:
                    sys.exit(f"drc markers: DIEAREA before UNITS in {def_file}")
                points = [(x / units, y / units) for x, y in zip(numbers[0::2], numbers[1::2])]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                return points
    sys.exit(f"drc markers: no DIEAREA in {def_file}")


def inner_faces(points):
    left = min(x for x, _ in points)
    right = max(x for x, _ in points)
    bottom = min(y for _, y in points)
    top = max(y for _, y in points)
    faces = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        outer = (x1 == x2 and x1 in (left, right)) or (y1 == y2 and y1 in (bottom, top))
        if not outer:
            faces.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return faces


def on_face(box, faces, tolerance=0.005):
    x1, y1, x2, y2 = box
    if abs(x2 - x1) > tolerance and abs(y2 - y1) > tolerance:
        return False
    for fx1, fy1, fx2, fy2 in faces:
        if (fx1 - tolerance <= x1 and x2 <= fx2 + tolerance and fy1 - tolerance <= y1 and y2 <= fy2 + tolerance
                and (abs(fx2 - fx1) < tolerance and abs(x1 - fx1) < tolerance and abs(x2 - fx1) < tolerance
                     or abs(fy2 - fy1) < tolerance and abs(y1 - fy1) < tolerance and abs(y2 - fy1) < tolerance)):
            return True
    return False


def read_markers(report):
    markers = []
    kind = sources = None
    with open(report) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("srcs:"):
                sources = line.split(":", 1)[1].split()
            elif (match := MARKER.match(line)) and kind is not None and sources is not None:
                box = tuple(float(match.group(i)) for i in range(1, 5))
                markers.append((kind, sources, box, match.group(5)))
                kind = sources = None
            else:
                sys.exit(f"drc markers: line {number} of {report} not understood: {line.rstrip()}")
    if kind is not None or sources is not None:
        sys.exit(f"drc markers: {report} ends inside a marker")
    return markers


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_markers.py REPORT DEF")
    report, def_file = sys.argv[1:]
    faces = inner_faces(die_polygon(def_file))
    notch = []
    other = []
    for marker in read_markers(report):
        kind, sources, box, layer = marker
        against_notch = "obstruction:" in sources and all(
            source.startswith("net:") or source == "obstruction:" for source in sources)
        (notch if against_notch and on_face(box, faces) else other).append(marker)
    print(f"markers {len(notch) + len(other)} notch {len(notch)} other {len(other)}")
    for kind, sources, box, layer in other[:10]:
        print(f"other {kind} {layer} {' '.join(sources)} at {box[0]:.3f} {box[1]:.3f}")


if __name__ == "__main__":
    main()
