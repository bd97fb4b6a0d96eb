#!/usr/bin/env python3
# ==============================================================================
#  check_views.py : hand-off views against pin plan and budgets
# ==============================================================================
"""Check the hand-off views against the pin plan and the port budgets.

Usage: check_views.py VIEWS_DIR [--def DEF] [--lef LEF] [--lib-ss LIB] [--lib-ff LIB]
"""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIDES = ("north", "south", "west", "east")
CORNERS = ("ss", "ff")
# LEF coordinates are compared in nm, and a centre within 1 nm of a track is on it.
TOLERANCE_NM = 1


class ParseError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
def listed(items, count=4):
    items = list(items)
    text = "; ".join(str(item) for item in items[:count])
    return text + (f"; and {len(items) - count} more" if len(items) > count else "")


def to_nm(text):
    return round(float(text) * 1000)


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------
def read_netlist(path, design):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    match = re.search(rf"\bmodule\s+{re.escape(design)}\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ParseError(f"{path}: no module {design}")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    body = text[match.end():text.find("endmodule", match.end())]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
        direction, rest = declaration.groups()
        width = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
        if width:
            msb, lsb, rest = int(width.group(1)), int(width.group(2)), width.group(3)
        for name in (part.strip() for part in rest.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise ParseError(f"{path}: cannot parse port declaration '{declaration.group(0).strip()}'")
            if width:
                step = 1 if msb >= lsb else -1
                for bit in range(lsb, msb + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    undeclared = [name for name in names if name not in bases]
    if undeclared:
        raise ParseError(f"{path}: ports without a declaration: {listed(undeclared)}")
    if not ports:
        raise ParseError(f"{path}: module {design} has no ports")
    return ports


# ------------------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------------------
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "MUSTJOIN"}
MACRO_STATEMENTS = {"FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}


class LefReader:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = re.sub(r"#[^\n]*", "", handle.read())
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def statement(self):
        """Tokens up to the next ';', which is dropped."""
        start = self.position
        while self.position < len(self.tokens) and self.tokens[self.position] != ";":
            self.position += 1
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: statement '{' '.join(self.tokens[start:start + 6])}' not closed")
        self.position += 1
        return self.tokens[start:self.position - 1]

    def peek(self):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: file ends inside a block")
        return self.tokens[self.position]

    def take(self, count=1):
        words = self.tokens[self.position:self.position + count]
        self.position += count
        return words

    def block_end(self, name=None):
        """Whether an END (of the named block, if given) comes next; it is consumed."""
        if self.peek() != "END":
            return False
        if name is None:
            self.take()
            return True
        if self.position + 1 < len(self.tokens) and self.tokens[self.position + 1] == name:
            self.take(2)
            return True
        raise ParseError(f"{self.path}: END {self.tokens[self.position + 1]} inside {name}")


def read_lef(path, design):
    """The macro's size and its pins: {name: {direction, use, shapes: [(layer, rect)]}}, in nm."""
    reader = LefReader(path)
    size = None
    pins = {}
    found = False
    while reader.position < len(reader.tokens):
        word = reader.peek()
        if word == "MACRO":
            name = reader.take(2)[1]
            if name != design:
                raise ParseError(f"{path}: macro {name}, expected {design}")
            found = True
            while not reader.block_end(design):
                head = reader.peek()
                if head == "PIN":
                    pin = reader.take(2)[1]
                    pins[pin] = read_lef_pin(reader, pin)
                elif head == "OBS":
                    reader.take()
                    while not reader.block_end():
                        reader.statement()
                else:
                    statement = reader.statement()
                    if head == "SIZE" and len(statement) == 4 and statement[2] == "BY":
                        size = (to_nm(statement[1]), to_nm(statement[3]))
                    elif head not in MACRO_STATEMENTS:
                        raise ParseError(f"{path}: cannot parse '{' '.join(statement)}' in macro {design}")
        elif word == "UNITS":
            reader.take()
            while not reader.block_end("UNITS"):
                reader.statement()
        elif word == "END":
            reader.take(2)
        else:
            reader.statement()
    if not found or size is None:
        raise ParseError(f"{path}: macro {design} with a SIZE not found")
    if not pins:
        raise ParseError(f"{path}: macro {design} has no pins")
    return size, pins


def read_lef_pin(reader, pin):
    entry = {"direction": None, "use": "SIGNAL", "shapes": []}
    while not reader.block_end(pin):
        if reader.peek() == "PORT":
            reader.take()
            layer = None
            while not reader.block_end():
                statement = reader.statement()
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] == "RECT" and len(statement) == 5 and layer is not None:
                    x1, y1, x2, y2 = (to_nm(value) for value in statement[1:])
                    entry["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                elif statement[0] not in ("CLASS", "WIDTH"):
                    raise ParseError(f"{reader.path}: cannot parse '{' '.join(statement)}' in pin {pin}")
            continue
        statement = reader.statement()
        if statement[0] == "DIRECTION":
            entry["direction"] = statement[1].lower()
        elif statement[0] == "USE":
            entry["use"] = statement[1].upper()
        elif statement[0] not in PIN_STATEMENTS and not statement[0].startswith("ANTENNA"):
            raise ParseError(f"{reader.path}: cannot parse '{' '.join(statement)}' in pin {pin}")
    return entry


def edge_of(rect, size):
    """The die edges that a rectangle touches."""
    x1, y1, x2, y2 = rect
    width, height = size
    edges = []
    if y2 >= height:
        edges.append("north")
    if y1 <= 0:
        edges.append("south")
    if x1 <= 0:
        edges.append("west")
    if x2 >= width:
        edges.append("east")
    return edges


# ------------------------------------------------------------------------------
#  DEF pins
# ------------------------------------------------------------------------------
def transform(rect, point, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    if orient.startswith("F"):
        corners = [(-x, y) for x, y in corners]
        orient = orient[1:]
    turn = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
            "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x)}
    if orient not in turn:
        raise ParseError(f"orientation {orient}")
    corners = [turn[orient](x, y) for x, y in corners]
    xs = [x + point[0] for x, _ in corners]
    ys = [y + point[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def def_point(tokens, index, path, name):
    """The next '( x y )' at or after index, and the index after it."""
    while index < len(tokens) and tokens[index] != "(":
        index += 1
    if index + 3 >= len(tokens) or tokens[index + 3] != ")":
        raise ParseError(f"{path}: cannot read a point of pin {name}")
    try:
        return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4
    except ValueError:
        raise ParseError(f"{path}: cannot read a point of pin {name}")


def read_def_pins(path):
    """Pin shapes of a DEF, relative to the die's lower left corner, in nm."""
    header, section = [], []
    with open(path) as handle:
        for line in handle:
            if section or re.match(r"\s*PINS\s+\d+\s*;", line):
                if re.match(r"\s*END\s+PINS", line):
                    break
                section.append(line)
            else:
                header.append(line)
    text = "".join(header)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    count = re.match(r"\s*PINS\s+(\d+)\s*;", section[0]) if section else None
    if not units or not die or not count:
        raise ParseError(f"{path}: UNITS, DIEAREA or PINS section missing")
    scale = 1000 / int(units.group(1))
    origin = (int(die.group(1)), int(die.group(2)))
    pins = {}
    for statement in "".join(section[1:]).split(";"):
        tokens = re.findall(r"[()]|[^\s()]+", statement)
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ParseError(f"{path}: cannot parse pin statement '{statement.strip()[:60]}'")
        name = tokens[1].replace("\\", "")
        shapes = []
        placed = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "LAYER":
                layer = tokens[index + 1]
                first, index = def_point(tokens, index + 2, path, name)
                second, index = def_point(tokens, index, path, name)
                shapes.append((layer, first + second))
                continue
            if tokens[index] in ("PLACED", "FIXED", "COVER"):
                point, index = def_point(tokens, index + 1, path, name)
                if index >= len(tokens):
                    raise ParseError(f"{path}: pin {name} has no orientation")
                for layer, box in shapes:
                    rect = transform(box, point, tokens[index])
                    placed.append((layer, tuple(round((value - origin[axis % 2]) * scale)
                                                for axis, value in enumerate(rect))))
                shapes = []
            index += 1
        pins[name] = placed
    if int(count.group(1)) != len(pins):
        raise ParseError(f"{path}: PINS says {count.group(1)}, {len(pins)} read")
    return pins


# ------------------------------------------------------------------------------
#  Pin plan
# ------------------------------------------------------------------------------
def tcl_lines(path):
    """Lines of a Tcl file with continuations joined, comments dropped."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]


def bracket_word(text, start):
    """The bracketed word that starts at text[start], and the index after it."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return text[start:index + 1], index + 1
    raise ParseError(f"unbalanced brackets in '{text}'")


def read_pin_plan(path, bases):
    """Side of each port base name, layer of each side, and the track settings."""
    lines = tcl_lines(path)
    numbers = {}
    layers = {}
    sides = {}
    used = {}
    for number, line in enumerate(lines):
        match = re.fullmatch(r"set\s+(track_pitch|track_offset|pin_depth)\s+(\S+)", line)
        if match:
            numbers[match.group(1)] = to_nm(match.group(2))
        match = re.match(r"(north|south|west|east)\s*\{\s*place_pin\b.*?-layer\s+(\S+)", line)
        if match:
            layers[match.group(1)] = match.group(2)
        if not line.startswith("spread_pins "):
            continue
        rest = line[len("spread_pins "):].lstrip()
        if rest.startswith("["):
            argument, end = bracket_word(rest, 0)
            text = argument
        else:
            match = re.match(r"\$(\w+)", rest)
            if not match:
                raise ParseError(f"{path}: cannot parse '{line}'")
            variable, end = match.group(1), match.end()
            # The list is whatever set or lappend put in the variable since its last use.
            first = used.get(variable, 0)
            text = " ".join(earlier for earlier in lines[first:number]
                            if re.match(rf"(set|lappend)\s+{variable}\b", earlier))
            used[variable] = number + 1
        side = rest[end:].split()[0] if rest[end:].split() else ""
        if side not in SIDES:
            raise ParseError(f"{path}: no side in '{line}'")
        for word in re.findall(r"[A-Za-z_]\w*", text):
            if word in bases:
                sides.setdefault(word, set()).add(side)
    missing = [name for name in ("track_pitch", "track_offset", "pin_depth") if name not in numbers]
    if missing or set(layers) != set(SIDES):
        raise ParseError(f"{path}: settings {missing} or side layers {sorted(layers)} not found")
    return sides, layers, numbers


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = []
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read()))
    position = 0

    def current():
        if position >= len(tokens):
            raise ParseError(f"{path}: file ends inside a group")
        return tokens[position]

    def expect(token):
        nonlocal position
        if current() != token:
            raise ParseError(f"{path}: expected '{token}', found '{current()}' at token {position}")
        position += 1

    def arguments():
        nonlocal position
        expect("(")
        values = []
        while current() != ")":
            if current() != ",":
                values.append(current())
            position += 1
        position += 1
        return values

    def body(group):
        nonlocal position
        while True:
            name = current()
            if name == "}":
                position += 1
                return
            position += 1
            if current() == ":":
                position += 1
                group.attributes[name] = current()
                position += 1
                # The model writer leaves out some semicolons.
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif current() == "(":
                values = arguments()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    group.complex.append((name, values))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ParseError(f"{path}: cannot parse '{name} {current()}' at token {position}")

    if not tokens or tokens[0] != "library":
        raise ParseError(f"{path}: no library group")
    position = 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    if position != len(tokens):
        raise ParseError(f"{path}: text after the library group")
    return library


def numbers_of(values):
    try:
        return [float(value) for text in values for value in text.split(",") if value.strip()]
    except ValueError as error:
        raise ParseError(f"table value: {error}")


class Table:
    def __init__(self, group, templates):
        self.variables = []
        self.indices = []
        template = templates.get(group.arguments[0]) if group.arguments else None
        if template is not None:
            for axis in (1, 2):
                if f"variable_{axis}" in template.attributes:
                    self.variables.append(template.attributes[f"variable_{axis}"])
            self.indices = [numbers_of(values) for name, values in template.complex if name.startswith("index_")]
        own = [numbers_of(values) for name, values in group.complex if name.startswith("index_")]
        if own:
            self.indices = own
        values = [values for name, values in group.complex if name == "values"]
        if not values:
            raise ParseError(f"table {group.kind} without values")
        self.rows = [numbers_of([row]) for row in values[0]]
        if group.arguments and group.arguments[0] != "scalar" and template is None:
            raise ParseError(f"table template {group.arguments[0]} not defined")

    def at_load(self, load):
        """Values across the other axes at the given output load."""
        if "total_output_net_capacitance" not in self.variables:
            return [value for row in self.rows for value in row]
        axis = self.variables.index("total_output_net_capacitance")
        loads = self.indices[axis]
        if len(self.variables) == 1:
            lines = [[value for row in self.rows for value in row]]
        elif axis == 1:
            lines = self.rows
        else:
            lines = [list(column) for column in zip(*self.rows)]
        return [interpolate(loads, line, load) for line in lines]


def interpolate(points, values, at):
    if len(points) != len(values):
        raise ParseError("table index and values differ in length")
    if len(points) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(points, at), 1), len(points) - 1)
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def liberty_pins(library, design):
    """{pin: {direction, clock, arcs: [(related, type, {table kind: Table})]}} of the design's cell."""
    if library.attributes.get("time_unit") != "1ps":
        raise ParseError(f"time_unit {library.attributes.get('time_unit')}, expected 1ps")
    load_units = [values for name, values in library.complex if name == "capacitive_load_unit"]
    if not load_units or [value.lower() for value in load_units[0]] not in (["1", "ff"], ["1.0", "ff"]):
        raise ParseError(f"capacitive_load_unit {load_units}, expected (1,fF)")
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.arguments == [design]]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {design}")
    pins = {}

    def collect(group, inherited):
        for child in group.groups:
            if child.kind == "bus":
                collect(child, child.attributes.get("direction", inherited))
            elif child.kind == "pin":
                arcs = []
                for timing in child.find("timing"):
                    tables = {table.kind: Table(table, templates) for table in timing.groups}
                    arcs.append((timing.attributes.get("related_pin", ""),
                                 timing.attributes.get("timing_type", "combinational"), tables))
                for name in child.arguments:
                    pins[name] = {"direction": child.attributes.get("direction", inherited),
                                  "clock": child.attributes.get("clock") == "true", "arcs": arcs}

    collect(cells[0], None)
    return pins


# ------------------------------------------------------------------------------
#  Port budgets from the SDC
# ------------------------------------------------------------------------------
def tcl_words(text):
    """Words of one Tcl command, braces and quotes removed from whole words."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        expanded = text.startswith("{*}", index)
        if expanded:
            index += 3
        opener = text[index] if index < len(text) else ""
        if opener in "{[\"":
            closer = {"{": "}", "[": "]", '"': '"'}[opener]
            depth = 0
            while index < len(text):
                character = text[index]
                if character == "\\":
                    index += 2
                    continue
                if opener != '"' and character == opener:
                    depth += 1
                elif character == closer and (opener != '"' or index > start + (3 if expanded else 0)):
                    depth -= 1
                    if depth <= 0:
                        index += 1
                        break
                index += 1
        while index < len(text) and not text[index].isspace():
            index += 1
        word = text[start:index]
        if not expanded and len(word) > 1 and word[0] in "{\"" and word[-1] in "}\"":
            word = word[1:-1]
        words.append(word)
    return words


def sdc_statements(path):
    """Commands of an SDC file with their line numbers, continuations joined."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    statement, first = "", 0
    for number, line in enumerate(lines, 1):
        if not statement and (not line.strip() or line.strip().startswith("#")):
            continue
        if not statement:
            first = number
        statement += " " + line.rstrip("\\")
        depth = statement.count("{") - statement.count("}") + statement.count("[") - statement.count("]")
        if depth > 0 or line.endswith("\\"):
            continue
        yield first, statement.strip()
        statement = ""
    if statement:
        raise ParseError(f"{path}:{first}: command not closed")


def port_pattern(pattern):
    # In a port pattern the brackets of a bus bit are literal.
    return re.compile("".join(".*" if character == "*" else re.escape(character) for character in pattern) + r"\Z")


def object_ports(word, variables, ports, where):
    if word.startswith("$"):
        name = word[1:]
        if name not in variables or variables[name][0] != "ports":
            raise ParseError(f"{where}: ${name} is no port list")
        return variables[name][1]
    match = re.fullmatch(r"\[get_ports\s+(.*)\]", word, re.S)
    if match:
        found = []
        for pattern in tcl_words(match.group(1))[0].split() if match.group(1).strip().startswith("{") \
                else match.group(1).split():
            matched = [port for port in ports if port_pattern(pattern).match(port)]
            if not matched:
                raise ParseError(f"{where}: {pattern} matches no port")
            found.extend(matched)
        return found
    if word == "[all_outputs]":
        return [port for port, direction in ports.items() if direction == "output"]
    if word == "[all_inputs]":
        return [port for port, direction in ports.items() if direction == "input"]
    raise ParseError(f"{where}: cannot read the objects '{word}'")


IGNORED = {"set_timing_derate", "set_driving_cell", "set_false_path", "source"}


def read_budgets(path, ports):
    clocks = {}
    variables = {}
    uncertainty = {}
    budgets = {}
    exempt = {}
    load = None
    for number, statement in sdc_statements(path):
        where = f"{path}:{number}"
        words = tcl_words(statement)
        command = words[0]
        if command == "set_units":
            if words[1:] != ["-time", "ps", "-capacitance", "fF"]:
                raise ParseError(f"{where}: units {' '.join(words[1:])}, expected ps and fF")
        elif command == "create_clock":
            options = dict(zip(words[1:-1:2], words[2:-1:2]))
            period = float(options["-period"])
            waveform = [float(value) for value in options.get("-waveform", f"0 {period / 2}").split()]
            source = object_ports(words[-1], variables, ports, where)
            clocks[options["-name"]] = {"period": period, "rise": waveform[0], "fall": waveform[1],
                                        "port": source[0]}
            for port in source:
                exempt[port] = f"clock {options['-name']}"
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"\[get_clocks\s+(\w+)\]", words[-1])
            if not match:
                raise ParseError(f"{where}: uncertainty on '{words[-1]}', not on a clock")
            kinds = [kind for kind in ("setup", "hold") if f"-{kind}" in words] or ["setup", "hold"]
            for kind in kinds:
                uncertainty[(match.group(1), kind)] = float(words[-2])
        elif command == "set_case_analysis":
            for port in object_ports(words[2], variables, ports, where):
                exempt[port] = f"case analysis {words[1]}"
        elif command == "set_load":
            if words[-1] != "[all_outputs]":
                raise ParseError(f"{where}: a load on '{words[-1]}' is not read")
            load = float(words[1])
        elif command == "set" and len(words) == 3:
            match = re.fullmatch(r"\[at_mean_arrival\s+(\w+)\]", words[2])
            if match:
                variables[words[1]] = ("clock", match.group(1))
            elif words[2].startswith("[get_ports"):
                variables[words[1]] = ("ports", object_ports(words[2], variables, ports, where))
            else:
                variables[words[1]] = ("other", words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            clock = None
            values = {}
            index = 1
            while index < len(words) - 1:
                word = words[index]
                if word.startswith("{*}$"):
                    kind, value = variables.get(word[4:], (None, None))
                    if kind != "clock":
                        raise ParseError(f"{where}: {word} is not an at_mean_arrival result")
                    clock = value
                elif word == "-clock":
                    clock = words[index + 1]
                    index += 1
                elif word == "-reference_pin":
                    index += 1
                elif word in ("-max", "-min"):
                    values[word[1:]] = float(words[index + 1])
                    index += 1
                elif re.fullmatch(r"-?[\d.]+", word) and not values:
                    values = {"max": float(word), "min": float(word)}
                elif word != "-add_delay":
                    raise ParseError(f"{where}: option {word} is not read")
                index += 1
            if clock not in clocks or not values:
                raise ParseError(f"{where}: no clock or no delay")
            direction = "input" if command == "set_input_delay" else "output"
            for port in object_ports(words[-1], variables, ports, where):
                if ports[port] != direction:
                    raise ParseError(f"{where}: {command} on {direction} {port}, which is an {ports[port]}")
                entry = budgets.setdefault(port, {"direction": direction, "clocks": {}})
                entry["clocks"].setdefault(clock, {}).update(values)
        elif command == "set_max_delay":
            if "-from" in words:
                source = words[words.index("-from") + 1]
                if source.startswith("$") and variables.get(source[1:], ("",))[0] == "ports":
                    for port in variables[source[1:]][1]:
                        exempt[port] = f"set_max_delay {words[1]}"
        elif command not in IGNORED:
            raise ParseError(f"{where}: command {command} is not read")
    if not clocks or not budgets or load is None:
        raise ParseError(f"{path}: no clocks, no port delays or no set_load")
    return clocks, uncertainty, budgets, exempt, load


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["clock", "mean_arrival_ps"]:
        raise ParseError(f"{path}: header 'clock mean_arrival_ps' missing")
    for fields in lines[1:]:
        if len(fields) != 2:
            raise ParseError(f"{path}: cannot parse '{' '.join(fields)}'")
        arrivals[fields[0]] = float(fields[1])
    return arrivals


# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
def check_lef(results, size, pins, ports, plan, layers, numbers):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = [port for port in ports if port not in signal]
    extra = [name for name in signal if name not in ports]
    direction = [f"{port} {ports[port]} in the netlist, {signal[port]['direction']} in the LEF"
                 for port in ports if port in signal and signal[port]["direction"] != ports[port]]
    results.add("netlist ports have LEF pins", not missing and not extra and not direction,
                listed([f"{port} has no LEF pin" for port in missing] +
                       [f"LEF pin {name} is no port" for name in extra] + direction)
                if missing or extra or direction else f"{len(ports)} ports, each a LEF pin of the same direction")

    wrong_side, wrong_layer, off_track, unplanned = [], [], [], []
    counts = {side: 0 for side in SIDES}
    for name in sorted(signal):
        shapes = signal[name]["shapes"]
        base = re.sub(r"\[\d+\]$", "", name)
        planned = plan.get(base, set())
        if len(planned) != 1:
            unplanned.append(f"{name}: pin plan gives {sorted(planned) or 'no side'}")
            continue
        side = next(iter(planned))
        if len(shapes) != 1:
            wrong_side.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, rect = shapes[0]
        edges = edge_of(rect, size)
        if edges != [side]:
            wrong_side.append(f"{name} on {edges or 'no edge'}, planned {side}")
        else:
            counts[side] += 1
        if layer != layers[side]:
            wrong_layer.append(f"{name} on {layer}, {side} pins on {layers[side]}")
        along = (rect[0] + rect[2]) / 2 if side in ("north", "south") else (rect[1] + rect[3]) / 2
        depth = rect[3] - rect[1] if side in ("north", "south") else rect[2] - rect[0]
        steps = (along - numbers["track_offset"]) / numbers["track_pitch"]
        if abs(steps - round(steps)) * numbers["track_pitch"] > TOLERANCE_NM or \
                abs(depth - numbers["pin_depth"]) > TOLERANCE_NM:
            off_track.append(f"{name} centre {along / 1000:.3f} um, depth {depth / 1000:.3f} um")
    results.add("LEF pin sides", not wrong_side and not unplanned,
                listed(unplanned + wrong_side) if wrong_side or unplanned else
                ", ".join(f"{counts[side]} {side}" for side in SIDES) + " as in flow/pins.tcl")
    results.add("LEF pin layers", not wrong_layer,
                listed(wrong_layer) if wrong_layer else
                ", ".join(f"{side} {layers[side]}" for side in SIDES))
    results.add("LEF pins on tracks", not off_track,
                listed(off_track) if off_track else
                f"centres on {numbers['track_offset'] / 1000:g} + n x {numbers['track_pitch'] / 1000:g} um, "
                f"{numbers['pin_depth'] / 1000:g} um deep")


def check_def(results, pins, placed):
    differ = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in placed:
            differ.append(f"{name} not in the DEF")
        elif sorted(pin["shapes"]) != sorted(placed[name]):
            differ.append(f"{name} LEF {pin['shapes']}, DEF {placed[name]}")
    results.add("LEF pins equal the DEF's", not differ,
                listed(differ, 3) if differ else "every signal pin on the same layer and rectangle")


def edge_times(clock, edge):
    """Time of an edge after the rising edge at which input and output delays count."""
    offset = (clock["fall"] - clock["rise"]) % clock["period"] if edge == "falling" else 0.0
    return offset


def check_liberty(results, corner, pins, ports, clocks, uncertainty, budgets, exempt, load, arrivals):
    missing_pins = [port for port in ports if port not in pins or pins[port]["direction"] != ports[port]]
    not_clocks = [clock["port"] for clock in clocks.values()
                  if clock["port"] in pins and not pins[clock["port"]]["clock"]]
    results.add(f"Liberty pins at {corner}", not missing_pins and not not_clocks,
                listed([f"{port} missing or of another direction" for port in missing_pins] +
                       [f"{port} not a clock" for port in not_clocks])
                if missing_pins or not_clocks else f"{len(ports)} pins, clocks {sorted(c['port'] for c in clocks.values())}")

    port_clock = {clock["port"]: name for name, clock in clocks.items()}
    margins = {kind: [] for kind in ("input setup", "input hold", "output setup", "output hold")}
    problems = []
    for port in sorted(budgets):
        budget = budgets[port]
        arcs = pins.get(port, {}).get("arcs", [])
        judged = {"setup": 0, "hold": 0, "edge": 0}
        for related, kind, tables in arcs:
            clock_name = port_clock.get(related)
            if clock_name not in budget["clocks"]:
                problems.append(f"{port}: {kind} arc from {related}, budget against {sorted(budget['clocks'])}")
                continue
            clock = clocks[clock_name]
            delays = budget["clocks"][clock_name]
            if clock_name not in arrivals:
                raise ParseError(f"no mean arrival of {clock_name} at {corner}")
            latency = arrivals[clock_name]
            period = clock["period"]
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            if budget["direction"] == "input" and match:
                values = [value for name in ("rise_constraint", "fall_constraint") if name in tables
                          for value in tables[name].at_load(load)]
                if not values:
                    problems.append(f"{port}: {kind} arc without constraint tables")
                    continue
                capture = edge_times(clock, match.group(2)) or period
                if match.group(1) == "setup":
                    bound = capture - delays.get("max", 0.0) - latency - uncertainty.get((clock_name, "setup"), 0.0)
                    margins["input setup"].append((bound - max(values), port, max(values), bound))
                else:
                    bound = delays.get("min", 0.0) + latency - (capture - period) - \
                        uncertainty.get((clock_name, "hold"), 0.0)
                    margins["input hold"].append((bound - max(values), port, max(values), bound))
                judged[match.group(1)] += 1
            elif budget["direction"] == "output" and kind in ("rising_edge", "falling_edge"):
                launch = edge_times(clock, kind.split("_")[0])
                delays_at_load = [value for name in ("cell_rise", "cell_fall") if name in tables
                                  for value in tables[name].at_load(load)]
                if not delays_at_load:
                    problems.append(f"{port}: {kind} arc without delay tables")
                    continue
                bound = period - launch + latency - delays.get("max", 0.0) - \
                    uncertainty.get((clock_name, "setup"), 0.0)
                margins["output setup"].append((bound - max(delays_at_load), port, max(delays_at_load), bound))
                bound = latency - delays.get("min", 0.0) + uncertainty.get((clock_name, "hold"), 0.0) - launch
                margins["output hold"].append((min(delays_at_load) - bound, port, min(delays_at_load), bound))
                judged["edge"] += 1
            else:
                problems.append(f"{port}: {kind} arc is not judged against a port budget")
        if budget["direction"] == "input" and (not judged["setup"] or not judged["hold"]):
            problems.append(f"{port}: {judged['setup']} setup and {judged['hold']} hold arcs")
        if budget["direction"] == "output" and not judged["edge"]:
            problems.append(f"{port}: no clock-to-output arc")
    results.add(f"arcs at budgeted ports at {corner}", not problems,
                listed(problems) if problems else f"{len(budgets)} ports, each with its arcs to its clock")

    for kind, rows in margins.items():
        failing = sorted(row for row in rows if row[0] < 0)
        worst = min(rows) if rows else None
        relation = "at least" if kind == "output hold" else "at most"
        if worst is None:
            results.add(f"{kind} at {corner}", False, "no arc judged")
        elif failing:
            results.add(f"{kind} at {corner}", False,
                        f"{len(failing)} of {len(rows)} arcs outside the budget: " +
                        listed(f"{port} {value:.1f} ps, {relation} {bound:.1f}" for _, port, value, bound in failing))
        else:
            results.add(f"{kind} at {corner}", True,
                        f"{len(rows)} arcs, worst margin {worst[0]:.1f} ps at {worst[1]} "
                        f"({worst[2]:.1f} ps, {relation} {worst[3]:.1f})")

    for name, clock in sorted(clocks.items()):
        tree = [value for related, kind, tables in pins.get(clock["port"], {}).get("arcs", [])
                if kind in ("min_clock_tree_path", "max_clock_tree_path")
                for table in tables.values() for value in table.at_load(load)]
        if tree:
            results.note(f"{name} insertion at {corner}", f"{min(tree):.1f} to {max(tree):.1f} ps over the clock tree "
                         f"path arcs, mean arrival {arrivals.get(name, float('nan')):.1f} ps")

    unjudged = sorted(port for port in ports if port not in budgets and port in pins and pins[port]["arcs"]
                      and exempt.get(port, "").startswith("set_max_delay"))
    if unjudged:
        results.note(f"no budget at {corner}", f"arcs of {', '.join(unjudged)} not judged (bounded by "
                     f"{exempt[unjudged[0]]} in the SDC)")


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("views_dir")
    parser.add_argument("--design", default="gerenuk_cpe")
    parser.add_argument("--def", dest="def_path", help="DEF of the final database, for the pin positions")
    parser.add_argument("--lef", help="default VIEWS_DIR/DESIGN.lef")
    parser.add_argument("--netlist", help="default VIEWS_DIR/DESIGN.v")
    parser.add_argument("--lib-ss", help="default VIEWS_DIR/DESIGN_ss.lib")
    parser.add_argument("--lib-ff", help="default VIEWS_DIR/DESIGN_ff.lib")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--pins", default=os.path.join(ROOT, "flow", "pins.tcl"))
    args = parser.parse_args()

    def view(option, suffix):
        return option or os.path.join(args.views_dir, args.design + suffix)

    results = Results(34)
    libraries = {"ss": view(args.lib_ss, "_ss.lib"), "ff": view(args.lib_ff, "_ff.lib")}

    def attempt(label, function, *inputs):
        try:
            return function(*inputs)
        except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
            results.add(label, False, f"cannot read: {error}")
            return None

    ports = attempt("netlist", read_netlist, view(args.netlist, ".v"), args.design)
    if ports is None:
        return results.summary()
    results.add("netlist", True, f"{len(ports)} ports in {view(args.netlist, '.v')}")

    lef = attempt("LEF", read_lef, view(args.lef, ".lef"), args.design)
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    plan = attempt("pin plan", read_pin_plan, args.pins, bases)
    if lef is not None and plan is not None:
        size, pins = lef
        results.add("LEF", True, f"{len(pins)} pins, {size[0] / 1000:g} x {size[1] / 1000:g} um")
        check_lef(results, size, pins, ports, *plan)
        if args.def_path:
            placed = attempt("DEF pins", read_def_pins, args.def_path)
            if placed is not None:
                check_def(results, pins, placed)
        else:
            results.note("LEF pins equal the DEF's", "not compared, no --def given")

    budgets = attempt("port budgets", read_budgets, args.sdc, ports)
    if budgets is None:
        return results.summary()
    clocks, uncertainty, port_budgets, exempt, load = budgets
    unbudgeted = [port for port in ports if port not in port_budgets and port not in exempt]
    results.add("port budgets", not unbudgeted,
                f"{len(unbudgeted)} ports without a budget: {listed(unbudgeted)}" if unbudgeted else
                f"{len(port_budgets)} ports from {os.path.relpath(args.sdc, ROOT)} at {load:g} fF; none for " +
                ", ".join(f"{port} ({reason})" for port, reason in sorted(exempt.items())))

    for corner in CORNERS:
        library = attempt(f"Liberty at {corner}", read_liberty, libraries[corner])
        pins = attempt(f"Liberty at {corner}", liberty_pins, library, args.design) if library else None
        arrivals = attempt(f"mean arrivals at {corner}", read_arrivals, view(None, f"_{corner}.arrival"))
        if pins is None or arrivals is None:
            continue
        results.add(f"Liberty at {corner}", True, libraries[corner])
        try:
            check_liberty(results, corner, pins, ports, clocks, uncertainty, port_budgets, exempt, load, arrivals)
        except (ParseError, ValueError, KeyError) as error:
            results.add(f"budgets at {corner}", False, f"could not run: {error}")
    return results.summary()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash fails the check
        print(f"FAIL  {'check_views.py':<34} crashed: {error!r}")
        sys.exit(1)
