"""Strict reader of Liberty files and lookup of their NLDM tables."""

import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\/]+(?:/(?!\*)[^\s(){}:;,"\\/]*)*')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        if len(self.args) != 1:
            raise LibertyError(f"line {self.line}: {self.kind} has {len(self.args)} names")
        return self.args[0]


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token[0].isspace() or token.startswith("/*") or token.startswith("\\")):
            found.append((token, line))
        line += token.count("\n")
        position = match.end()
    return found


def value_of(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def parse(text):
    items = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise LibertyError("unexpected end of file")
        token, line = items[position]
        if expected is not None and token != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {token!r}")
        position += 1
        return token, line

    def peek():
        return items[position][0] if position < len(items) else None

    def statement(parent):
        name, line = take()
        if name in "(){}:;,":
            raise LibertyError(f"line {line}: expected a name, found {name!r}")
        separator, _ = take()
        if separator == ":":
            words = []
            while peek() != ";":
                word, word_line = take()
                if word in "(){}:,":
                    raise LibertyError(f"line {word_line}: bad value of {name}")
                words.append(value_of(word))
            take(";")
            if not words:
                raise LibertyError(f"line {line}: {name} has no value")
            parent.attributes[name] = " ".join(words)
            return
        if separator != "(":
            raise LibertyError(f"line {line}: expected ':' or '(' after {name}, found {separator!r}")
        args = []
        while peek() != ")":
            word, word_line = take()
            if word in "(){}:;":
                raise LibertyError(f"line {word_line}: bad argument of {name}")
            if word != ",":
                args.append(value_of(word))
        take(")")
        if peek() == "{":
            take("{")
            group = Group(name, args, line)
            while peek() != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    while position < len(items):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1 or root.attributes or root.complex:
        raise LibertyError("the file must hold exactly one library group")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise LibertyError(f"{where}: not a list of numbers: {text!r}") from None


class Table:
    """One NLDM table, its indices from the table itself or its template."""

    def __init__(self, group, templates):
        self.line = group.line
        template_name = group.name()
        self.variables = []
        indices = []
        if template_name != "scalar":
            if template_name not in templates:
                raise LibertyError(f"line {group.line}: no template {template_name}")
            template = templates[template_name]
            for number in (1, 2, 3):
                variable = template.attributes.get(f"variable_{number}")
                if variable is None:
                    break
                self.variables.append(variable)
                own = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                if not own or len(own) != 1 or len(own[0]) != 1:
                    raise LibertyError(f"line {group.line}: no index_{number} for {variable}")
                indices.append(numbers(own[0][0], f"line {group.line}"))
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise LibertyError(f"line {group.line}: table without one values attribute")
        values = [numbers(row, f"line {group.line}") for row in rows[0]]
        if len(self.variables) > 2:
            raise LibertyError(f"line {group.line}: tables of three variables are not read")
        if len(self.variables) == 0:
            shape_ok = len(values) == 1 and len(values[0]) == 1
        elif len(self.variables) == 1:
            shape_ok = len(values) == 1 and len(values[0]) == len(indices[0])
        else:
            shape_ok = len(values) == len(indices[0]) and all(len(row) == len(indices[1]) for row in values)
        if not shape_ok:
            raise LibertyError(f"line {group.line}: values do not fit the indices")
        for index in indices:
            if any(later <= earlier for earlier, later in zip(index, index[1:])):
                raise LibertyError(f"line {group.line}: index not increasing")
        self.indices = indices
        self.values = values

    def lookup(self, point):
        """Value at point ({variable: value}), interpolated and extrapolated linearly as timers do."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"line {self.line}: no value given for {', '.join(missing)}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], point[self.variables[0]])
        first, second = self.indices
        at = point[self.variables[1]]
        column = [interpolate(second, row, at) for row in self.values]
        return interpolate(first, column, point[self.variables[0]])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, at), 1), len(index) - 1)
    lower = upper - 1
    share = (at - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def load(path):
    with open(path) as handle:
        return parse(handle.read())


def templates_of(library):
    found = {}
    for kind in ("lu_table_template", "power_lut_template"):
        for group in library.children(kind):
            found[group.name()] = group
    return found


def pins_of(cell):
    """Every pin of a cell by name, bus members included, with its group."""
    pins = {}

    def add(name, pin):
        if name in pins:
            raise LibertyError(f"line {pin.line}: pin {name} given twice")
        pins[name] = pin

    for pin in cell.children("pin"):
        for name in pin.args:
            add(name, pin)
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            for name in pin.args:
                if not re.fullmatch(re.escape(bus.name()) + r"\[\d+\]", name):
                    raise LibertyError(f"line {pin.line}: pin {name} in bus {bus.name()}")
                add(name, pin)
    return pins
