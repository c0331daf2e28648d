#!/usr/bin/env python3
"""Power of a sign-off run by unit, register bank and clock."""

import argparse
import bisect
import collections
import math
import os
import re
import sys


class InputError(Exception):
    pass


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} not found: {path}")


# liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    __slots__ = ("kind", "args", "attrs", "lists", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.lists = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse_liberty(path):
    need_file(path, "Liberty file")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced '}}'")
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        if position + 1 >= count:
            raise InputError(f"{path}: statement cut off at '{token}'")
        follower = tokens[position + 1]
        if follower == ":":
            end = position + 2
            value = []
            while end < count and tokens[end] not in (";", "}"):
                value.append(tokens[end])
                end += 1
            stack[-1].attrs[token] = unquote(" ".join(value))
            position = end
            continue
        if follower == "(":
            end = position + 2
            args = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(unquote(tokens[end]))
                end += 1
            if end >= count:
                raise InputError(f"{path}: unclosed '(' after '{token}'")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                end += 1
            else:
                stack[-1].lists[token] = args
            position = end
            continue
        raise InputError(f"{path}: cannot parse near '{token} {follower}'")
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} group(s) left open")
    return root


class Table:
    def __init__(self, group):
        self.index_1 = [float(x) for x in ",".join(group.lists.get("index_1", [])).split(",") if x.strip()]
        self.index_2 = [float(x) for x in ",".join(group.lists.get("index_2", [])).split(",") if x.strip()]
        rows = [[float(x) for x in row.split(",") if x.strip()] for row in group.lists.get("values", [])]
        if not rows:
            raise InputError("power table without values")
        self.rows = rows

    def at(self, slew, load):
        if not self.index_1:
            return self.rows[0][0]
        if len(self.rows) == 1:
            return interpolate(self.index_1, self.rows[0], slew)
        column = [interpolate(self.index_2, row, load) for row in self.rows]
        return interpolate(self.index_1, column, slew)


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    weight = (point - low) / (high - low)
    return values[index - 1] + weight * (values[index] - values[index - 1])


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.capacitance = {}
        self.next_state = None
        self.state_names = ()
        self.sequential = False
        self.clock_gate = False
        self.gate_clock_pin = None
        self.macro = False
        self.leakage = 0.0
        self.power = collections.defaultdict(list)


def load_liberty(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find("library"):
            leakage_unit = library.attrs.get("leakage_power_unit", "1nW")
            match = re.fullmatch(r"(\d+(?:\.\d*)?)\s*([munp]?)W", leakage_unit)
            if not match:
                raise InputError(f"{path}: leakage_power_unit '{leakage_unit}' not understood")
            scale = float(match.group(1)) * {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "": 1.0}[match.group(2)]
            for group in library.find("cell"):
                cell = Cell(group.args[0])
                cell.leakage = float(group.attrs.get("cell_leakage_power", "0")) * scale
                cell.clock_gate = "clock_gating_integrated_cell" in group.attrs
                cell.macro = any(g.kind == "memory" for g in group.groups) or group.attrs.get("is_macro_cell") == "true" \
                    or "sram" in cell.name
                for sequential in group.find("ff") + group.find("latch"):
                    cell.sequential = True
                    cell.next_state = sequential.attrs.get("next_state") or sequential.attrs.get("data_in")
                    cell.state_names = tuple(sequential.args)
                pins = []
                for item in group.groups:
                    if item.kind == "pin":
                        pins.append((item, item))
                    elif item.kind == "bus":
                        for inner in item.find("pin") or [item]:
                            pins.append((item, inner))
                for outer, pin in pins:
                    name = re.sub(r"\[.*", "", outer.args[0])
                    direction = pin.attrs.get("direction", outer.attrs.get("direction"))
                    if direction == "input":
                        cell.inputs.append(name)
                    elif direction in ("output", "inout"):
                        cell.outputs.append(name)
                    if pin.attrs.get("clock", outer.attrs.get("clock")) == "true":
                        cell.clock_pins.add(name)
                    if pin.attrs.get("clock_gate_clock_pin") == "true":
                        cell.gate_clock_pin = name
                    if "function" in pin.attrs:
                        cell.functions[name] = pin.attrs["function"]
                    elif "state_function" in pin.attrs:
                        cell.functions[name] = pin.attrs["state_function"]
                    if "capacitance" in pin.attrs:
                        cell.capacitance[name] = float(pin.attrs["capacitance"])
                    for power in pin.find("internal_power"):
                        entry = {"when": power.attrs.get("when", ""), "related": power.attrs.get("related_pin", "")}
                        for edge in ("rise_power", "fall_power"):
                            tables = power.find(edge)
                            if tables:
                                entry[edge] = Table(tables[0])
                        cell.power[name].append(entry)
                cells[cell.name] = cell
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


# boolean functions as bit-parallel truth tables

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z_0-9\[\]]*|[!&|^*+()']|[01])")
function_cache = {}


def compile_function(text):
    if text in function_cache:
        return function_cache[text]
    pieces = []
    names = set()
    position = 0
    stripped = text.strip()
    previous_operand = False
    while position < len(stripped):
        match = FUNCTION_TOKEN.match(stripped, position)
        if not match:
            raise InputError(f"cannot parse Liberty function '{text}'")
        token = match.group(1)
        position = match.end()
        operand = token[0].isalpha() or token[0] == "_" or token in "01" or token == "("
        if previous_operand and (operand or token == "!"):
            pieces.append("&")
        if token in ("&", "*"):
            pieces.append("&")
        elif token in ("|", "+"):
            pieces.append("|")
        elif token == "^":
            pieces.append("^")
        elif token == "!":
            pieces.append("~")
        elif token == "'":
            pieces[-1] = f"(~{pieces[-1]})"
        elif token in "()":
            pieces.append(token)
        elif token == "0":
            pieces.append("ZERO")
        elif token == "1":
            pieces.append("ONE")
        else:
            names.add(token)
            pieces.append(f"v['{token}']")
        previous_operand = token[0].isalnum() or token[0] == "_" or token in (")", "'")
    code = compile("".join(pieces), text, "eval")
    function_cache[text] = (code, names)
    return code, names


def evaluate(text, values, mask):
    code, names = compile_function(text)
    missing = names - values.keys()
    if missing:
        raise KeyError(sorted(missing)[0])
    return eval(code, {"ZERO": 0, "ONE": mask}, {"v": values}) & mask


# netlist

class Instance:
    __slots__ = ("name", "cell", "pins", "unit", "bank", "kind", "root")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.unit = None
        self.bank = None
        self.kind = None
        self.root = None


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+(\[)", r"\1", text).strip()


def split_expression(text, vectors, where):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"{where}: unclosed concatenation '{text[:60]}'")
        bits = []
        for piece in split_top(text[1:-1]):
            bits.extend(split_expression(piece, vectors, where))
        return bits
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ_]+", text):
        width, value = text.split("'")
        base = 2 if value[0] in "bB" else 16
        digits = value[1:].replace("_", "")
        number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return [f"const{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = clean_name(text)
    if not re.fullmatch(r"\S+", name):
        raise InputError(f"{where}: cannot parse connection '{text[:60]}'")
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(character)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def statements(text):
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            yield text[start:position]
            start = position + 1
        position += 1
    if text[start:].strip():
        yield text[start:]


def read_netlist(path):
    need_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", "", text)
    ports = {}
    vectors = {}
    instances = {}
    module = None
    for number, statement in enumerate(statements(text)):
        body = statement.strip()
        if not body:
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if not body:
                continue
        if body.startswith("module"):
            if module is not None:
                raise InputError(f"{path}: more than one module, a flat netlist is needed")
            module = body.split()[1].split("(")[0]
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", body, re.S)
        if declaration:
            for name in declaration.group(5).split(","):
                name = clean_name(name)
                if not name:
                    continue
                if declaration.group(2):
                    vectors[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    ports[name] = declaration.group(1)
            continue
        if body.startswith("assign"):
            raise InputError(f"{path}: assign statements are not supported: '{body[:80]}'")
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", body, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse statement {number}: '{body[:80]}'")
        cell, name, connections = match.group(1), clean_name(match.group(2)), match.group(3)
        pins = {}
        for piece in split_top(connections):
            piece = piece.strip()
            pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", piece, re.S)
            if not pin:
                raise InputError(f"{path}: cannot parse connection '{piece[:60]}' of {name}")
            pins[pin.group(1)] = split_expression(pin.group(2), vectors, f"{path}: {name}")
        if name in instances:
            raise InputError(f"{path}: instance {name} appears twice")
        instances[name] = Instance(name, cell, pins)
    if module is None:
        raise InputError(f"{path}: no module")
    expanded = {}
    for name, direction in ports.items():
        if name in vectors:
            for bit in split_expression(name, vectors, path):
                expanded[bit] = direction
        else:
            expanded[name] = direction
    return expanded, instances


# power table and activity

def read_table(path):
    need_file(path, "power table")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: header is {header}, expected {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6: '{line.strip()[:80]}'")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in '{line.strip()[:80]}'")
            if any(math.isnan(x) or x < -1e-3 for x in values):
                raise InputError(f"{path}:{number}: impossible value in '{line.strip()[:80]}'")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9) + 1e-15:
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values[3])
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity"
    " [get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "}",
]


def read_activity(path):
    need_file(path, "activity file")
    activity = {}
    trailer = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line:
                continue
            if trailer or line.startswith("foreach"):
                trailer.append(line)
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse '{line[:80]}'")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in '{line[:80]}'")
            if rate < 0 or not 0 <= probability <= 1:
                raise InputError(f"{path}:{number}: impossible activity in '{line[:80]}'")
            activity[match.group(1).replace("\\", "")] = (rate, probability)
    if trailer and trailer != ACTIVITY_TRAILER:
        raise InputError(f"{path}: the code after the activity list is not the expected loop")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


# analysis

PHYSICAL_ONLY = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|fakediode)_\d+$")
CLOCK_CONTROL = re.compile(r"u_clkctl_")


def unit_of_name(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    if CLOCK_CONTROL.match(head):
        return "clock control"
    return head


def bank_of_name(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


class Design:
    def __init__(self, args):
        self.args = args
        self.cells = load_liberty(args.liberty)
        self.table = read_table(os.path.join(args.power, "instances.tsv"))
        self.activity = read_activity(args.activity)
        self.ports, self.instances = read_netlist(args.netlist)
        self.notes = []
        self.check_instances()
        self.connect()
        self.classify()
        self.trace_clocks()
        self.assign_units()

    def check_instances(self):
        physical = 0
        physical_power = 0.0
        for name, (cell, power) in self.table.items():
            instance = self.instances.get(name)
            if instance is None:
                if PHYSICAL_ONLY.match(cell):
                    physical += 1
                    physical_power += power
                    continue
                raise InputError(f"instance {name} ({cell}) of the power table is not in the netlist")
            if instance.cell != cell:
                raise InputError(f"instance {name} is {cell} in the power table and {instance.cell} in the netlist")
            if cell not in self.cells:
                raise InputError(f"cell {cell} of {name} is in no Liberty file")
        missing = [name for name, instance in self.instances.items()
                   if name not in self.table and not PHYSICAL_ONLY.match(instance.cell)]
        if missing:
            raise InputError(f"{len(missing)} netlist instances are not in the power table, first {missing[0]}")
        self.physical = (physical, physical_power)

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for instance in self.instances.values():
            cell = self.cells.get(instance.cell)
            if cell is None:
                continue
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pin in cell.outputs:
                        self.driver[net] = (instance.name, pin)
                    else:
                        self.loads[net].append((instance.name, pin))

    def classify(self):
        for instance in self.instances.values():
            cell = self.cells[instance.cell]
            if cell.macro:
                instance.kind = "macro"
            elif cell.clock_gate:
                instance.kind = "gate"
            elif cell.sequential:
                instance.kind = "register"
            else:
                instance.kind = "logic"

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}" if instance != "port" else pin
        return self.activity.get(key)

    def net_activity(self, net):
        source = self.driver.get(net)
        if source:
            found = self.pin_activity(*source)
            if found:
                return found
        for load in self.loads.get(net, []):
            found = self.pin_activity(*load)
            if found:
                return found
        return None

    def trace_clocks(self):
        # every clock pin of a register or macro is a sink, traced back to its port
        self.sinks = []
        self.clock_cells = set()
        root_of_net = {}

        def root(net, path):
            if net in root_of_net:
                return root_of_net[net]
            if net in path:
                raise InputError(f"clock loop through net {net}")
            path.add(net)
            source = self.driver.get(net)
            if source is None:
                result = "undriven"
            elif source[0] == "port":
                result = source[1]
            else:
                instance = self.instances[source[0]]
                cell = self.cells[instance.cell]
                if instance.kind == "gate":
                    self.clock_cells.add(instance.name)
                    result = root(instance.pins[cell.gate_clock_pin][0], path)
                elif instance.kind == "logic":
                    self.clock_cells.add(instance.name)
                    inputs = [pin for pin in cell.inputs if pin in instance.pins and instance.pins[pin]]
                    if instance.cell.startswith("sky130_fd_sc_hd__mux2"):
                        inputs = [pin for pin in inputs if pin != "S"]
                    if not inputs:
                        self.clock_cells.discard(instance.name)
                        result = "constant"
                    else:
                        roots = {root(instance.pins[pin][0], path) for pin in inputs}
                        # a test clock on a clock mux is left out, the figures are for functional mode
                        functional = roots - set(self.args.test_clock)
                        result = "+".join(sorted(functional or roots))
                        if len(inputs) > 1:
                            self.notes.append(f"clock passes through {instance.cell} {instance.name} (roots {result})")
                else:
                    result = f"derived from {instance.name}"
            path.discard(net)
            root_of_net[net] = result
            return result

        for instance in self.instances.values():
            if instance.kind not in ("register", "macro"):
                continue
            cell = self.cells[instance.cell]
            for pin in sorted(cell.clock_pins):
                nets = instance.pins.get(pin) or []
                if not nets or nets[0].startswith("const"):
                    continue
                domain = root(nets[0], set())
                self.sinks.append((instance.name, pin, nets[0], domain))
                if instance.kind == "register":
                    instance.root = domain
        # buffers hung on a clock net with no register below them still carry the clock
        frontier = list(self.clock_cells)
        while frontier:
            name = frontier.pop()
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            for pin in cell.outputs:
                for net in instance.pins.get(pin, []):
                    for load, load_pin in self.loads.get(net, []):
                        if load in self.clock_cells or load not in self.instances:
                            continue
                        target = self.instances[load]
                        target_cell = self.cells[target.cell]
                        if target.kind == "logic" and len(target_cell.inputs) == 1 and target_cell.outputs:
                            self.clock_cells.add(load)
                            frontier.append(load)
                            for out_pin in target_cell.outputs:
                                for out_net in target.pins.get(out_pin, []):
                                    root_of_net.setdefault(out_net, root_of_net.get(net))
        for name in self.clock_cells:
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            outputs = [net for pin in cell.outputs for net in instance.pins.get(pin, [])]
            instance.root = root_of_net.get(outputs[0]) if outputs else None
            instance.kind = "clock"

    def sink_label(self, instance, pin):
        target = self.instances[instance]
        if target.kind == "macro":
            return f"{instance}.{pin}"
        return bank_of_name(instance)

    def assign_units(self):
        for instance in self.instances.values():
            instance.unit = unit_of_name(instance.name)
            if instance.kind in ("register", "macro"):
                instance.bank = bank_of_name(instance.name)
                if instance.unit is None:
                    instance.unit = "top"
        # clock cells take the units of the sinks below them
        direct = collections.defaultdict(collections.Counter)
        direct_banks = collections.defaultdict(collections.Counter)
        for name, pin, net, domain in self.sinks:
            source = self.driver.get(net)
            if source and source[0] in self.clock_cells:
                direct[source[0]][self.instances[name].unit] += 1
                direct_banks[source[0]][self.sink_label(name, pin)] += 1
        children = collections.defaultdict(set)
        for name in self.clock_cells:
            instance = self.instances[name]
            cell = self.cells[instance.cell]
            for pin in cell.outputs:
                for net in instance.pins.get(pin, []):
                    for load, _ in self.loads.get(net, []):
                        if load in self.clock_cells:
                            children[name].add(load)
        self.below = {}
        self.below_banks = {}

        def gather(name):
            if name in self.below:
                return
            units = collections.Counter(direct[name])
            banks = collections.Counter(direct_banks[name])
            for child in children[name]:
                gather(child)
                units.update(self.below[child])
                banks.update(self.below_banks[child])
            self.below[name] = units
            self.below_banks[name] = banks

        sys.setrecursionlimit(100000)
        for name in self.clock_cells:
            gather(name)
        self.leaf_cells = {name for name in self.clock_cells if direct[name]}
        self.direct_sinks = direct
        # logic without a unit in its name takes the unit most of its loads have
        pending = [i for i in self.instances.values() if i.unit is None and i.kind == "logic"]
        for direction in ("loads", "drivers"):
            changed = True
            while pending and changed:
                changed = False
                left = []
                for instance in pending:
                    votes = collections.Counter()
                    for neighbour in self.neighbours(instance, direction):
                        unit = self.instances[neighbour].unit if neighbour in self.instances else None
                        if unit and neighbour not in self.clock_cells:
                            votes[unit] += 1
                    if votes:
                        instance.unit = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                        changed = True
                    else:
                        left.append(instance)
                pending = left
        for instance in pending:
            instance.unit = "top"

    def neighbours(self, instance, direction):
        cell = self.cells[instance.cell]
        pins = cell.outputs if direction == "loads" else cell.inputs
        for pin in pins:
            for net in instance.pins.get(pin, []):
                if direction == "loads":
                    for load, _ in self.loads.get(net, []):
                        yield load
                else:
                    source = self.driver.get(net)
                    if source:
                        yield source[0]

    # load fraction

    def clock_frequency(self, domain):
        found = self.activity.get(domain)
        if not found or found[0] <= 0:
            return None
        return found[0] / 2

    def hold_enable(self, instance):
        """Find a net that, at one value, makes the next state equal to Q."""
        cell = self.cells[instance.cell]
        if not cell.next_state or not cell.state_names:
            return None
        state = cell.state_names[0]
        q_nets = {net: False for net in instance.pins.get("Q", [])}
        q_nets.update({net: True for net in instance.pins.get("Q_N", [])})
        for depth in range(self.args.cone_depth + 1):
            leaves, expression = self.cone(instance, cell, depth, set(q_nets))
            if expression is None:
                return None
            others = sorted(net for net in leaves if net not in q_nets)
            if len(others) + 1 > self.args.cone_leaves:
                return None
            names = others + ["__q__"]
            size = 1 << len(names)
            mask = (1 << size) - 1
            values = {}
            for index, name in enumerate(names):
                pattern = 0
                for row in range(size):
                    if (row >> index) & 1:
                        pattern |= 1 << row
                values[name] = pattern
            for net, inverted in q_nets.items():
                values[net] = values["__q__"] ^ (mask if inverted else 0)
            try:
                result = expression(values, mask)
            except KeyError:
                return None
            hold = ~(result ^ values["__q__"]) & mask
            best = None
            for index, net in enumerate(others):
                for level in (0, 1):
                    rows = values[net] if level else (~values[net] & mask)
                    if rows & hold == rows:
                        found = self.net_activity(net)
                        if found is None:
                            raise InputError(f"no activity for the enable net {net} of {instance.name}")
                        share = found[1] if level == 0 else 1 - found[1]
                        if best is None or share < best[1]:
                            best = (net, share, level)
            if best:
                return best
        return None

    def cone(self, instance, cell, depth, q_nets):
        # the next-state function with its input pins expanded through logic to a depth
        functions = {}
        leaves = set()

        def expand(net, level):
            if net in q_nets or net.startswith("const"):
                if net.startswith("const"):
                    functions[net] = net
                else:
                    leaves.add(net)
                return
            source = self.driver.get(net)
            if level >= depth or source is None or source[0] == "port":
                leaves.add(net)
                return
            driver = self.instances[source[0]]
            if driver.kind != "logic":
                leaves.add(net)
                return
            driver_cell = self.cells[driver.cell]
            text = driver_cell.functions.get(source[1])
            if not text:
                leaves.add(net)
                return
            mapping = {}
            for pin in driver_cell.inputs:
                nets = driver.pins.get(pin) or []
                if not nets:
                    continue
                mapping[pin] = nets[0]
                expand(nets[0], level + 1)
            functions[net] = (text, mapping)

        pin_nets = {}
        for pin in cell.inputs:
            if pin in cell.clock_pins:
                continue
            nets = instance.pins.get(pin) or []
            if pin == "SCE":
                pin_nets[pin] = "const0"
                continue
            if not nets:
                continue
            pin_nets[pin] = nets[0]
            expand(nets[0], 0)

        def expression(values, mask):
            memo = {}

            def value(net):
                if net in memo:
                    return memo[net]
                if net == "const0":
                    result = 0
                elif net == "const1":
                    result = mask
                elif net in values:
                    result = values[net]
                else:
                    text, mapping = functions[net]
                    result = evaluate(text, {pin: value(source) for pin, source in mapping.items()}, mask)
                memo[net] = result
                return result

            inputs = {pin: value(net) for pin, net in pin_nets.items()}
            inputs[cell.state_names[0]] = values["__q__"]
            if len(cell.state_names) > 1:
                inputs[cell.state_names[1]] = ~values["__q__"] & mask
            return evaluate(cell.next_state, inputs, mask)

        return leaves, expression

    def load_fractions(self):
        result = {}
        for instance in self.instances.values():
            if instance.kind != "register":
                continue
            frequency = self.clock_frequency(instance.root) if instance.root else None
            q_activity = None
            for pin in ("Q", "Q_N"):
                if instance.pins.get(pin):
                    q_activity = self.pin_activity(instance.name, pin)
                    if q_activity:
                        break
            change = q_activity[0] / frequency if (q_activity and frequency) else None
            enable = self.hold_enable(instance)
            if enable:
                result[instance.name] = ("enable", enable[1], change, enable[0])
            elif change is not None:
                result[instance.name] = ("change", min(change, 1.0), change, None)
            else:
                result[instance.name] = ("none", None, None, None)
        return result


# cell energies

def pin_energy(cell, pin, slew, load=0.0, related=None):
    """Mean rise plus fall internal energy (pJ) of a pin over its when-conditions."""
    entries = [entry for entry in cell.power.get(pin, []) if related is None or entry["related"] in ("", related)]
    if not entries:
        raise InputError(f"{cell.name} has no internal power on {pin}")
    totals = []
    for entry in entries:
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            if edge in entry:
                total += entry[edge].at(slew, load)
        totals.append((entry["when"], total))
    return totals


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else 0.0


# report

def millis(watts):
    return watts * 1e3


def report(design, args):
    out = sys.stdout
    core_frequency = design.clock_frequency(args.core_clock)
    if core_frequency is None:
        raise InputError(f"no activity for the core clock {args.core_clock}")
    groups = collections.defaultdict(lambda: collections.defaultdict(float))
    banks = collections.defaultdict(lambda: collections.defaultdict(float))
    shared = [0, 0.0]
    for name, (cell, power) in design.table.items():
        instance = design.instances.get(name)
        if instance is None:
            groups["physical"]["logic"] += power
            continue
        if instance.kind == "clock":
            units = design.below.get(name)
            if not units:
                groups["top"]["clock"] += power
                continue
            total = sum(units.values())
            if len(units) > 1:
                shared[0] += 1
                shared[1] += power
            for unit, count in units.items():
                groups[unit]["clock"] += power * count / total
            bank_total = sum(design.below_banks[name].values())
            for bank, count in design.below_banks[name].items():
                banks[bank]["clock"] += power * count / bank_total
        elif instance.kind == "gate":
            groups[instance.unit or "top"]["clock"] += power
        elif instance.kind == "register":
            groups[instance.unit]["register"] += power
            banks[instance.bank]["register"] += power
            banks[instance.bank]["flops"] += 1
        elif instance.kind == "macro":
            groups[instance.unit]["macro"] += power
        else:
            groups[instance.unit]["logic"] += power

    stated = len([i for i in design.instances.values() if i.kind == "macro"]) * args.macro_stated_mw
    print("== power by unit (mW)", file=out)
    print(f"source: {args.power}/instances.tsv, activity {args.activity}", file=out)
    print("clock cells are given to units by the register and macro clock pins below them; "
          f"{shared[0]} clock cells ({millis(shared[1]):.3f} mW) drive more than one unit and are split by sink count",
          file=out)
    header = f"{'unit':<24}{'clock':>9}{'register':>10}{'logic':>9}{'macro':>9}{'total':>10}"
    print(header, file=out)
    totals = collections.defaultdict(float)
    order = sorted(groups, key=lambda unit: -sum(groups[unit].values()))
    for unit in order:
        row = groups[unit]
        for key in ("clock", "register", "logic", "macro"):
            totals[key] += row[key]
        print(f"{unit:<24}{millis(row['clock']):9.3f}{millis(row['register']):10.3f}{millis(row['logic']):9.3f}"
              f"{millis(row['macro']):9.3f}{millis(sum(row.values())):10.3f}", file=out)
    print(f"{'total':<24}{millis(totals['clock']):9.3f}{millis(totals['register']):10.3f}{millis(totals['logic']):9.3f}"
          f"{millis(totals['macro']):9.3f}{millis(sum(totals.values())):10.3f}", file=out)
    if stated:
        print(f"macro power stated outside Liberty: {stated:.3f} mW "
              f"({args.macro_stated_mw} mW per macro), total with it {millis(sum(totals.values())) + stated:.3f} mW",
              file=out)
    print(f"physical-only cells (fill, tap, decap) not in the netlist: {design.physical[0]}, "
          f"{millis(design.physical[1]):.4f} mW, counted as logic under 'physical'", file=out)
    for note in sorted(set(design.notes))[:20]:
        print(f"note: {note}", file=out)

    fractions = design.load_fractions()
    bank_info = collections.defaultdict(lambda: {"methods": collections.Counter(), "loads": [], "changes": [],
                                                 "domains": collections.Counter(), "cells": collections.Counter(),
                                                 "enables": collections.Counter()})
    for name, (method, share, change, net) in fractions.items():
        instance = design.instances[name]
        info = bank_info[instance.bank]
        info["methods"][method] += 1
        if share is not None:
            info["loads"].append(share)
        if change is not None:
            info["changes"].append(change)
        info["domains"][instance.root] += 1
        info["cells"][instance.cell.replace("sky130_fd_sc_hd__", "")] += 1
        if net:
            info["enables"][net] += 1

    print("", file=out)
    print("== register banks by clock plus register power (mW)", file=out)
    print("load: share of the domain's clock cycles in which the bank's enable is high (method enable: "
          "static probability of the net that holds the flop at its other value) or its value changes "
          "(method change: Q transitions per cycle); both are means over the bank's flops", file=out)
    print(f"{'bank':<52}{'flops':>6}{'clock':>8}{'register':>9}{'sum':>8}{'load':>7}{'change':>8}  "
          f"{'method':<20} {'domain':<9} enable nets", file=out)
    listed = sorted(banks, key=lambda bank: -(banks[bank]["clock"] + banks[bank]["register"]))
    limit = args.banks if args.banks > 0 else len(listed)
    for bank in listed[:limit]:
        row = banks[bank]
        info = bank_info.get(bank)
        if info:
            methods = "+".join(f"{key}" if len(info["methods"]) == 1 else f"{key}:{count}"
                               for key, count in sorted(info["methods"].items()))
            load = f"{mean(info['loads']):7.4f}" if info["loads"] else f"{'-':>7}"
            change = f"{mean(info['changes']):8.4f}" if info["changes"] else f"{'-':>8}"
            domain = ",".join(sorted(str(d) for d in info["domains"]))
            enables = len(info["enables"])
        else:
            methods, load, change, domain, enables = "macro pin", f"{'-':>7}", f"{'-':>8}", "", 0
        print(f"{bank:<52}{int(row['flops']):6d}{millis(row['clock']):8.3f}{millis(row['register']):9.3f}"
              f"{millis(row['clock'] + row['register']):8.3f}{load}{change}  {methods:<20} {domain:<9} {enables}",
              file=out)
    print(f"{len(listed)} banks, {min(limit, len(listed))} listed", file=out)

    if args.bank_table:
        with open(args.bank_table, "w") as handle:
            handle.write("bank\tflops\tclock_mw\tregister_mw\tload\tchange\tmethod\tdomain\tcells\n")
            for bank in listed:
                row = banks[bank]
                info = bank_info.get(bank)
                if not info:
                    continue
                handle.write("\t".join([
                    bank, str(int(row["flops"])), f"{millis(row['clock']):.5f}", f"{millis(row['register']):.5f}",
                    f"{mean(info['loads']):.5f}" if info["loads"] else "",
                    f"{mean(info['changes']):.5f}" if info["changes"] else "",
                    "+".join(f"{k}:{v}" for k, v in sorted(info["methods"].items())),
                    ",".join(sorted(str(d) for d in info["domains"])),
                    ",".join(f"{k}:{v}" for k, v in sorted(info["cells"].items())),
                ]) + "\n")

    sram_report(design, args, out)
    model = gate_report(design, args, out, core_frequency)
    candidate_report(design, args, out, fractions, model)


def sram_report(design, args, out):
    print("", file=out)
    print("== SRAM clock ports", file=out)
    print("energy per clock cycle (rise plus fall) from the Liberty internal_power of the clock pin; "
          "saving if the port clock is gated by its chip select: energy x frequency x share of cycles with "
          "the select high (inactive)", file=out)
    print(f"{'macro':<28}{'port':<6}{'domain':<10}{'pJ/cycle':>9}{'when-conditions':>17}{'now mW':>9}"
          f"{'P(csb=0)':>10}{'saving mW':>11}", file=out)
    total_now = 0.0
    total_saving = 0.0
    for instance in sorted((i for i in design.instances.values() if i.kind == "macro"), key=lambda i: i.name):
        cell = design.cells[instance.cell]
        for port in sorted(cell.clock_pins):
            select = "csb" + port[-1]
            energies = pin_energy(cell, port, args.slew)
            values = sorted({round(e, 6) for _, e in energies})
            net = instance.pins[port][0]
            domain = next((d for n, p, _, d in design.sinks if n == instance.name and p == port), "?")
            frequency = design.clock_frequency(domain)
            found = design.pin_activity(instance.name, select)
            if found is None or frequency is None:
                raise InputError(f"no activity for {instance.name}.{select} or its clock {domain}")
            active = 1 - found[1]
            energy = mean(e for _, e in energies)
            now = energy * 1e-12 * frequency
            saving = now * (1 - active)
            total_now += now
            total_saving += saving
            spread = "same" if len(values) == 1 else f"{values[0]}..{values[-1]}"
            tied = " (select tied high)" if found[0] == 0 and found[1] == 1 else ""
            print(f"{instance.name:<28}{port:<6}{domain:<10}{energy:9.3f}{len(energies):>4} {spread:<12}"
                  f"{millis(now):9.3f}{active:10.4f}{millis(saving):11.3f}{tied}", file=out)
    print(f"SRAM clock pin power {millis(total_now):.3f} mW, saving if every port is gated by its select "
          f"{millis(total_saving):.3f} mW", file=out)


def gate_report(design, args, out, frequency):
    print("", file=out)
    print("== clock gate cost and threshold", file=out)
    gate = design.cells.get(args.gate_cell)
    if gate is None:
        raise InputError(f"gate cell {args.gate_cell} is in no Liberty file")
    voltage = args.voltage
    # leaf clock cells of the run: power per register sink
    leaf_power = 0.0
    leaf_sinks = 0
    for name in design.leaf_cells:
        leaf_power += design.table[name][1]
        leaf_sinks += sum(design.below[name].values())
    leaf_per_sink = leaf_power / leaf_sinks / frequency * 1e12
    sink_load = args.gate_load
    gate_clock = mean(e for _, e in pin_energy(gate, gate.gate_clock_pin, args.slew))
    gate_out = mean(e for _, e in pin_energy(gate, "GCLK", args.slew, sink_load))
    gate_leak = gate.leakage / frequency * 1e12
    gate_cap = gate.capacitance.get(gate.gate_clock_pin, 0.0)
    gate_input_wire = gate_cap * voltage * voltage
    print(f"slew {args.slew} ns, gate output load {sink_load} pF, core clock {frequency / 1e6:.3f} MHz, "
          f"{voltage} V", file=out)
    print(f"{args.gate_cell}: CLK pin {gate_clock:.4f} pJ/cycle (every cycle), GCLK {gate_out:.4f} pJ/cycle "
          f"(open cycles), CLK pin load {gate_cap * 1e3:.2f} fF ({gate_input_wire:.4f} pJ/cycle to drive), "
          f"leakage {gate.leakage * 1e9:.2f} nW ({gate_leak:.5f} pJ/cycle)", file=out)
    registers = {}
    for name in args.register_cells:
        cell = design.cells.get(name)
        if cell is None:
            raise InputError(f"register cell {name} is in no Liberty file")
        clock_pin = sorted(cell.clock_pins)[0]
        energies = [e for _, e in pin_energy(cell, clock_pin, args.slew)]
        registers[name] = (mean(energies), min(energies), max(energies), cell.capacitance.get(clock_pin, 0.0))
        print(f"{name}: {clock_pin} pin {registers[name][0]:.4f} pJ/cycle (mean of {len(energies)} "
              f"when-conditions, {registers[name][1]:.4f}..{registers[name][2]:.4f}), pin load "
              f"{registers[name][3] * 1e3:.2f} fF", file=out)
    print(f"leaf clock cells: {len(design.leaf_cells)}, {millis(leaf_power):.3f} mW over {leaf_sinks} sinks, "
          f"{leaf_per_sink:.4f} pJ per sink per cycle", file=out)
    print("saving per cycle of a gate over n flops at load L: n (1 - L) (E_reg + E_leaf) "
          "- (E_gate_clk + E_gate_in + L E_gate_out + E_leak)", file=out)
    print(f"{'register cell':<28}" + "".join(f"{'L=' + format(load, '.2f'):>8}" for load in args.loads), file=out)
    for name, (energy, *_rest) in registers.items():
        row = []
        for load in args.loads:
            cost = gate_clock + gate_input_wire + load * gate_out + gate_leak
            gain = (1 - load) * (energy + leaf_per_sink)
            row.append(math.ceil(cost / gain) if gain > 0 else 0)
        print(f"{name:<28}" + "".join(f"{n:8d}" for n in row), file=out)
    print("smallest bank (flops) for which the gate saves more than it costs", file=out)
    gates = [name for name, instance in design.instances.items() if design.cells[instance.cell].clock_gate]
    if gates:
        measured = sum(design.table[name][1] for name in gates)
        print(f"gates already in the run: {len(gates)}, {millis(measured) / len(gates):.4f} mW each on average "
              f"({millis(measured) / len(gates) * 1e-3 / frequency * 1e12:.4f} pJ/cycle)", file=out)
    registers = {name: value[0] for name, value in registers.items()}
    return {"gate_clock": gate_clock + gate_input_wire + gate_leak, "gate_out": gate_out,
            "leaf": leaf_per_sink, "registers": registers}


def candidate_report(design, args, out, fractions, model):
    print("", file=out)
    print("== flops with a hold enable, grouped by enable net", file=out)
    print("saving per group: n (1 - L) (E_reg + E_leaf) f - (E_gate_clk + L E_gate_out) f, with E_reg of the "
          "flop's own cell; the upper clock tree is left as it is", file=out)
    keep = re.compile(args.keep_free)
    groups = collections.defaultdict(list)
    for name, (method, share, change, net) in fractions.items():
        if method != "enable":
            continue
        instance = design.instances[name]
        groups[(net, instance.root)].append((name, share))
    totals = collections.Counter()
    for (net, domain), members in groups.items():
        frequency = design.clock_frequency(domain)
        if frequency is None:
            continue
        load = members[0][1]
        gain = 0.0
        for name, _ in members:
            cell = design.instances[name].cell
            energy = model["registers"].get(cell)
            if energy is None:
                energy = mean(e for _, e in pin_energy(design.cells[cell],
                                                         sorted(design.cells[cell].clock_pins)[0], args.slew))
                model["registers"][cell] = energy
            gain += (1 - load) * (energy + model["leaf"])
        cost = model["gate_clock"] + load * model["gate_out"]
        saving = (gain - cost) * frequency * 1e-12
        kept = any(design.instances[name].unit == "clock control" or keep.search(name.split(".", 1)[-1])
                   for name, _ in members)
        key = "kept" if kept else ("worth" if saving > 0 else "not worth")
        totals[key + " groups"] += 1
        totals[key + " flops"] += len(members)
        totals[key + " mW"] += millis(saving)
    for key in ("worth", "not worth", "kept"):
        print(f"{key:<10} {totals[key + ' groups']:6d} groups {totals[key + ' flops']:7d} flops "
              f"saving {totals[key + ' mW']:8.3f} mW", file=out)
    print(f"kept: clock control, or a flop name below its unit matches '{args.keep_free}'", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--power", required=True, help="sign-off power folder holding instances.tsv")
    parser.add_argument("--activity", required=True, help="activity file the power was computed with")
    parser.add_argument("--netlist", required=True, help="flat netlist the power was computed on")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (repeat)")
    parser.add_argument("--core-clock", default="core_clk")
    parser.add_argument("--test-clock", action="append", default=["scan_clk"],
                        help="clock port that a clock mux selects only in test")
    parser.add_argument("--macro-stated-mw", type=float, default=0.0,
                        help="macro power stated outside Liberty, per macro")
    parser.add_argument("--banks", type=int, default=40, help="banks to list, 0 for all")
    parser.add_argument("--bank-table", help="write every bank to this tab-separated file")
    parser.add_argument("--cone-depth", type=int, default=3)
    parser.add_argument("--cone-leaves", type=int, default=12)
    parser.add_argument("--slew", type=float, default=0.15, help="clock slew at the pins, ns")
    parser.add_argument("--voltage", type=float, default=1.8)
    parser.add_argument("--gate-cell", default="sky130_fd_sc_hd__sdlclkp_4")
    parser.add_argument("--gate-load", type=float, default=0.03, help="load on the gate output, pF")
    parser.add_argument("--register-cells", nargs="+",
                        default=["sky130_fd_sc_hd__dfxtp_1", "sky130_fd_sc_hd__sdfxtp_1",
                                 "sky130_fd_sc_hd__sedfxtp_1", "sky130_fd_sc_hd__sdfrtp_1"])
    parser.add_argument("--loads", type=float, nargs="+", default=[0.0, 0.05, 0.1, 0.2, 0.3, 0.5, 0.7])
    parser.add_argument("--keep-free", default=r"sync|meta|gray|_ack|stop|flush|rst_|reset",
                        help="flop names (below the unit) that stay on the free clock")
    args = parser.parse_args()
    try:
        design = Design(args)
        report(design, args)
    except InputError as error:
        fail(str(error))
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
