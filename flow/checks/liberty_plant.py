#!/usr/bin/env python3
"""Plant a fault in a copy of a Liberty view: shift one arc's tables, or drop one pin."""

import argparse
import re
import sys

NEWLINE = "\n"


def group_end(text, start):
    """Index just past the brace that closes the group whose '{' is at start."""
    depth = 0
    position = start
    in_string = False
    while position < len(text):
        character = text[position]
        if character == '"' and text[position - 1] != "\\":
            in_string = not in_string
        elif not in_string and character == "{":
            depth += 1
        elif not in_string and character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError("unbalanced braces")


def find_pin(text, pin):
    matches = list(re.finditer(r'^\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', text, re.M))
    if len(matches) != 1:
        raise ValueError(f"{len(matches)} pin groups named {pin}")
    match = matches[0]
    line_start = text.rfind("\n", 0, match.start()) + 1
    return line_start, group_end(text, match.end() - 1)


def shift_arc(text, pin, kind, related, shift):
    start, end = find_pin(text, pin)
    body = text[start:end]
    arcs = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        arc_end = group_end(body, match.end() - 1)
        arc = body[match.start():arc_end]
        if re.search(r"timing_type\s*:\s*" + kind + r"\s*;", arc) and \
                re.search(r'related_pin\s*:\s*"?' + related + r'"?\s*;', arc):
            arcs.append((match.start(), arc_end))
    if len(arcs) != 1:
        raise ValueError(f"{len(arcs)} {kind} arcs of {pin} against {related}")
    arc_start, arc_end = arcs[0]
    arc = body[arc_start:arc_end]

    def shifted(match):
        values = ", ".join(f"{float(value) + shift:g}" for value in match.group(1).split(","))
        return f'"{values}"'

    tables = len(re.findall(r"values\s*\(", arc))
    planted = re.sub(r'"([-0-9.eE+, ]+)"', shifted, arc)
    if not tables or planted == arc:
        raise ValueError(f"no table values in the {kind} arc of {pin}")
    return text[:start] + body[:arc_start] + planted + body[arc_end:] + text[end:], f"{tables} tables shifted by {shift:+g}"


def drop_pin(text, pin):
    start, end = find_pin(text, pin)
    following = end + 1 if text[end:end + 1] == "\n" else end
    return text[:start] + text[following:], "pin removed"


def cut(text):
    end = text.rfind("\n", 0, len(text) // 2) + 1
    return text[:end], f"cut after line {text[:end].count(NEWLINE)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin")
    parser.add_argument("--shift-arc", metavar="TIMING_TYPE", help="shift this arc's tables")
    parser.add_argument("--related", default="clk", help="related pin of the shifted arc")
    parser.add_argument("--by", type=float, default=30.0, help="shift in the library's time unit")
    parser.add_argument("--drop", action="store_true", help="remove the pin")
    parser.add_argument("--cut", action="store_true", help="end the file half way")
    args = parser.parse_args()
    if not (args.cut or args.drop or args.shift_arc):
        parser.error("give --shift-arc, --drop or --cut")
    if not args.cut and not args.pin:
        parser.error("give --pin")
    with open(args.liberty) as handle:
        text = handle.read()
    try:
        if args.cut:
            text, what = cut(text)
        elif args.drop:
            text, what = drop_pin(text, args.pin)
        else:
            text, what = shift_arc(text, args.pin, args.shift_arc, args.related, args.by)
    except ValueError as error:
        print(f"liberty plant: {args.liberty}: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"liberty plant: {args.output}: " + " ".join(word for word in (args.pin, args.shift_arc, what) if word))
    return 0


if __name__ == "__main__":
    sys.exit(main())
