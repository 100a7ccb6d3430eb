#!/usr/bin/env python3
"""Count the register stages of the scatter and gather paths in the routed
netlists, joined at the tile instances. Names only label what the trace finds."""

import argparse
import gzip
import re
import sys
from collections import defaultdict

LIMIT = 4
DEPTH = 8
NODE = -1

SCATTER_ROLES = [
    ("SRAM", None),
    ("column read register", re.compile(r"^u_bank\.g_column\[\d+\]\.held\[")),
    ("bank merge register", re.compile(r"^u_bank\.merge_data\[")),
    ("channel register", re.compile(r"^g_channel\[\d+\]\.u_channel\.tile_in_")),
    ("tile input register", None),
]
GATHER_ROLES = [
    ("tile output register", None),
    ("channel merge register", re.compile(r"^g_channel\[\d+\]\.u_channel\.gather_")),
    ("spine merge register", re.compile(r"^u_gather\.(g_spine\[\d+\]\.held\[|spine_valid)")),
    ("east-end merge register", re.compile(r"^u_gather\.east_(beat|valid)")),
    ("chain-out port register", re.compile(r"^u_gather\.chain_out_")),
]
TILE_INPUTS = ["in_data"]
TILE_OUTPUTS = ["out_valid", "out_last", "out_index", "out_data"]
CHAIN_OUTPUTS = ["chain_out_valid", "chain_out_last", "chain_out_index", "chain_out_data"]


class CheckError(Exception):
    pass


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.related = defaultdict(set)
        self.edge_outputs = set()
        self.sequential = False
        self.memory = False
        self.clock_gate = False
        self.bus_width = {}


def read_liberty(paths):
    cells = {}
    token = re.compile(r'(?<![\w.])(?:(cell|pin|bus|ff|latch|statetable|memory|timing|type)\s*\(\s*"?([^")]*)"?\s*\)\s*\{'
                       r'|(direction|related_pin|timing_type|clock_gating_integrated_cell|bus_type|bit_width)'
                       r'\s*:\s*"?([^";]*)"?\s*;)|(\{)|(\})')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        arc = None
        types = {}
        type_name = None
        for match in token.finditer(text):
            group, argument, key, value, opening, closing = match.groups()
            if group:
                stack.append(group)
                if group == "cell":
                    cell = Cell(argument.strip())
                    cells[cell.name] = cell
                elif group in ("pin", "bus") and cell is not None and pin is None:
                    pin = argument.strip()
                elif group == "timing":
                    arc = {"related": [], "type": "combinational"}
                elif group in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                elif group == "memory" and cell is not None:
                    cell.memory = True
                elif group == "type":
                    type_name = argument.strip()
                    types[type_name] = 0
            elif opening:
                stack.append("")
            elif closing:
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                group = stack.pop()
                if group == "timing" and arc is not None and cell is not None and pin is not None:
                    if arc["type"] in ("rising_edge", "falling_edge"):
                        cell.edge_outputs.add(pin)
                    elif arc["type"] in ("combinational", "combinational_rise", "combinational_fall",
                                         "three_state_enable", "three_state_disable"):
                        cell.related[pin].update(arc["related"])
                    arc = None
                elif group in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                    pin = None
                elif group == "cell":
                    cell = None
                elif group == "type":
                    type_name = None
            elif key:
                value = value.strip()
                if key == "direction" and cell is not None and pin is not None and pin not in cell.direction:
                    cell.direction[pin] = value
                elif key == "related_pin" and arc is not None:
                    arc["related"].extend(value.split())
                elif key == "timing_type" and arc is not None:
                    arc["type"] = value
                elif key == "clock_gating_integrated_cell" and cell is not None:
                    cell.clock_gate = True
                elif key == "bit_width" and type_name is not None:
                    types[type_name] = int(value)
                elif key == "bus_type" and cell is not None and pin is not None:
                    cell.bus_width[pin] = types.get(value, 0)
        if stack:
            raise CheckError(f"{path}: unbalanced braces")
    for cell in cells.values():
        if cell.edge_outputs or cell.memory or cell.clock_gate:
            cell.sequential = True
    return cells


# verilog

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.nets = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.instances = []

    def net(self, name):
        index = self.nets.get(name)
        if index is None:
            index = len(self.net_names)
            self.nets[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return index

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, char = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("char", char)


class Parser:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.ahead = next(self.stream, None)

    def take(self, kind=None, value=None):
        current = self.ahead
        if current is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if (kind and current[0] != kind) or (value and current[1] != value):
            raise CheckError(f"{self.path}: expected {value or kind}, found {current[1]!r}")
        self.ahead = next(self.stream, None)
        return current[1]

    def peek(self, value):
        return self.ahead is not None and self.ahead[1] == value and self.ahead[0] in ("char", "id")

    def range(self):
        self.take("char", "[")
        high = int(self.take("num"))
        self.take("char", ":")
        low = int(self.take("num"))
        self.take("char", "]")
        return high, low

    def expression(self, module):
        if self.peek("{"):
            self.take()
            bits = self.expression(module)
            while self.peek(","):
                self.take()
                bits += self.expression(module)
            self.take("char", "}")
            return bits
        if self.ahead and self.ahead[0] == "const":
            constant = self.take()
            width = constant.partition("'")[0]
            count = int(width) if width else 1
            return ["'const"] * count
        name = self.take("id")
        if self.peek("["):
            self.take()
            high = int(self.take("num"))
            if self.peek(":"):
                self.take()
                low = int(self.take("num"))
                self.take("char", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("char", "]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.ahead is not None:
            keyword = self.take("id")
            if keyword != "module":
                raise CheckError(f"{self.path}: expected module, found {keyword!r}")
            module = Module(self.take("id"))
            self.take("char", "(")
            while not self.peek(")"):
                module.ports.append(self.take("id"))
                if self.peek(","):
                    self.take()
            self.take("char", ")")
            self.take("char", ";")
            statements = []
            while not self.peek("endmodule"):
                word = self.take("id")
                if word in ("input", "output", "inout", "wire"):
                    span = self.range() if self.peek("[") else None
                    names = [self.take("id")]
                    while self.peek(","):
                        self.take()
                        names.append(self.take("id"))
                    self.take("char", ";")
                    for name in names:
                        if span:
                            module.ranges[name] = span
                        if word != "wire":
                            module.direction[name] = word
                elif word == "assign":
                    left = self.expression(module)
                    self.take("char", "=")
                    right = self.expression(module)
                    self.take("char", ";")
                    statements.append(("assign", left, right))
                else:
                    name = self.take("id")
                    self.take("char", "(")
                    connections = []
                    while not self.peek(")"):
                        self.take("char", ".")
                        pin = self.take("id")
                        self.take("char", "(")
                        bits = [] if self.peek(")") else self.expression(module)
                        self.take("char", ")")
                        connections.append((pin, bits))
                        if self.peek(","):
                            self.take()
                    self.take("char", ")")
                    self.take("char", ";")
                    statements.append(("instance", word, name, connections))
            self.take("id", "endmodule")
            module.statements = statements
            found[module.name] = module
        return found


def build(module, cells, modules):
    for port in module.ports:
        for bit in module.bits(port):
            net = module.net(bit)
            if module.direction.get(port) == "input":
                module.driver[net] = ("port", bit)
    for statement in module.statements:
        if statement[0] == "assign":
            raise CheckError(f"{module.name}: assign statements are not traced")
        _, cell_name, name, connections = statement
        if not connections:
            continue
        instance = Instance(name, cell_name)
        index = len(module.instances)
        module.instances.append(instance)
        if cell_name in cells:
            cell = cells[cell_name]
            directions = cell.direction
        elif cell_name in modules:
            child = modules[cell_name]
            directions = child.direction
        else:
            raise CheckError(f"{module.name}: {name} is of {cell_name}, which no Liberty file or netlist defines")
        for pin, bits in connections:
            if pin not in directions:
                raise CheckError(f"{module.name}: {name} ({cell_name}) has no pin {pin}")
            if len(bits) == 1 and (cell_name in cells and pin not in cell.bus_width):
                names = [pin]
            elif cell_name in modules:
                names = modules[cell_name].bits(pin)
            else:
                width = len(bits)
                names = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
            if len(names) != len(bits):
                raise CheckError(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(names)}")
            for pin_bit, net_name in zip(names, bits):
                if net_name == "'const":
                    continue
                net = module.net(net_name)
                instance.pins[pin_bit] = net
                if directions[pin] == "output":
                    if module.driver[net] is not None:
                        raise CheckError(f"{module.name}: net {net_name} has two drivers")
                    module.driver[net] = (index, pin_bit)
                else:
                    module.loads[net].append((index, pin_bit))


# tracing

class Design:
    def __init__(self, node, tile, cells):
        self.node = node
        self.tile = tile
        self.cells = cells
        self.tiles = [index for index, instance in enumerate(node.instances) if instance.cell == tile.name]
        if not self.tiles:
            raise CheckError(f"{node.name} holds no instance of {tile.name}")
        self.context_of = {index: number for number, index in enumerate(self.tiles)}
        self.cone_memo = {}
        self.fanin_memo = {}

    def module(self, context):
        return self.node if context == NODE else self.tile

    def instance(self, key):
        context, index = key
        return self.module(context).instances[index]

    def name(self, key):
        context, index = key
        instance = self.instance(key)
        if context == NODE:
            return instance.name
        return f"{self.node.instances[self.tiles[context]].name}/{instance.name}"

    def tile_label(self, context):
        name = self.node.instances[self.tiles[context]].name
        found = re.search(r"g_tile\[(\d+)\]", name)
        return found.group(1) if found else name

    def is_sram(self, key):
        return self.cells[self.instance(key).cell].memory

    def data_pins(self, key):
        instance = self.instance(key)
        cell = self.cells[instance.cell]
        if cell.memory:
            return []
        if "D" not in instance.pins:
            raise CheckError(f"{self.name(key)} ({instance.cell}) has no D input")
        return ["D"]

    def cone(self, context, net):
        memo_key = (context, net)
        if memo_key in self.cone_memo:
            found = self.cone_memo[memo_key]
            if found is None:
                raise CheckError(f"combinational loop through {self.module(context).net_names[net]}")
            return found
        self.cone_memo[memo_key] = None
        module = self.module(context)
        driver = module.driver[net]
        found = frozenset()
        if driver is None:
            found = frozenset()
        elif driver[0] == "port":
            if context == NODE:
                found = frozenset([("port", driver[1])])
            else:
                outer = self.node.instances[self.tiles[context]].pins.get(driver[1])
                found = self.cone(NODE, outer) if outer is not None else frozenset()
        else:
            index, pin = driver
            instance = module.instances[index]
            if context == NODE and index in self.context_of:
                inner = self.tile.nets.get(pin)
                if inner is None:
                    raise CheckError(f"{instance.name}: port {pin} not found in {self.tile.name}")
                found = self.cone(self.context_of[index], inner)
            else:
                cell = self.cells[instance.cell]
                if cell.sequential:
                    found = frozenset([(context, index)])
                else:
                    base = pin.split("[")[0]
                    related = cell.related.get(base, set())
                    parts = [self.cone(context, instance.pins[source]) for source in related
                             if source in instance.pins]
                    found = frozenset().union(*parts)
        self.cone_memo[memo_key] = found
        return found

    def fanin(self, key):
        if key not in self.fanin_memo:
            context, index = key
            instance = self.instance(key)
            found = set()
            for pin in self.data_pins(key):
                found |= self.cone(context, instance.pins[pin])
            self.fanin_memo[key] = frozenset(item for item in found if item[0] != "port")
        return self.fanin_memo[key]

    def first_registers(self, context, net):
        module = self.module(context)
        found = set()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in module.loads[current]:
                instance = module.instances[index]
                cell = self.cells[instance.cell]
                if cell.sequential:
                    if pin in self.data_pins((context, index)):
                        found.add((context, index))
                    continue
                for output, related in cell.related.items():
                    if pin.split("[")[0] in related:
                        for pin_bit, out_net in instance.pins.items():
                            if pin_bit.split("[")[0] == output and cell.direction.get(output) == "output":
                                pending.append(out_net)
        return found


def levels(design, target, expand, done):
    found = [{target}]
    seen = {target}
    while len(found) <= DEPTH and not done(found):
        following = set()
        for key in found[-1]:
            if key is target or expand(key):
                for source in design.fanin(key):
                    if source not in seen:
                        seen.add(source)
                        following.add(source)
        if not following:
            break
        found.append(following)
    return found


def shortest(design, found, is_source):
    distance = next((level for level, keys in enumerate(found) if level and any(map(is_source, keys))), None)
    if distance is None:
        return None, []
    on_path = [set() for _ in range(distance + 1)]
    on_path[distance] = {key for key in found[distance] if is_source(key)}
    for level in range(distance - 1, -1, -1):
        on_path[level] = {key for key in found[level] if design.fanin(key) & on_path[level + 1]}
    return distance, list(reversed(on_path))


def role_errors(design, stages, roles, tile_context, label):
    errors = []
    for number, (keys, (role, pattern)) in enumerate(zip(stages, roles)):
        if pattern is None:
            if number == 0 and role == "SRAM":
                good = [key for key in keys if design.is_sram(key)]
            else:
                good = [key for key in keys if key[0] == tile_context]
        else:
            good = [key for key in keys if key[0] == NODE and pattern.search(design.name(key))]
        if not good:
            errors.append(f"{label}: stage {number} ({role}) missing")
        for key in sorted(set(keys) - set(good), key=design.name)[:3]:
            errors.append(f"{label}: stage {number} holds {design.name(key)}, which is no {role}")
    return errors


def verdict(distance):
    if distance > LIMIT:
        return f"over the limit of {LIMIT}"
    return "a stage is missing"


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--node", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top", default="qrd_node")
    parser.add_argument("--tile-module", default="qrd_tile")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stages", required=True, help="stage registers for the timer")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    modules = {}
    for path in (arguments.tile, arguments.node):
        modules.update(Parser(path).modules())
    for name in (arguments.top, arguments.tile_module):
        if name not in modules:
            raise CheckError(f"no module {name} in the netlists")
    tile = modules[arguments.tile_module]
    node = modules[arguments.top]
    build(tile, cells, {})
    build(node, cells, {tile.name: tile})
    design = Design(node, tile, cells)

    lines = []
    rows = []
    errors = []

    # scatter, from every SRAM to each input register of every tile
    for context in range(len(design.tiles)):
        label = f"scatter tile {design.tile_label(context)}"
        union = [set() for _ in range(LIMIT + 1)]
        edges = set()
        bits = 0
        for port in TILE_INPUTS:
            for bit in tile.bits(port):
                targets = design.first_registers(context, tile.nets[bit])
                if not targets:
                    errors.append(f"{label}: {bit} reaches no register")
                for target in targets:
                    bits += 1
                    found = levels(design, target, lambda key: key[0] == NODE and not design.is_sram(key),
                                   lambda found: any(map(design.is_sram, found[-1])))
                    distance, stages = shortest(design, found, design.is_sram)
                    if distance is None:
                        errors.append(f"{label}: no SRAM within {DEPTH} edges of {design.name(target)}")
                        continue
                    edges.add(distance)
                    if distance != LIMIT:
                        errors.append(f"{label}: {design.name(target)} is {distance} edges from an SRAM, "
                                      f"{verdict(distance)}")
                        continue
                    for number, keys in enumerate(stages):
                        union[number] |= keys
        if LIMIT in edges:
            errors += role_errors(design, union, SCATTER_ROLES, context, label)
            rows.append(("scatter", design.tile_label(context), union))
        lines.append(f"{label}: {bits} bits, edges {','.join(str(edge) for edge in sorted(edges)) or 'none'}")

    # gather, from each tile's output registers to the chain-out port registers
    ends = set()
    for port in CHAIN_OUTPUTS:
        for bit in node.bits(port):
            if bit not in node.nets:
                raise CheckError(f"{node.name} has no port {bit}")
            sources = {key for key in design.cone(NODE, node.nets[bit]) if key[0] != "port"}
            if not sources:
                errors.append(f"gather: {bit} is driven by no register")
            ends |= sources
    starts = []
    for context in range(len(design.tiles)):
        registers = set()
        for port in TILE_OUTPUTS:
            for bit in tile.bits(port):
                registers |= {key for key in design.cone(context, tile.nets[bit]) if key[0] == context}
        starts.append(registers)
    every_start = set().union(*starts)
    found_by_end = {}
    for end in sorted(ends, key=design.name):
        found_by_end[end] = levels(design, end, lambda key: key[0] == NODE,
                                   lambda found: len({key[0] for level in found for key in level
                                                      if key in every_start}) == len(design.tiles))
    for context in range(len(design.tiles)):
        label = f"gather tile {design.tile_label(context)}"
        if not starts[context]:
            errors.append(f"{label}: no output register found")
        union = [set() for _ in range(LIMIT + 1)]
        edges = set()
        for end, found in found_by_end.items():
            distance, stages = shortest(design, found, lambda key: key in starts[context])
            if distance is None:
                errors.append(f"{label}: {design.name(end)} is not reached within {DEPTH} edges")
                continue
            edges.add(distance)
            if distance != LIMIT:
                errors.append(f"{label}: {design.name(end)} is {distance} edges from the tile's output registers, "
                              f"{verdict(distance)}")
                continue
            for number, keys in enumerate(stages):
                union[number] |= keys
        if not edges:
            errors.append(f"{label}: no chain-out register is reached from the tile")
        if LIMIT in edges:
            errors += role_errors(design, union, GATHER_ROLES, context, label)
            rows.append(("gather", design.tile_label(context), union))
        lines.append(f"{label}: {len(starts[context])} output registers, "
                     f"edges {','.join(str(edge) for edge in sorted(edges)) or 'none'}")

    with open(arguments.stages, "w") as handle:
        for path, tile_label, union in rows:
            for number in range(1, LIMIT + 1):
                launch = sorted(escape(design.name(key)) for key in union[number - 1])
                capture = sorted(f"{escape(design.name(key))}/D" for key in union[number])
                handle.write(f"{path}\t{tile_label}\t{number}\t{len(launch)}\t{len(capture)}\t"
                             f"{' '.join(launch)}\t{' '.join(capture)}\n")

    with open(arguments.report, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        for error in errors:
            handle.write(f"FAIL {error}\n")
        handle.write(("structure: failed" if errors else "structure: passed") + "\n")

    for line in lines:
        print(line)
    for error in errors[:40]:
        print(f"FAIL {error}")
    if len(errors) > 40:
        print(f"{len(errors) - 40} more failures in {arguments.report}")
    if errors:
        print("structure: failed")
        return 1
    print("structure: passed")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"structure: cannot run: {error}")
        sys.exit(1)
