#!/usr/bin/env python3
"""Judge the flat timing reports of every corner and write the stage table."""

import argparse
import hashlib
import re
import sys

GROUPS = ["all", "node_to_tile", "tile_to_node", "inside_tiles"]
CHECKS = ["setup", "hold"]
PATHS = {
    "scatter": ["SRAM to column read register", "column read to bank merge register",
                "bank merge to channel register", "channel to tile input register"],
    "gather": ["tile output to channel merge register", "channel merge to spine merge register",
               "spine merge to east-end merge register", "east-end merge to chain-out port register"],
}

END_GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group \S.*$")
END_HEADER = [re.compile(r"^Required\s+Actual$"), re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
              re.compile(r"^-+$")]
END_ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SUMMARY_HEADER = [re.compile(r"^Startpoint\s+Endpoint\s+Slack$"), re.compile(r"^-+$")]
SUMMARY_ROW = re.compile(r"^(\S+) \((\S+)\) (\S+) \((\S+)\)\s+(-?\d+\.\d+)$")
ANNOTATION = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")

# a SPEF that misses its netlist leaves most drivers bare, a good one a few
UNANNOTATED_SHARE = 0.01


class Failure(Exception):
    pass


def parse_report(path):
    sections = {}
    order = []
    key = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n").strip()
            if line.startswith("### "):
                key = line[4:]
                if key in sections:
                    raise Failure(f"{path}:{number}: section {key} twice")
                sections[key] = []
                order.append(key)
                continue
            if key is None:
                raise Failure(f"{path}:{number}: text before the first section")
            sections[key].append((number, line))
    if not order or order[-1] != "end":
        raise Failure(f"{path}: the report is cut short (no end mark)")
    return sections


def end_rows(path, lines):
    rows = []
    for number, line in lines:
        if not line or END_GROUP.match(line) or any(pattern.match(line) for pattern in END_HEADER):
            continue
        if line == "No paths found.":
            continue
        found = END_ROW.match(line)
        if not found:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        endpoint, _, _, _, slack, state = found.groups()
        rows.append((float(slack), state, None, endpoint))
    return rows


def summary_rows(path, lines):
    rows = []
    for number, line in lines:
        if not line or any(pattern.match(line) for pattern in SUMMARY_HEADER) or line == "No paths found.":
            continue
        found = SUMMARY_ROW.match(line)
        if not found:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        startpoint, _, endpoint, _, slack = found.groups()
        rows.append((float(slack), "MET" if float(slack) >= 0 else "VIOLATED", startpoint, endpoint))
    return rows


def fingerprint(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--structure", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--tiles", type=int, required=True)
    parser.add_argument("--input", nargs=2, action="append", metavar=("ROLE", "PATH"), default=[])
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    problems = []
    lines = []

    # structure
    with open(arguments.structure) as handle:
        structure = [line.rstrip("\n") for line in handle]
    if not structure or structure[-1] != "structure: passed":
        problems.append("the register stage check did not pass")
        problems += [line[5:] for line in structure if line.startswith("FAIL ")]
    expected = set()
    with open(arguments.stages) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in PATHS or not fields[2].isdigit():
                raise Failure(f"{arguments.stages}:{number}: cannot read the line")
            expected.add((fields[0], fields[1], int(fields[2])))
    for path in PATHS:
        tiles = {tile for kind, tile, _ in expected if kind == path}
        if len(tiles) != arguments.tiles:
            problems.append(f"{path}: stages found for {len(tiles)} tiles, the node holds {arguments.tiles}")
        for tile in tiles:
            for stage in range(1, len(PATHS[path]) + 1):
                if (path, tile, stage) not in expected:
                    problems.append(f"{path} tile {tile}: stage {stage} missing")

    # timing of each corner
    worst = {}
    stages = {}
    unannotated = {}
    corners = [name for name, _ in arguments.corner]
    for corner, folder in arguments.corner:
        report = f"{folder}/timing.rpt"
        sections = parse_report(report)
        if sections.get(f"corner {corner}") is None:
            raise Failure(f"{report}: not a report of corner {corner}")
        tile_counts = [key.split()[1] for key in sections if key.startswith("tiles ")]
        if tile_counts != [str(arguments.tiles)]:
            problems.append(f"{corner}: the timer found {' or '.join(tile_counts) or 'no'} tile instances, "
                            f"the node holds {arguments.tiles}")
        counts = {}
        for number, line in sections.get("annotation", []):
            found = ANNOTATION.match(line)
            if not found:
                raise Failure(f"{report}:{number}: cannot read '{line}'")
            counts[found.group(2)] = int(found.group(1))
        if set(counts) != {"unannotated", "partially unannotated"}:
            raise Failure(f"{report}: no parasitic annotation counts")
        if counts["partially unannotated"]:
            problems.append(f"{corner}: {counts['partially unannotated']} drivers partly without parasitics")
        unannotated[corner] = counts["unannotated"]
        if "sdc" not in sections or "unannotated" not in sections:
            raise Failure(f"{report}: no constraint or parasitic section")
        for _, line in sections["sdc"]:
            if line:
                problems.append(f"{corner}: constraints read with a warning: {line}")
        parts = 0
        for number, line in sections["unannotated"]:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise Failure(f"{report}:{number}: cannot read '{line}'")
            parts += 1
            if int(fields[1]) > UNANNOTATED_SHARE * int(fields[2]):
                problems.append(f"{corner}: {fields[1]} drivers without parasitics among the {fields[2]} "
                                f"cells of {fields[0]}")
        if parts != arguments.tiles + 1:
            problems.append(f"{corner}: parasitics counted for {parts - 1} tiles")
        for group in GROUPS:
            for check in CHECKS:
                key = f"{group} {check}"
                if key not in sections:
                    raise Failure(f"{report}: section {key} missing")
                rows = end_rows(report, sections[key])
                if not rows:
                    problems.append(f"{corner} {key}: no path found")
                    continue
                worst[(corner, group, check)] = min(rows)
        for path, tile, stage in sorted(expected):
            for check in CHECKS:
                key = f"{path} {tile} {stage} {check}"
                if key not in sections:
                    raise Failure(f"{report}: section {key} missing")
                rows = summary_rows(report, sections[key])
                if not rows:
                    problems.append(f"{corner} {key}: no path found")
                    continue
                stages[(corner, path, tile, stage, check)] = min(rows)
        known = {f"corner {corner}", f"tiles {arguments.tiles}", "sdc", "annotation", "unannotated", "end"}
        known |= {f"{group} {check}" for group in GROUPS for check in CHECKS}
        known |= {f"{path} {tile} {stage} {check}" for path, tile, stage in expected for check in CHECKS}
        for key in sections:
            if key not in known and not key.startswith("tiles "):
                problems.append(f"{report}: unknown section {key}")

    # negative slack
    for key, (slack, state, _, endpoint) in sorted(worst.items()):
        if slack < 0 or state != "MET":
            problems.append(f"{key[0]} {key[1]} {key[2]}: slack {slack:.3f} ps at {endpoint}")
    for key, (slack, _, startpoint, endpoint) in sorted(stages.items()):
        if slack < 0:
            corner, path, tile, stage, check = key
            problems.append(f"{corner} {path} tile {tile} stage {stage} {check}: slack {slack:.3f} ps, "
                            f"{startpoint} to {endpoint}")

    # report
    lines.append(f"Flat timing of qrd_node with {arguments.tiles} tiles, corners {' '.join(corners)}")
    lines.append("")
    for role, path in arguments.input:
        lines.append(f"{role:<14} {path}  sha256 {fingerprint(path)}")
    lines.append("")
    lines += [line for line in structure if not line.startswith("FAIL")]
    lines.append("")
    head = "".join(f"  {corner + ' ' + check:>12}" for corner in corners for check in CHECKS)
    lines.append(f"{'worst slack (ps)':<18}{head}")
    for group in GROUPS:
        cells = []
        for corner in corners:
            for check in CHECKS:
                value = worst.get((corner, group, check))
                cells.append(f"  {value[0]:>12.3f}" if value else f"  {'--':>12}")
        lines.append(f"{group:<18}{''.join(cells)}")
    lines.append("drivers without parasitics: " + ", ".join(
        f"{unannotated.get(corner, '--')} at {corner}" for corner in corners))
    lines.append("")
    for group in GROUPS:
        for corner in corners:
            for check in CHECKS:
                value = worst.get((corner, group, check))
                if value:
                    lines.append(f"{group} {corner} {check}: {value[0]:.3f} ps at {value[3]}")
    lines.append("")
    lines.append(f"{'latency stage (ps)':<58}{'tile':>5}{head}")
    for path, names in PATHS.items():
        tiles = sorted({tile for kind, tile, _ in expected if kind == path}, key=lambda tile: (len(tile), tile))
        for stage, name in enumerate(names, 1):
            summary = []
            for corner in corners:
                for check in CHECKS:
                    values = [stages[(corner, path, tile, stage, check)][0] for tile in tiles
                              if (corner, path, tile, stage, check) in stages]
                    summary.append(f"  {min(values):>12.3f}" if values else f"  {'--':>12}")
            lines.append(f"{path + ' ' + str(stage) + ' ' + name:<58}{'all':>5}{''.join(summary)}")
    lines.append("")
    for path, names in PATHS.items():
        for stage, name in enumerate(names, 1):
            for corner in corners:
                for check in CHECKS:
                    candidates = [(value, tile) for (c, p, tile, s, k), value in stages.items()
                                  if c == corner and p == path and s == stage and k == check]
                    if candidates:
                        (slack, _, startpoint, endpoint), tile = min(candidates)
                        lines.append(f"{path} {stage} {corner} {check}: {slack:.3f} ps, tile {tile}, "
                                     f"{startpoint} to {endpoint}")
    table = ["", f"{'latency stage by tile (ps)':<58}{'tile':>5}{head}"]
    for path, names in PATHS.items():
        tiles = sorted({tile for kind, tile, _ in expected if kind == path}, key=lambda tile: (len(tile), tile))
        for stage, name in enumerate(names, 1):
            for tile in tiles:
                cells = []
                for corner in corners:
                    for check in CHECKS:
                        value = stages.get((corner, path, tile, stage, check))
                        cells.append(f"  {value[0]:>12.3f}" if value else f"  {'--':>12}")
                table.append(f"{path + ' ' + str(stage) + ' ' + name:<58}{tile:>5}{''.join(cells)}")
    verdict = [""] + [f"FAIL {problem}" for problem in problems]
    verdict.append("flat timing: failed" if problems else "flat timing: passed")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines + table + verdict) + "\n")
    if len(verdict) > 42:
        verdict = verdict[:41] + [f"{len(problems) - 40} more failures in {arguments.output}"] + verdict[-1:]
    print("\n".join(lines + verdict))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError) as error:
        print(f"flat timing: cannot judge: {error}")
        print("flat timing: failed")
        sys.exit(1)
