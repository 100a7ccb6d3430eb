#!/usr/bin/env python3
"""Judge the spare cells of a node layout from its DEF and netlist, and write
the spare report."""

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REGIONS = ("spine", "bankstrip", "southeast", "north", "fabric")
REGION_CLOCK = {"spine": "clk", "bankstrip": "clk", "southeast": "clk", "north": "hclk", "fabric": "hclk"}
GATE_KINDS = ("inv", "nand2", "nor2", "and2", "or2", "ao21", "oa21", "ao22", "oa22", "oai22", "aoi21",
              "xor2", "xnor2")
TWO_INPUT_KINDS = ("nand2", "nor2", "and2", "or2", "xor2", "xnor2")
KINDS = GATE_KINDS + ("flop", "buf", "bufd", "delay", "delayl", "latch", "tie")

# cell family of each kind, from the cell name without its drive strength
KIND_FAMILIES = {kind: (kind.upper(),) for kind in GATE_KINDS}
KIND_FAMILIES.update({
    "flop": ("DFFHQN",),
    "buf": ("BUF",),
    "bufd": ("BUF",),
    "delay": ("HB1", "HB2", "HB3", "HB4"),
    "delayl": ("HB1", "HB2", "HB3", "HB4"),
    "latch": ("DLL",),
    "tie": ("TIELO",),
})
GROUPS = {"buf": "buffer", "bufd": "buffer", "delay": "delay", "delayl": "delay", "flop": "flop",
          "latch": "latch", "tie": "tie"}
GROUPS.update({kind: "gate" for kind in GATE_KINDS})

CLUSTER_STOCK = {"gate": 30, "flop": 4}
FABRIC_STOCK = {"gate": 150, "two_input": 130, "flop": 4}
EVERY_CLUSTER = ("buffer", "delay", "latch")
CHANNEL_LIMIT = 12.0
REACH = 60.0

SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d+)_([a-z0-9]+)_(\d+)$")
NOT_OWN = ("FILLER", "DECAP", "TAPCELL")


class InputError(Exception):
    def __init__(self, text, kind="input"):
        super().__init__(text)
        self.kind = kind


def family(master):
    match = re.match(r"([A-Z]+\d*)x", master)
    return match.group(1) if match else master


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


# library

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.buses = defaultdict(list)

    def signal_inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"]


def read_lef(path, masters):
    master = None
    pin = None
    for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if master is None:
            if words[0] == "MACRO" and len(words) == 2:
                master = Master(words[1])
            continue
        if pin is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                master.pins[pin] = (words[1], master.pins[pin][1])
            elif words[0] == "USE":
                master.pins[pin] = (master.pins[pin][0], words[1])
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == master.name:
            if master.width is None:
                raise InputError(f"{path}:{number}: {master.name} has no SIZE")
            masters[master.name] = master
            master = None
        elif words[0] == "CLASS":
            master.kind = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = ("INPUT", "SIGNAL")
            bus = re.match(r"(.+)\[(\d+)\]$", pin)
            if bus:
                master.buses[bus.group(1)].append(int(bus.group(2)))
    if master is not None:
        raise InputError(f"{path}: MACRO {master.name} has no END")


# layout

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


def read_def(path):
    """Read the placement of every component in one pass over the file,
    stepping over the other sections."""
    design = None
    units = None
    declared = None
    components = []
    ended = False
    section = None
    statement = []
    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            if section == "COMPONENTS":
                text = line.strip()
                if text.startswith("END COMPONENTS"):
                    if statement:
                        raise InputError(f"{path}: COMPONENTS ends inside a statement")
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                whole = " ".join(statement)
                statement = []
                words = whole.split(None, 3)
                if len(words) < 3 or words[0] != "-":
                    raise InputError(f"{path}: cannot read the component {whole[:80]!r}")
                name = re.sub(r"\\(.)", r"\1", words[1])
                placed = placement.search(whole)
                if placed:
                    components.append(Component(name, words[2], int(placed.group(2)), int(placed.group(3)),
                                                placed.group(4), placed.group(1)))
                else:
                    components.append(Component(name, words[2], None, None, None, "UNPLACED"))
                continue
            if section is not None:
                if line.startswith("END ") and line.split()[1] == section:
                    section = None
                continue
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                section = "COMPONENTS"
            elif line.startswith("END DESIGN"):
                ended = True
            elif re.match(r"[A-Z]+ \d+ ;", line):
                section = line.split()[0]
    if section is not None:
        raise InputError(f"{path}: section {section} has no END")
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if design is None or units is None:
        raise InputError(f"{path}: no DESIGN or UNITS statement")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return design, units, components


# netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(.)", re.S)


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Parser:
    """Gate-level Verilog as the layout tool writes it: declarations,
    assignments and instances connected by name."""

    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.matches = TOKEN.finditer(text)
        self.ahead = []

    def fill(self, count):
        while len(self.ahead) < count:
            match = next(self.matches, None)
            if match is None:
                self.ahead.append(("end", "", len(self.text)))
                continue
            escaped, word, number, other = match.groups()
            if escaped is not None:
                self.ahead.append(("name", escaped, match.start()))
            elif word is not None:
                self.ahead.append(("word", word, match.start()))
            elif number is not None:
                self.ahead.append(("number", number, match.start()))
            elif other is not None:
                self.ahead.append(("mark", other, match.start()))

    def fail(self, message):
        self.fill(1)
        start = self.ahead[0][2]
        line = self.text.count("\n", 0, start) + 1
        context = self.text[start:start + 60].split("\n")[0]
        raise InputError(f"{self.path}:{line}: {message} at '{context}'")

    def peek(self, depth=0):
        self.fill(depth + 1)
        return self.ahead[depth][:2]

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.fail("the file ends early")
        return self.ahead.pop(0)[:2]

    def expect(self, value):
        if self.peek()[1] != value:
            self.fail(f"expected '{value}'")
        self.take()

    def identifier(self):
        if self.peek()[0] not in ("word", "name"):
            self.fail("expected a name")
        return self.take()[1]

    def number(self):
        kind, value = self.peek()
        if kind != "number" or not value.isdigit():
            self.fail("expected a number")
        self.take()
        return int(value)

    def optional_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail("expected a module")
            self.take()
            name = self.identifier()
            found[name] = self.module()
        return found

    def module(self):
        netlist = Netlist()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in ("input", "output", "inout"):
                    self.fail("ANSI port lists are not read")
            self.take()
        self.expect(";")
        while True:
            word = self.identifier()
            if word == "endmodule":
                return netlist
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(netlist, word)
            elif word == "assign":
                self.assignment(netlist)
            else:
                self.instance(netlist, word)

    def declaration(self, netlist, word):
        bits = self.optional_range()
        while True:
            name = self.identifier()
            if bits is not None:
                netlist.ranges[name] = bits
            if word in ("input", "output", "inout"):
                netlist.ports[name] = word
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(";")
            return

    def assignment(self, netlist):
        while True:
            left = self.expression(netlist)
            self.expect("=")
            right = self.expression(netlist)
            if len(left) != len(right):
                self.fail("assignment of unequal widths")
            netlist.aliases.extend(zip(left, right))
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(";")
            return

    def instance(self, netlist, cell):
        if self.peek()[1] == "#":
            self.take()
            self.expect("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.identifier()
        self.expect("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by order")
            self.take()
            pin = self.identifier()
            self.expect("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(netlist)
            self.expect(")")
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        if name in netlist.instances:
            self.fail(f"instance {name} appears twice")
        netlist.instances[name] = (cell, connections)

    def expression(self, netlist):
        kind, value = self.peek()
        if kind == "end":
            self.fail("the file ends early")
        if kind not in ("word", "name", "number") and value != "{":
            self.fail("expected a net")
        self.take()
        if value == "{":
            bits = []
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.expect("{")
                inner = self.expression(netlist)
                self.expect("}")
                self.expect("}")
                return inner * count
            while True:
                bits.extend(self.expression(netlist))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "number":
            width = re.match(r"(\d*)'", value)
            size = int(width.group(1)) if width and width.group(1) else 1
            return [None] * size
        if self.peek()[1] == "[":
            self.take()
            msb = self.number()
            if self.peek()[1] == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{value}[{msb}]"]
        if value in netlist.ranges:
            msb, lsb = netlist.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
        return [value]


def read_netlist(path, design):
    parser = Parser(read_text(path, "netlist"), path)
    modules = parser.modules()
    if design not in modules:
        raise InputError(f"{path}: no module {design}")
    return modules[design], set(modules) - {design}


class Connectivity:
    """Drivers and loads of every net of the flat netlist, with nets joined
    by assignments taken as one."""

    def __init__(self, netlist, masters, submodules, path):
        self.parent = {}
        for left, right in netlist.aliases:
            if left is not None and right is not None:
                self.parent[self.root(left)] = self.root(right)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pins = {}
        for port, direction in netlist.ports.items():
            bits = [port]
            if port in netlist.ranges:
                msb, lsb = netlist.ranges[port]
                step = -1 if msb >= lsb else 1
                bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
            for bit in bits:
                if direction in ("input", "inout"):
                    self.drivers[self.root(bit)].append(("", bit))
                if direction in ("output", "inout"):
                    self.loads[self.root(bit)].append(("", bit))
        for name, (cell, connections) in netlist.instances.items():
            if cell in submodules:
                raise InputError(f"{path}: {name} is an instance of the module {cell}; the netlist must be flat")
            master = masters.get(cell)
            if master is None:
                raise InputError(f"{path}: cell {cell} of {name} is in no LEF")
            pins = {}
            for pin, bits in connections.items():
                if pin in master.pins:
                    names = [pin]
                elif pin in master.buses:
                    names = [f"{pin}[{index}]" for index in sorted(master.buses[pin], reverse=True)]
                else:
                    raise InputError(f"{path}: {name} connects {pin}, which {cell} does not have")
                if not bits:
                    continue
                if len(bits) != len(names):
                    raise InputError(f"{path}: {name}.{pin} takes {len(names)} bits and gets {len(bits)}")
                for bit_pin, net in zip(names, bits):
                    net = None if net is None else self.root(net)
                    pins[bit_pin] = net
                    if net is None:
                        continue
                    direction = master.pins[bit_pin][0]
                    if direction in ("OUTPUT", "INOUT"):
                        self.drivers[net].append((name, bit_pin))
                    if direction in ("INPUT", "INOUT"):
                        self.loads[net].append((name, bit_pin))
            self.pins[name] = pins

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace_clock(connectivity, cells, masters, instance, pin):
    """Walk from a clock pin back through buffers, inverters and clock gates
    to a port. Returns the port, the gates passed, the levels and a fault."""
    gates = []
    levels = 0
    seen = set()
    net = connectivity.pins[instance].get(pin)
    while True:
        if net is None:
            return None, gates, levels, f"{instance}/{pin} has no net"
        if net in seen:
            return None, gates, levels, f"the clock of {instance}/{pin} runs in a loop at {net}"
        seen.add(net)
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None, gates, levels, f"{instance}/{pin} traces to net {net} with {len(drivers)} drivers"
        driver, driver_pin = drivers[0]
        if driver == "":
            return driver_pin, gates, levels, None
        master = masters[cells[driver]]
        inputs = master.signal_inputs()
        if family(master.name) == "ICG":
            gates.append(driver)
            net = connectivity.pins[driver].get("CLK")
        elif len(inputs) == 1 and len(master.outputs()) == 1:
            levels += 1
            net = connectivity.pins[driver].get(inputs[0])
        else:
            return None, gates, levels, f"{instance}/{pin} traces to {master.name} {driver}"


# geometry

def box(component, master, units):
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def plain_channels(macros, units):
    """Gaps of at most 12 um between two macros whose facing edges overlap."""
    channels = []
    limit = CHANNEL_LIMIT * units
    for index, (first_name, first) in enumerate(macros):
        for second_name, second in macros[index + 1:]:
            x_overlap = min(first[2], second[2]) - max(first[0], second[0])
            y_overlap = min(first[3], second[3]) - max(first[1], second[1])
            if x_overlap > 0 and y_overlap <= 0:
                lower, upper = (first, second) if first[1] < second[1] else (second, first)
                gap = upper[1] - lower[3]
                rectangle = (max(first[0], second[0]), lower[3], min(first[2], second[2]), upper[1])
            elif y_overlap > 0 and x_overlap <= 0:
                left, right = (first, second) if first[0] < second[0] else (second, first)
                gap = right[0] - left[2]
                rectangle = (left[2], max(first[1], second[1]), right[0], min(first[3], second[3]))
            else:
                continue
            if 0 < gap <= limit:
                channels.append((rectangle, gap, first_name, second_name))
    return channels


def channel_crossings(channels, units):
    """Gaps of at most 12 um between two channels in line, where the corners
    of several macros meet. The same crossing is found along both axes."""
    found = {}
    lines = [(f"{first} and {second}", rectangle) for rectangle, _, first, second in channels]
    for rectangle, gap, first, second in plain_channels(lines, units):
        found.setdefault(rectangle, (rectangle, gap, first, second))
    return list(found.values())


def distance_to_box(x, y, rectangle):
    dx = max(rectangle[0] - x, 0, x - rectangle[2])
    dy = max(rectangle[1] - y, 0, y - rectangle[3])
    return dx, dy


# judgement

class Judgement:
    def __init__(self):
        self.faults = []

    def fault(self, kind, text):
        self.faults.append(f"FAIL {kind}: {text}")


def judge(def_path, netlist_path, lef_paths):
    masters = {}
    for path in lef_paths:
        read_lef(path, masters)
    design, units, components = read_def(def_path)
    for component in components:
        if component.master not in masters:
            raise InputError(f"{def_path}: cell {component.master} of {component.name} is in no LEF")
    spares = [component for component in components if component.name.startswith("spare_")]
    if not spares:
        raise InputError(f"{def_path} holds no instance named spare_*", "no spares")
    netlist, submodules = read_netlist(netlist_path, design)
    connectivity = Connectivity(netlist, masters, submodules, netlist_path)
    cells = {name: cell for name, (cell, _) in netlist.instances.items()}
    result = Judgement()
    um = 1.0 / units

    # macros and channels
    macros = [(component.name, box(component, masters[component.master], units)) for component in components
              if masters[component.master].kind.startswith("BLOCK") and component.x is not None]
    channels = plain_channels(macros, units)
    crossings = channel_crossings(channels, units)
    tiles = {component.name for component in components if component.master == "qrd_tile"}

    # names and cells
    rows = []
    spare_names = set()
    for component in spares:
        spare_names.add(component.name)
        match = SPARE_NAME.match(component.name)
        if not match or match.group(1) not in REGIONS or match.group(3) not in KINDS:
            result.fault("name", f"{component.name} is not spare_<region>_<cluster>_<kind>_<index>"
                                 f" with a known region and kind")
            continue
        region, number, kind, _ = match.groups()
        if family(component.master) not in KIND_FAMILIES[kind]:
            result.fault("cell", f"{component.name} is a {kind} spare and is placed as {component.master}")
        if component.x is None:
            result.fault("placement", f"{component.name} is not placed")
        rows.append({"component": component, "region": region, "cluster": f"{region}_{number}", "kind": kind,
                     "clock": "", "levels": ""})

    # netlist against layout
    for row in rows:
        component = row["component"]
        cell = cells.get(component.name)
        if cell is None:
            result.fault("netlist", f"{component.name} ({component.master}) is in the DEF and missing from"
                                    f" the netlist")
        elif cell != component.master:
            result.fault("netlist", f"{component.name} is {component.master} in the DEF and {cell} in the"
                                    f" netlist")
    for name in sorted(name for name in cells if name.startswith("spare_") and name not in spare_names):
        result.fault("netlist", f"{name} ({cells[name]}) is in the netlist and missing from the DEF")

    # inputs, outputs and clocks
    tied = 0
    inputs_total = 0
    for row in rows:
        component = row["component"]
        name = component.name
        if cells.get(name) != component.master:
            continue
        master = masters[component.master]
        pins = connectivity.pins.get(name, {})
        clocked = row["kind"] in ("flop", "latch")
        for pin in master.signal_inputs():
            net = pins.get(pin)
            if net is None:
                result.fault("floating input", f"{name}/{pin} has no net")
                continue
            drivers = connectivity.drivers.get(net, [])
            if not drivers:
                result.fault("floating input", f"{name}/{pin} is on net {net}, which has no driver")
            elif not (clocked and pin == "CLK"):
                inputs_total += 1
                tied += all(driver and family(cells[driver]) in ("TIELO", "TIEHI") for driver, _ in drivers)
        for pin in master.outputs():
            net = pins.get(pin)
            if net is None:
                continue
            loads = connectivity.loads.get(net, [])
            if row["kind"] == "tie":
                loads = [load for load in loads if not load[0].startswith("spare_")]
            for load, load_pin in loads[:3]:
                reader = f"port {load_pin}" if load == "" else f"{load}/{load_pin}"
                result.fault("output read", f"{name}/{pin} drives net {net}, which {reader} reads")
        if clocked and connectivity.drivers.get(pins.get("CLK")):
            port, gates, levels, trouble = trace_clock(connectivity, cells, masters, name, "CLK")
            row["clock"] = port or "none"
            row["levels"] = str(levels)
            if trouble:
                result.fault("clock", trouble)
            for gate in gates:
                result.fault("clock gate", f"{name}/CLK passes the clock gate {gate} ({cells[gate]})")
                row["clock"] += "/gated"
            expected = REGION_CLOCK[row["region"]]
            if port is not None and port != expected:
                result.fault("wrong clock", f"{name}/CLK traces to {port}, and the {row['region']} region"
                                            f" takes {expected}")

    # placement against tiles and channels
    cluster_boxes = {}
    for row in rows:
        component = row["component"]
        if component.x is None:
            continue
        extent = box(component, masters[component.master], units)
        for macro, macro_box in macros:
            if overlap_area(extent, macro_box):
                where = "tile" if macro in tiles else f"macro ({cells.get(macro, 'not in the netlist')})"
                result.fault("inside tile" if macro in tiles else "inside macro",
                             f"{component.name} at ({extent[0] * um:.3f}, {extent[1] * um:.3f}) overlaps the"
                             f" {where} {macro}")
        for rectangle, gap, first, second in channels:
            if overlap_area(extent, rectangle):
                result.fault("plain channel", f"{component.name} at ({extent[0] * um:.3f}, {extent[1] * um:.3f})"
                                              f" lies in the {gap * um:.2f} um channel between {first} and"
                                              f" {second}")
        for rectangle, _, first, second in crossings:
            if overlap_area(extent, rectangle):
                result.fault("plain channel", f"{component.name} at ({extent[0] * um:.3f}, {extent[1] * um:.3f})"
                                              f" lies where the channel between {first} meets the one between"
                                              f" {second}")
        current = cluster_boxes.get(row["cluster"], extent)
        cluster_boxes[row["cluster"]] = (min(current[0], extent[0]), min(current[1], extent[1]),
                                         max(current[2], extent[2]), max(current[3], extent[3]))

    # stock
    # counts come from the placed cells, so that a spare of the wrong cell
    # counts as what it is
    stock = defaultdict(Counter)
    region_stock = defaultdict(Counter)
    cluster_region = {}
    for row in rows:
        kind = row["kind"]
        if family(row["component"].master) not in KIND_FAMILIES[kind]:
            continue
        group = GROUPS[kind]
        for counts in (stock[row["cluster"]], region_stock[row["region"]]):
            counts[group] += 1
            counts["two_input"] += kind in TWO_INPUT_KINDS
        cluster_region[row["cluster"]] = row["region"]
    clusters = sorted({row["cluster"] for row in rows}, key=cluster_order)
    for cluster in clusters:
        region = cluster_region.get(cluster, cluster.rsplit("_", 1)[0])
        for group in EVERY_CLUSTER:
            if not stock[cluster][group]:
                result.fault("stock", f"cluster {cluster} holds no {group} cell")
        if region != "fabric":
            for group, need in CLUSTER_STOCK.items():
                if stock[cluster][group] < need:
                    result.fault("stock", f"cluster {cluster} holds {stock[cluster][group]} {group}s of {need}")
    for group, need in FABRIC_STOCK.items():
        if region_stock["fabric"][group] < need:
            result.fault("stock", f"region fabric holds {region_stock['fabric'][group]}"
                                  f" {group.replace('_', '-')} cells of {need}")
    for region in REGIONS:
        if not any(row["region"] == region for row in rows):
            result.fault("stock", f"region {region} holds no cluster")

    # reach of the own cells
    reach = reach_figures(components, masters, units, channels + crossings, cluster_boxes,
                          [extent for _, extent in macros])

    return {"design": design, "units": units, "rows": rows, "clusters": clusters, "stock": stock,
            "cluster_boxes": cluster_boxes, "channels": channels, "crossings": crossings, "reach": reach, "tied": tied,
            "inputs": inputs_total, "faults": result.faults}


def cluster_order(cluster):
    region, number = cluster.rsplit("_", 1)
    return (REGIONS.index(region) if region in REGIONS else len(REGIONS), int(number))


def reach_figures(components, masters, units, channels, cluster_boxes, macro_boxes):
    boxes = list(cluster_boxes.items())
    figures = {"cells": 0, "within": 0, "within_straight": 0, "largest": (0.0, "", 0, 0),
               "largest_outside": (0.0, "", 0, 0), "far_channel": 0, "far_other": 0, "far_macro": 0,
               "in_channel": 0}
    if not boxes:
        return figures
    limit = REACH * units
    for component in components:
        master = masters[component.master]
        if component.x is None or component.name.startswith("spare_") or not master.kind.startswith("CORE"):
            continue
        if master.kind != "CORE" and master.kind.split()[1] in ("SPACER", "WELLTAP"):
            continue
        if component.master.startswith(NOT_OWN):
            continue
        extent = box(component, master, units)
        x = (extent[0] + extent[2]) / 2
        y = (extent[1] + extent[3]) / 2
        best = math.inf
        best_straight = math.inf
        for _, rectangle in boxes:
            dx, dy = distance_to_box(x, y, rectangle)
            best = min(best, dx + dy)
            best_straight = min(best_straight, math.hypot(dx, dy))
        in_channel = any(rectangle[0] <= x <= rectangle[2] and rectangle[1] <= y <= rectangle[3]
                         for rectangle, _, _, _ in channels)
        figures["cells"] += 1
        figures["in_channel"] += in_channel
        figures["within_straight"] += best_straight <= limit
        if best <= limit:
            figures["within"] += 1
        elif in_channel:
            figures["far_channel"] += 1
        else:
            figures["far_other"] += 1
            figures["far_macro"] += any(rectangle[0] < x < rectangle[2] and rectangle[1] < y < rectangle[3]
                                        for rectangle in macro_boxes)
        record = (best / units, component.name, x / units, y / units)
        if record[0] > figures["largest"][0]:
            figures["largest"] = record
        if not in_channel and record[0] > figures["largest_outside"][0]:
            figures["largest_outside"] = record
    return figures


# report

def write_report(path, result, def_path, netlist_path):
    um = 1.0 / result["units"]
    lines = [f"generated by flow/checks/spares.py from {def_path} and {netlist_path}; do not edit",
             f"design {result['design']}: {len(result['rows'])} spares in {len(result['clusters'])} clusters",
             "x and y give the lower left corner of the cell; clock is the port that the CLK pin traces to,"
             " with the buffers and inverters on the way",
             ""]

    lines.append(f"{'instance':32} {'cell':24} {'x_um':>9} {'y_um':>9} {'cluster':13} {'region':10} clock")
    for row in sorted(result["rows"], key=lambda row: (cluster_order(row["cluster"]), row["component"].name)):
        component = row["component"]
        x = f"{component.x * um:.3f}" if component.x is not None else "unplaced"
        y = f"{component.y * um:.3f}" if component.y is not None else "unplaced"
        clock = f"{row['clock']} ({row['levels']} levels)" if row["clock"] else ""
        lines.append(f"{component.name:32} {component.master:24} {x:>9} {y:>9} {row['cluster']:13}"
                     f" {row['region']:10} {clock}".rstrip())

    lines += ["", "spares by region and kind"]
    counts = defaultdict(Counter)
    for row in result["rows"]:
        counts[row["region"]][row["kind"]] += 1
    lines.append(f"{'region':10} " + " ".join(f"{kind:>6}" for kind in KINDS) + f" {'total':>6}")
    for region in REGIONS + tuple(sorted(set(counts) - set(REGIONS))):
        if region in counts:
            lines.append(f"{region:10} " + " ".join(f"{counts[region][kind]:>6}" for kind in KINDS)
                         + f" {sum(counts[region].values()):>6}")
    total = Counter()
    for region in counts:
        total.update(counts[region])
    lines.append(f"{'all':10} " + " ".join(f"{total[kind]:>6}" for kind in KINDS) + f" {sum(total.values()):>6}")

    lines += ["", "spares by cluster (cells counted by their placed cell; x and y give the centre of the cluster)"]
    groups = ("gate", "two_input", "flop", "buffer", "delay", "latch", "tie")
    lines.append(f"{'cluster':13} {'x_um':>9} {'y_um':>9} " + " ".join(f"{group:>9}" for group in groups)
                 + f" {'total':>6}")
    for cluster in result["clusters"]:
        stock = result["stock"][cluster]
        extent = result["cluster_boxes"].get(cluster)
        x = f"{(extent[0] + extent[2]) / 2 * um:.1f}" if extent else "-"
        y = f"{(extent[1] + extent[3]) / 2 * um:.1f}" if extent else "-"
        cells = sum(1 for row in result["rows"] if row["cluster"] == cluster)
        lines.append(f"{cluster:13} {x:>9} {y:>9} " + " ".join(f"{stock[group]:>9}" for group in groups)
                     + f" {cells:>6}")

    lines += ["", f"spare inputs on a tie cell's net: {result['tied']} of {result['inputs']} (clock pins left out)"]

    lines += ["", "plain channels (gaps of 12 um or less between macros whose facing edges overlap)"]
    lines.append(f"{'width_um':>8} {'x0_um':>9} {'y0_um':>9} {'x1_um':>9} {'y1_um':>9}  between")
    for rectangle, gap, first, second in sorted(result["channels"], key=lambda channel: channel[0]):
        lines.append(f"{gap * um:>8.2f} " + " ".join(f"{value * um:>9.3f}" for value in rectangle)
                     + f"  {first} and {second}")
    lines += ["", "crossings of plain channels (judged as channel)"]
    lines.append(f"{'x0_um':>9} {'y0_um':>9} {'x1_um':>9} {'y1_um':>9}  where the channels between")
    for rectangle, _, first, second in sorted(result["crossings"], key=lambda crossing: crossing[0]):
        lines.append(" ".join(f"{value * um:>9.3f}" for value in rectangle) + f"  {first} / {second}")

    reach = result["reach"]
    cells = reach["cells"]
    lines += ["", "reach from the own standard cells (spare, fill, tap and decap cells left out) to the nearest"
                  " cluster, Manhattan distance from the cell's centre to the cluster's bounding box"]
    if cells:
        largest = reach["largest"]
        outside = reach["largest_outside"]
        lines += [
            f"own standard cells: {cells}, of which {reach['in_channel']} lie in plain channels or their crossings",
            f"within {REACH:.0f} um: {reach['within']} ({100.0 * reach['within'] / cells:.2f}%);"
            f" in a straight line {reach['within_straight']} ({100.0 * reach['within_straight'] / cells:.2f}%)",
            f"largest distance: {largest[0]:.1f} um ({largest[1]} at {largest[2]:.1f}, {largest[3]:.1f})",
            f"largest distance outside plain channels and crossings: {outside[0]:.1f} um ({outside[1]} at"
            f" {outside[2]:.1f}, {outside[3]:.1f})",
            f"beyond {REACH:.0f} um: {reach['far_channel'] + reach['far_other']}, of which {reach['far_channel']}"
            f" in plain channels or their crossings and {reach['far_other']} elsewhere",
            f"of those elsewhere, over a macro (before legalization only): {reach['far_macro']}",
        ]
    else:
        lines.append("no own standard cells")

    lines += ["", f"faults: {len(result['faults'])}"] + result["faults"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="every LEF that the layout's cells come from")
    parser.add_argument("--report", help="spare report to write")
    parser.add_argument("--check", action="store_true", help="fail on any fault")
    arguments = parser.parse_args()
    if not arguments.report and not arguments.check:
        parser.error("give --report, --check or both")

    try:
        result = judge(arguments.def_path, arguments.netlist, arguments.lef)
    except InputError as error:
        print(f"FAIL {error.kind}: {error}")
        print("spares check: no result")
        return 1

    if arguments.report:
        write_report(arguments.report, result, arguments.def_path, arguments.netlist)
        print(f"spares: report in {arguments.report}")
    if not arguments.check:
        return 0
    for line in result["faults"]:
        print(line)
    reach = result["reach"]
    share = 100.0 * reach["within"] / reach["cells"] if reach["cells"] else 0.0
    summary = (f"{len(result['rows'])} spares in {len(result['clusters'])} clusters,"
               f" {share:.2f}% of own cells within {REACH:.0f} um")
    if result["faults"]:
        print(f"spares check of {result['design']}: {len(result['faults'])} faults; {summary}")
        return 1
    print(f"spares check of {result['design']}: passed; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
