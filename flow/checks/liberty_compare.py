#!/usr/bin/env python3
"""Check a block's Liberty view: its pins and arcs, and its boundary figures against the block's own timing."""

import argparse
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_parse import LibertyError, Table, load, pins_of, templates_of  # noqa: E402

INPUT_CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
INPUT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
OUTPUT_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
OTHER_TABLES = {"rise_transition", "fall_transition"}
WORST = {"setup": max, "hold": max, "late": max, "early": min}

# the views and the flow's session both leave the ports undriven, so every
# port switches with an ideal edge
PORT_SLEW = 0.0

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02


class CheckError(Exception):
    pass


def read_view(path):
    try:
        library = load(path)
    except (OSError, LibertyError) as error:
        raise CheckError(f"{path}: {error}") from None
    cells = library.children("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    try:
        return library, cells[0], templates_of(library), pins_of(cells[0])
    except LibertyError as error:
        raise CheckError(f"{path}: {error}") from None


def timing_groups(pin):
    for timing in pin.children("timing"):
        related = timing.attributes.get("related_pin", "").split()
        kind = timing.attributes.get("timing_type", "combinational")
        yield timing, related, kind


def arcs_of(path, derates=None, loads=None):
    """Pins of the view as {name: direction}, its clocks, and its figures as {(port, clock, check, edge): ps}.

    Delay arcs take the derates that a top would put on them; check arcs are used as written.
    """
    _, cell, templates, pins = read_view(path)
    clocks = {name for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    directions = {}
    figures = {}
    problems = []
    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        if direction not in ("input", "output"):
            problems.append(f"{name}: direction {direction}")
            continue
        directions[name] = direction
        for timing, related, kind in timing_groups(pin):
            where = f"{path}: line {timing.line}, pin {name}"
            if name in clocks:
                if kind not in CLOCK_ARCS:
                    problems.append(f"{where}: arc {kind} on a clock pin")
                for table in timing.groups:
                    try:
                        Table(table, templates)
                    except LibertyError as error:
                        problems.append(f"{path}: {error}")
                continue
            if len(related) != 1 or related[0] not in clocks:
                problems.append(f"{where}: arc {kind} related to {' '.join(related) or 'nothing'}")
                continue
            clock = related[0]
            if direction == "input" and kind in INPUT_CHECKS:
                check = INPUT_CHECKS[kind]
                tables = INPUT_TABLES
                point = {"related_pin_transition": PORT_SLEW, "constrained_pin_transition": PORT_SLEW}
                factor = 1.0
            elif direction == "output" and kind == "rising_edge":
                # the writer puts the early times in the groups that carry an
                # sdf_cond, as its header says
                check = "early" if "sdf_cond" in timing.attributes else "late"
                tables = OUTPUT_TABLES
                try:
                    load = (loads or {}).get(name, 0.0) + float(pin.attributes.get("capacitance", 0.0))
                except ValueError:
                    problems.append(f"{where}: capacitance {pin.attributes['capacitance']!r}")
                    continue
                point = {"input_net_transition": PORT_SLEW, "total_output_net_capacitance": load}
                factor = (derates or {}).get(check, 1.0)
            else:
                problems.append(f"{where}: arc {kind} on an {direction} is not read")
                continue
            seen = set()
            for table in timing.groups:
                try:
                    parsed = Table(table, templates)
                    value = parsed.lookup(point) if table.kind in tables else None
                except LibertyError as error:
                    problems.append(f"{path}: {error}")
                    continue
                if table.kind in OTHER_TABLES:
                    continue
                if table.kind not in tables:
                    problems.append(f"{where}: table {table.kind} in a {kind} arc")
                    continue
                key = (name, clock, check, tables[table.kind])
                if key in figures:
                    problems.append(f"{where}: a second {check} {tables[table.kind]} arc against {clock}")
                    continue
                figures[key] = value * factor
                seen.add(table.kind)
            if seen != set(tables):
                problems.append(f"{where}: {kind} arc without {', '.join(sorted(set(tables) - seen))}")
    if not clocks:
        problems.append(f"{path}: no clock pin")
    if problems:
        raise CheckError("\n".join(problems))
    return directions, clocks, figures


def allowed_without_arcs(config):
    """Ports that the sign-off configuration lists as unread inputs or constant outputs."""
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("allow", [])
    names = {"input": [], "output": []}
    for entry in entries:
        if entry.get("what") == "unread_input":
            names["input"] += entry.get("names", [])
        elif entry.get("what") == "constant_output":
            names["output"] += entry.get("names", [])
    return names


def listed(name, patterns):
    return any(name == pattern or name.startswith(pattern + "[") for pattern in patterns)


def read_port_table(path):
    """Port names and directions from the pin order table."""
    ports = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    header = re.split(r"\s{2,}", lines[0].strip()) if lines else []
    if header[:2] != ["name", "direction"]:
        raise CheckError(f"{path}: no header of name and direction")
    for line in lines[1:]:
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != len(header):
            raise CheckError(f"{path}: cannot read {line!r}")
        ports[fields[0]] = fields[1]
    return ports


def group_of(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def check_ports(args):
    directions, clocks, figures = arcs_of(args.liberty)
    ports = read_port_table(args.ports)
    allowed = allowed_without_arcs(args.config)
    failures = []
    for name in sorted(set(ports) - set(directions)):
        failures.append(f"{name}: in the layout, not in the view")
    for name in sorted(set(directions) - set(ports)):
        failures.append(f"{name}: in the view, not in the layout")
    for name in sorted(set(ports) & set(directions)):
        if ports[name] != directions[name]:
            failures.append(f"{name}: {ports[name]} in the layout, {directions[name]} in the view")
    with_arcs = defaultdict(set)
    for port, clock, check, _ in figures:
        with_arcs[port].add(f"{check}/{clock}")
    bare = []
    for name, direction in sorted(directions.items()):
        if name in clocks or name in with_arcs:
            continue
        if listed(name, allowed[direction]):
            bare.append(name)
        else:
            failures.append(f"{name}: {direction} without a timing arc")
    for message in failures:
        print(f"FAIL {args.liberty}: {message}")
    groups = defaultdict(int)
    for name in bare:
        groups[group_of(name)] += 1
    summary = ", ".join(f"{group} ({count})" for group, count in sorted(groups.items()))
    print(f"liberty ports: {args.liberty}: {len(directions)} pins, clocks {' '.join(sorted(clocks))}, "
          f"{len(with_arcs)} with arcs; without arcs, as the sign-off configuration lists them: {summary or 'none'}")
    return 1 if failures else 0


def read_flow(path, corner):
    ports = {}
    clocks = set()
    figures = {}
    notes = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header = ["corner", "port", "direction", "clock", "check", "transition", "figure_ps", "endpoint", "path_delay"]
    if not rows or rows[0] != header:
        raise CheckError(f"{path}: not a table of the flow's figures")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            raise CheckError(f"{path}: line {number} has {len(row)} fields")
        record = dict(zip(header, row))
        if record["corner"] != corner:
            raise CheckError(f"{path}: line {number} is of corner {record['corner']}, not {corner}")
        if record["check"] == "port":
            ports[record["port"]] = record["direction"]
            continue
        if record["check"] == "clock":
            ports[record["port"]] = record["direction"]
            clocks.add(record["port"])
            continue
        if record["check"] not in WORST or record["transition"] not in ("rise", "fall"):
            raise CheckError(f"{path}: line {number}: check {record['check']} {record['transition']}")
        try:
            value = float(record["figure_ps"])
        except ValueError:
            raise CheckError(f"{path}: line {number}: figure {record['figure_ps']!r}") from None
        key = (record["port"], record["clock"], record["check"], record["transition"])
        if key in figures:
            raise CheckError(f"{path}: line {number} repeats {' '.join(key)}")
        figures[key] = value
        notes[key] = (record["endpoint"], record["path_delay"] == "1")
    if not ports or not figures:
        raise CheckError(f"{path}: no ports or no figures")
    return ports, clocks, figures, notes


def read_constraints(path):
    """Global cell derates and output loads, from the constraints as the flow's session wrote them."""
    derates = {}
    loads = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "set_timing_derate":
            objects = "[" in line
            options = {word for word in words[1:] if word.startswith("-")}
            values = [word for word in words[1:] if not word.startswith("-")]
            if objects:
                continue
            if options - {"-early", "-late", "-cell_delay", "-net_delay"} or len(options & {"-early", "-late"}) != 1 \
                    or len(values) != 1:
                raise CheckError(f"{path}: derate that the check cannot apply: {line.strip()}")
            if "-net_delay" in options and "-cell_delay" not in options:
                continue
            derates["early" if "-early" in options else "late"] = float(values[0])
        elif words[0] == "set_load":
            match = re.fullmatch(r"set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+\{([^}]*)\}\]", line.strip())
            if not match:
                raise CheckError(f"{path}: load that the check cannot read: {line.strip()}")
            for name in match.group(2).split():
                loads[name] = float(match.group(1))
    return derates, loads


def compare(args):
    flow_ports, flow_clocks, flow, notes = read_flow(args.flow, args.corner)
    derates, loads = read_constraints(args.constraints)
    directions, clocks, view = arcs_of(args.liberty, derates, loads)
    failures = []
    for name in sorted(set(flow_ports) - set(directions)):
        failures.append(f"{name}: port of the layout missing from the view")
    for name in sorted(set(directions) - set(flow_ports)):
        failures.append(f"{name}: pin of the view missing from the layout")
    for name in sorted(set(flow_ports) & set(directions)):
        if flow_ports[name] != directions[name]:
            failures.append(f"{name}: {flow_ports[name]} in the layout, {directions[name]} in the view")
    if clocks != flow_clocks:
        failures.append(f"clocks {' '.join(sorted(clocks))} in the view, {' '.join(sorted(flow_clocks))} in the layout")
    rows = []
    for key in sorted(set(flow) | set(view)):
        port, clock, check, edge = key
        label = f"{port} {clock} {check} {edge}"
        if key not in view:
            failures.append(f"{label}: no arc in the view, {flow[key]:.2f} ps in the flow")
            continue
        if key not in flow:
            failures.append(f"{label}: {view[key]:.2f} ps in the view, no path in the flow")
            continue
        difference = view[key] - flow[key]
        allowed = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flow[key]))
        rows.append((port, clock, check, edge, flow[key], view[key], difference, allowed))
        if abs(difference) > allowed:
            failures.append(f"{label}: {view[key]:.2f} ps in the view, {flow[key]:.2f} ps in the flow "
                            f"(off by {difference:+.2f}, {allowed:.2f} allowed)")

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("port\tclock\tcheck\ttransition\tflow_ps\tview_ps\tdifference_ps\tallowed_ps\n")
            for row in rows:
                handle.write("\t".join(row[:4]) + "".join(f"\t{value:.3f}" for value in row[4:]) + "\n")

    # worst figure of each group of ports, with the largest difference in it
    groups = {}
    for port, clock, check, edge, flow_value, view_value, difference, _ in rows:
        key = (group_of(port), clock, check)
        entry = groups.setdefault(key, {"ports": set(), "worst": None, "difference": 0.0})
        entry["ports"].add(port)
        if entry["worst"] is None or WORST[check](flow_value, entry["worst"][0]) == flow_value:
            entry["worst"] = (flow_value, view_value, port, edge)
        if abs(difference) > abs(entry["difference"]):
            entry["difference"] = difference
    derate_text = ", ".join(f"{name} {value:g}" for name, value in sorted(derates.items())) or "none"
    print(f"liberty check {args.corner}: {args.liberty} against the flow's timing, {len(rows)} figures of "
          f"{len(directions)} pins; tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}; "
          f"clock-to-output arcs derated as a top would ({derate_text})")
    print(f"{'ports':<20} {'clock':<5} {'check':<6} {'count':>5} {'flow ps':>9} {'view ps':>9} "
          f"{'worst port':<22} {'most off':>8}")
    for (group, clock, check), entry in sorted(groups.items()):
        flow_value, view_value, port, edge = entry["worst"]
        print(f"{group:<20} {clock:<5} {check:<6} {len(entry['ports']):>5} {flow_value:>9.2f} {view_value:>9.2f} "
              f"{port + ' ' + edge:<22} {entry['difference']:>+8.2f}")
    bounded = sorted({(key[0], key[1], key[2]) for key, (_, path_delay) in notes.items() if path_delay})
    for port, clock, check in bounded:
        print(f"note: {port} {check} against {clock}: the node's constraints bound this path by set_max_delay, "
              f"which the view cannot carry; compared as a clocked path, and the chip's constraints must restate it")
    if args.failures:
        with open(args.failures, "w") as handle:
            handle.writelines(f"FAIL {args.corner} {message}\n" for message in failures)
    for message in failures[:args.show]:
        print(f"FAIL {args.corner} {message}")
    if len(failures) > args.show:
        print(f"... and {len(failures) - args.show} more failures")
    print(f"liberty check {args.corner}: {'FAIL, ' + str(len(failures)) + ' failures' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="pins and arcs of a written view")
    ports.add_argument("liberty")
    ports.add_argument("--ports", required=True, help="pin order table of the layout")
    ports.add_argument("--config", required=True, help="sign-off configuration with the allowed bare ports")
    figures = commands.add_parser("compare", help="boundary figures against the flow's timing")
    figures.add_argument("liberty")
    figures.add_argument("--flow", required=True, help="figures of the flow's session")
    figures.add_argument("--constraints", required=True, help="constraints as the flow's session wrote them")
    figures.add_argument("--corner", required=True)
    figures.add_argument("--table", help="every compared figure, written here")
    figures.add_argument("--failures", help="every failure, written here")
    figures.add_argument("--show", type=int, default=20, help="failures printed")
    args = parser.parse_args()
    try:
        return check_ports(args) if args.command == "ports" else compare(args)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        messages = [f"FAIL {line}" for line in str(error).splitlines()]
        if getattr(args, "failures", None):
            with open(args.failures, "w") as handle:
                handle.writelines(message + "\n" for message in messages)
        print("\n".join(messages))
        print("liberty check: FAIL, the inputs could not be read")
        return 1


if __name__ == "__main__":
    sys.exit(main())
