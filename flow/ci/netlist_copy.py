#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"netlist copy: {message}")


def skip_escaped(text, index):
    # an escaped name runs to the next white space
    while index < len(text) and not text[index].isspace():
        index += 1
    return index


def split_statements(body):
    statements = []
    start = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            index = skip_escaped(body, index)
            continue
        if char == ";":
            statements.append(body[start:index])
            start = index + 1
        index += 1
    return statements, body[start:]


def parse_connections(text):
    """Pin connections of an instance as (pin, expression, start, end)."""
    connections = []
    index = 0
    while True:
        index = text.find(".", index)
        if index < 0:
            return connections
        match = re.match(r"\.(\w+)\s*\(", text[index:])
        if not match:
            fail(f"cannot read the connection at: {text[index:index + 60]!r}")
        pin = match.group(1)
        open_at = index + match.end()
        depth = 1
        cursor = open_at
        while depth:
            if cursor >= len(text):
                fail(f"unbalanced connection of pin {pin}")
            char = text[cursor]
            if char == "\\":
                cursor = skip_escaped(text, cursor)
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        connections.append((pin, text[open_at:cursor - 1].strip(), open_at, cursor - 1))
        index = cursor


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        inner = expression[1:-1]
        parts = []
        current = ""
        index = 0
        while index < len(inner):
            char = inner[index]
            if char == "\\":
                end = skip_escaped(inner, index)
                current += inner[index:end]
                index = end
                continue
            if char == ",":
                parts.append(current.strip())
                current = ""
            else:
                current += char
            index += 1
        parts.append(current.strip())
        return parts
    return [expression] if expression else []


def is_constant(bit):
    return re.fullmatch(r"\d*'[bh][01xzXZ]+", bit) is not None


class Instance:
    def __init__(self, master, name, head, connections, text):
        self.master = master
        self.name = name
        self.head = head
        self.connections = connections
        self.text = text


def parse_instance(statement):
    match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        return None
    text = statement[match.end():]
    return Instance(match.group(1), match.group(2).strip(), statement[:match.end()], parse_connections(text), text)


def render(instance, replacements):
    text = instance.text
    for start, end, value in sorted(replacements, reverse=True):
        text = text[:start] + value + text[end:]
    return instance.head + text


# the scan path may pass buffers and inverters of hold repair before it
# reaches the next scan input
def scan_reach(net, source, instances, loads, scan_pin, assigned, port_nets):
    ends = []
    wrong = []
    nets = [(net, source)]
    while nets:
        net, driver = nets.pop()
        if net in assigned or net.split("[")[0] in port_nets:
            wrong.append(net)
        for index, pin in loads.get(net, []):
            if index == driver:
                continue
            reader = instances[index]
            if pin == scan_pin:
                ends.append(reader.name)
            elif re.match(r"(BUF|INV|HB)", reader.master) and pin == "A":
                nets.extend((expression, index) for name, expression, _, _ in reader.connections if name == "Y")
            else:
                wrong.append(f"{reader.master} {reader.name} pin {pin}")
    return ends, wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT",
                        help="output port of the top that the copy declares as a wire")
    parser.add_argument("--tie-input", action="append", default=[], metavar="MASTER:PIN",
                        help="input pin of a block that the copy ties to 0")
    parser.add_argument("--scan-latch", action="append", default=[], metavar="MASTER",
                        help="latch master whose instances may stand on scan paths")
    parser.add_argument("--scan-pin", default="SI", help="scan input pin of the scan flops")
    parser.add_argument("--change-cell", metavar="FROM:TO",
                        help="fault: the first instance of FROM becomes TO")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        source = handle.read()
    match = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", source, re.S)
    if not match:
        fail(f"no module {args.top} in {args.netlist}")
    if re.search(r"\bmodule\b", source[match.end():]) or re.search(r"\bmodule\b", source[:match.start()]):
        fail("the netlist holds more than one module")
    ports = [port.strip() for port in match.group(1).split(",")]
    body_start = match.end()
    body_end = source.rfind("endmodule")
    statements, tail = split_statements(source[body_start:body_end])

    # outputs taken off the top
    for port in args.remove_output:
        if port not in ports:
            fail(f"no port {port} on {args.top}")
        ports.remove(port)
    declared = set()
    for index, statement in enumerate(statements):
        declaration = re.match(r"(\s*)output(\s+\[[^\]]+\])?\s+(\S+)\s*$", statement)
        if declaration and declaration.group(3) in args.remove_output:
            statements[index] = f"{declaration.group(1)}wire{declaration.group(2) or ''} {declaration.group(3)}"
            declared.add(declaration.group(3))
    for port in args.remove_output:
        if port not in declared:
            fail(f"no output declaration of {port}")
        print(f"netlist copy: output {port} taken off the top")

    instances = {}
    for index, statement in enumerate(statements):
        instance = parse_instance(statement)
        if instance:
            instances[index] = instance
    print(f"netlist copy: {len(instances)} instances read")

    # block inputs tied to 0
    # the block's own proof holds its scan enable at 0, where its scan inputs
    # are not read, so the chain data the stitch gave them is dropped here.
    for rule in args.tie_input:
        master, pin = rule.split(":")
        tied = 0
        for index, instance in instances.items():
            if instance.master != master:
                continue
            for name, expression, start, end in instance.connections:
                if name == pin:
                    width = len(bits(expression))
                    statements[index] = render(instance, [(start, end, f"{width}'b0")])
                    instances[index] = parse_instance(statements[index])
                    tied += 1
        if tied == 0:
            fail(f"no instance of {master} with pin {pin}")
        print(f"netlist copy: {pin} tied to 0 on {tied} instances of {master}")

    # lockup latches
    # a latch whose output reaches scan inputs alone is replaced by a wire:
    # with the scan enable at 0 nothing reads it, and the checker would find
    # no partner for it in the RTL.
    loads = {}
    for index, instance in instances.items():
        for pin, expression, _, _ in instance.connections:
            for bit in bits(expression):
                loads.setdefault(bit, []).append((index, pin))
    assigned = set()
    for statement in statements:
        assign = re.match(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", statement, re.S)
        if assign:
            assigned.update(bits(assign.group(2)))
    port_nets = set(ports) | set(args.remove_output)
    bypassed = 0
    unread = 0
    spares = 0
    for index, instance in list(instances.items()):
        if instance.master not in args.scan_latch:
            continue
        pins = {pin: expression for pin, expression, _, _ in instance.connections}
        # a spare latch drives nothing and goes
        if set(pins) == {"CLK", "D"}:
            statements[index] = None
            del instances[index]
            spares += 1
            continue
        if set(pins) != {"CLK", "D", "Q"}:
            fail(f"latch {instance.name} has pins {sorted(pins)}")
        ends, wrong = scan_reach(pins["Q"], index, instances, loads, args.scan_pin, assigned, port_nets)
        if wrong:
            fail(f"latch {instance.name} drives {pins['Q']}, which reaches {wrong}")
        statements[index] = f"\n assign {pins['Q']} = {pins['D']}"
        bypassed += 1
        unread += not ends
    if args.scan_latch:
        print(f"netlist copy: {bypassed} lockup latches replaced by wires, {unread} of them unread, "
              f"{spares} spare latches with no output removed")

    # planted fault
    if args.change_cell:
        old, new = args.change_cell.split(":")
        for index, instance in instances.items():
            if instance.master == old and statements[index].lstrip().startswith(old):
                statements[index] = statements[index].replace(old, new, 1)
                print(f"netlist copy: fault, {instance.name} changed from {old} to {new}")
                break
        else:
            fail(f"no instance of {old}")

    header = source[:match.start()] + f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.copy, "w") as handle:
        handle.write(header + ";".join(item for item in statements if item is not None) + ";" + tail + source[body_end:])


if __name__ == "__main__":
    main()
