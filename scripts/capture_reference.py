#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
import time
from collections import defaultdict


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# liberty

LIBERTY_DELIMITER = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[;{}]', re.S)
GROUP_HEAD = re.compile(r'^(\w+)\s*\((.*)\)$', re.S)
SIMPLE_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*)$', re.S)
COMPLEX_ATTRIBUTE = re.compile(r'^(\w+)\s*\((.*)\)$', re.S)

PIN_ATTRIBUTES = {'direction', 'function', 'state_function', 'clock_gate_clock_pin', 'clock_gate_enable_pin',
                  'clock_gate_test_pin', 'clock_gate_out_pin'}
STATE_ATTRIBUTES = {'clocked_on', 'next_state', 'clear', 'preset', 'enable', 'data_in', 'table',
                    'clear_preset_var1', 'clear_preset_var2'}


def unquote(text, separator=''):
    text = ' '.join(text.replace('\\\n', ' ').split())
    parts = re.findall(r'"([^"]*)"', text)
    return separator.join(parts) if parts else text


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.pins = {}
        self.attributes = {}
        self.state = None
        self.statetable = None

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get('direction') == 'input']

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get('direction') == 'output']


def read_liberty(path, cells, macro):
    text = open(path).read()
    stack = []
    start = 0
    cell = None
    pin = None
    for match in LIBERTY_DELIMITER.finditer(text):
        token = match.group(0)
        if token[0] in '"/':
            continue
        statement = text[start:match.start()].strip()
        start = match.end()
        statement = re.sub(r'/\*.*?\*/', ' ', statement, flags=re.S).strip()
        if token == '{':
            head = GROUP_HEAD.match(statement)
            if not head:
                fail(f'{path}: unparsed group {statement[:60]!r}')
            kind, argument = head.group(1), unquote(head.group(2), ',')
            stack.append((kind, argument))
            depth = len(stack)
            if kind == 'cell' and depth == 2:
                cell = Cell(argument, macro)
                if argument in cells:
                    fail(f'{path}: cell {argument} is defined twice')
                cells[argument] = cell
            elif cell is not None and depth == 3 and kind in ('pin', 'bus'):
                pin = cell.pins.setdefault(argument, {})
            elif cell is not None and depth == 3 and kind in ('ff', 'latch'):
                if cell.state is not None:
                    fail(f'{path}: cell {cell.name} has two state groups')
                names = [name.strip() for name in argument.split(',')]
                cell.state = {'kind': kind, 'names': names}
            elif cell is not None and depth == 3 and kind == 'statetable':
                columns = [name.strip() for name in argument.split(',')]
                cell.statetable = {'inputs': columns[0].split(), 'states': columns[1].split()}
        elif token == '}':
            if not stack:
                fail(f'{path}: unbalanced braces')
            kind, _ = stack.pop()
            if len(stack) == 1 and kind == 'cell':
                cell = None
            if len(stack) == 2 and kind in ('pin', 'bus'):
                pin = None
        else:
            if not statement:
                continue
            simple = SIMPLE_ATTRIBUTE.match(statement)
            if simple:
                name, value = simple.group(1), unquote(simple.group(2))
            elif COMPLEX_ATTRIBUTE.match(statement):
                continue
            else:
                fail(f'{path}: unparsed statement {statement[:60]!r}')
            if cell is None:
                continue
            depth = len(stack)
            kind = stack[-1][0]
            if depth == 2 and kind == 'cell':
                cell.attributes[name] = value
            elif depth == 3 and kind in ('pin', 'bus') and name in PIN_ATTRIBUTES:
                pin[name] = value
            elif depth == 3 and kind in ('ff', 'latch') and name in STATE_ATTRIBUTES:
                cell.state[name] = value
            elif depth == 3 and kind == 'statetable' and name == 'table':
                cell.statetable['table'] = value
    if stack:
        fail(f'{path}: unbalanced braces at the end')


# boolean functions on two rails
# A value is a pair of pattern words (can be one, can be zero): 0 is (0, M),
# 1 is (M, 0) and X is (M, M).

def _not(a):
    return (a[1], a[0])


def _and(a, b):
    return (a[0] & b[0], a[1] | b[1])


def _or(a, b):
    return (a[0] | b[0], a[1] & b[1])


def _xor(a, b):
    return ((a[0] & b[1]) | (a[1] & b[0]), (a[0] & b[0]) | (a[1] & b[1]))


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!&|^*+()'])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            fail(f'unparsed function {text!r}')
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('|', '+'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while True:
            token = peek()
            if token in ('&', '*'):
                take()
                node = ('and', node, parse_unary())
            elif token is not None and (token in ('(', '!') or token[0].isalnum() or token[0] == '_'):
                node = ('and', node, parse_unary())
            else:
                return node

    def parse_unary():
        token = peek()
        if token == '!':
            take()
            node = ('not', parse_unary())
        elif token == '(':
            take()
            node = parse_or()
            if take() != ')':
                fail(f'unbalanced function {text!r}')
        elif token in ('0', '1'):
            take()
            node = ('const', int(token))
        elif token is not None and (token[0].isalpha() or token[0] == '_'):
            node = ('var', take())
        else:
            fail(f'unparsed function {text!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    tree = parse_or()
    if index != len(tokens):
        fail(f'unparsed function {text!r}')
    return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == 'var':
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            variables(child, found)
    return found


def python_text(tree):
    kind = tree[0]
    if kind == 'var':
        return 'p_' + tree[1]
    if kind == 'const':
        return '_one' if tree[1] else '_zero'
    if kind == 'not':
        return f'_not({python_text(tree[1])})'
    return f'_{kind}({python_text(tree[1])}, {python_text(tree[2])})'


class Logic:
    def __init__(self, patterns):
        self.width = patterns
        self.mask = (1 << patterns) - 1
        self.one = (self.mask, 0)
        self.zero = (0, self.mask)
        self.unknown = (self.mask, self.mask)
        self.cache = {}

    def compile(self, tree, names):
        key = (tree, tuple(names))
        if key not in self.cache:
            used = variables(tree)
            missing = used - set(names)
            if missing:
                fail(f'function uses unknown pins {sorted(missing)}')
            source = 'lambda ' + ', '.join('p_' + name for name in names) + ': ' + python_text(tree)
            scope = {'_not': _not, '_and': _and, '_or': _or, '_xor': _xor, '_one': self.one, '_zero': self.zero}
            self.cache[key] = eval(source, scope)
        return self.cache[key]

    def constant(self, bit):
        return self.one if bit else self.zero

    def word(self, bits):
        return (bits & self.mask, ~bits & self.mask)

    def known_one(self, value):
        return value[0] & ~value[1] & self.mask

    def known_zero(self, value):
        return value[1] & ~value[0] & self.mask

    def unknown_bits(self, value):
        return value[0] & value[1]


# cell roles

def cell_role(cell):
    if cell.state is not None:
        return cell.state['kind']
    if 'clock_gating_integrated_cell' in cell.attributes:
        return 'clock_gate'
    outputs = cell.outputs()
    if cell.macro:
        return 'macro'
    if not outputs:
        return 'sink'
    if outputs and all('function' in cell.pins[pin] for pin in outputs):
        return 'comb'
    return None


class CellModel:
    def __init__(self, cell, logic):
        self.cell = cell
        self.name = cell.name
        self.role = cell_role(cell)
        self.inputs = cell.inputs()
        self.outputs = cell.outputs()
        self.functions = {}
        self.trees = {}
        if self.role is None:
            fail(f'cell {cell.name} has no usable function')
        if self.role == 'comb':
            for pin in self.outputs:
                tree = parse_function(cell.pins[pin]['function'])
                self.trees[pin] = tree
                self.functions[pin] = logic.compile(tree, self.inputs)
        elif self.role in ('ff', 'latch'):
            state = cell.state
            names = state['names']
            for pin in self.outputs:
                text = cell.pins[pin].get('function')
                if text is None:
                    fail(f'cell {cell.name} pin {pin} has no function')
                self.functions[pin] = logic.compile(parse_function(text), names)
            if self.role == 'ff':
                clock = parse_function(state.get('clocked_on', ''))
                if clock[0] != 'var' or clock[1] not in self.inputs:
                    fail(f'cell {cell.name} is not clocked on the rising edge of a pin: {state.get("clocked_on")}')
                self.clock_pin = clock[1]
                self.next_state = logic.compile(parse_function(state['next_state']), self.inputs + names)
            else:
                self.enable_pin = None
                enable = parse_function(state.get('enable', ''))
                if enable[0] == 'not' and enable[1][0] == 'var':
                    self.enable_pin = enable[1][1]
                elif enable[0] == 'var':
                    self.enable_pin = enable[1]
                else:
                    fail(f'cell {cell.name} has an unusual latch enable {state.get("enable")}')
                self.data_pin = state.get('data_in')
            self.asynchronous = {}
            for kind in ('clear', 'preset'):
                if kind in state:
                    self.asynchronous[kind] = logic.compile(parse_function(state[kind]), self.inputs)
            if 'clear' in self.asynchronous and 'preset' in self.asynchronous:
                fail(f'cell {cell.name} has both clear and preset, which the reference does not model')
        elif self.role == 'clock_gate':
            roles = {}
            for pin, attributes in cell.pins.items():
                for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                             'clock_gate_out_pin'):
                    if attributes.get(role) == 'true':
                        roles[role] = pin
            if 'clock_gate_clock_pin' not in roles or 'clock_gate_out_pin' not in roles:
                fail(f'cell {cell.name} has no clock pins marked')
            self.clock_pin = roles['clock_gate_clock_pin']
            self.out_pin = roles['clock_gate_out_pin']
            self.state_function = logic.compile(
                parse_function(cell.pins[self.out_pin].get('state_function', '')),
                self.inputs + (cell.statetable or {}).get('states', []))
            self.latch_function = self.statetable_function(cell, logic)
        elif self.role == 'macro':
            pass

    def statetable_function(self, cell, logic):
        # The latch state while the clock pin is low, read off the table rows
        # with the clock at L. Every combination of the other inputs must be
        # listed with a definite H or L.
        table = cell.statetable
        if not table or 'table' not in table or len(table['states']) != 1:
            fail(f'cell {cell.name} has no usable statetable')
        columns = table['inputs']
        if self.clock_pin not in columns:
            fail(f'cell {cell.name}: the statetable does not list {self.clock_pin}')
        others = [name for name in columns if name != self.clock_pin]
        covered = {}
        for row in table['table'].split(','):
            fields = [field.split() for field in row.split(':')]
            if len(fields) != 3 or len(fields[0]) != len(columns):
                fail(f'cell {cell.name}: unparsed statetable row {row!r}')
            levels = dict(zip(columns, fields[0]))
            if levels[self.clock_pin] != 'L':
                continue
            result = fields[2][0]
            if result not in ('H', 'L'):
                fail(f'cell {cell.name}: statetable row {row!r} is not definite')
            combos = [[]]
            for name in others:
                level = levels[name]
                choices = {'L': [0], 'H': [1], '-': [0, 1]}.get(level)
                if choices is None:
                    fail(f'cell {cell.name}: unparsed statetable level {level!r}')
                combos = [combo + [value] for combo in combos for value in choices]
            for combo in combos:
                covered[tuple(combo)] = 1 if result == 'H' else 0
        if len(covered) != 2 ** len(others):
            fail(f'cell {cell.name}: the statetable does not cover every input with the clock low')
        terms = []
        for combo, value in covered.items():
            if value:
                literals = [('var', name) if bit else ('not', ('var', name)) for name, bit in zip(others, combo)]
                term = literals[0]
                for literal in literals[1:]:
                    term = ('and', term, literal)
                terms.append(term)
        tree = ('const', 0)
        for term in terms:
            tree = term if tree == ('const', 0) else ('or', tree, term)
        return logic.compile(tree, self.inputs)


# Cells are modelled when a netlist first uses them, so an unused cell with a
# function the reference cannot read does not stop the check.
class CellModels(dict):
    def __init__(self, cells, logic):
        super().__init__()
        self.cells = cells
        self.logic = logic

    def get(self, name, default=None):
        if name not in self and name in self.cells:
            self[name] = CellModel(self.cells[name], self.logic)
        return dict.get(self, name, default)


def identity_input(model):
    # the input that a one-input cell passes through, or None
    if model.role != 'comb' or len(model.inputs) != 1 or len(model.outputs) != 1:
        return None
    tree = model.trees[model.outputs[0]]
    if tree == ('var', model.inputs[0]):
        return model.inputs[0]
    return None


# structural verilog

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.port_order = []
        self.buses = {}
        self.scalars = set()
        self.instances = {}
        self.read()

    def read(self):
        text = open(self.path).read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = []
        for escaped, word, based, number, other in VERILOG_TOKEN.findall(text):
            if escaped:
                tokens.append(('name', escaped))
            elif word:
                tokens.append(('name', word))
            elif based:
                tokens.append(('based', based))
            elif number:
                tokens.append(('number', number))
            else:
                tokens.append(('symbol', other))
        self.tokens = tokens
        self.index = 0
        modules = 0
        while self.index < len(tokens):
            kind, value = self.take()
            if kind != 'name' or value != 'module':
                self.error(f'expected module, found {value!r}')
            modules += 1
            if modules > 1:
                self.error('more than one module; the reference reads flat netlists only')
            self.read_module()
        del self.tokens
        if self.name is None:
            self.error('no module')

    def error(self, message):
        fail(f'{self.path}: {message} (token {self.index})')

    def take(self):
        if self.index >= len(self.tokens):
            self.error('unexpected end of file')
        self.index += 1
        return self.tokens[self.index - 1]

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def expect(self, symbol):
        kind, value = self.take()
        if value != symbol:
            self.error(f'expected {symbol!r}, found {value!r}')

    def read_module(self):
        self.name = self.take()[1]
        self.expect('(')
        while self.peek()[1] != ')':
            kind, value = self.take()
            if kind == 'name':
                self.port_order.append(value)
            elif value != ',':
                self.error(f'unexpected {value!r} in the port list')
        self.expect(')')
        self.expect(';')
        while True:
            kind, value = self.take()
            if kind != 'name':
                self.error(f'unexpected {value!r}')
            if value == 'endmodule':
                break
            if value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
                self.read_declaration(value)
            elif value == 'assign':
                self.read_assign()
            else:
                self.read_instance(value)
        for port in self.port_order:
            if port not in self.ports:
                self.error(f'port {port} has no direction')
        for name in self.scalars:
            match = re.match(r'^(.*)\[(\d+)\]$', name)
            if match and match.group(1) in self.buses:
                self.error(f'scalar {name} collides with a bit of the bus {match.group(1)}')

    def read_range(self):
        self.expect('[')
        msb = int(self.take()[1])
        self.expect(':')
        lsb = int(self.take()[1])
        self.expect(']')
        return msb, lsb

    def read_declaration(self, kind):
        if kind in ('supply0', 'supply1'):
            self.error(f'{kind} is not expected in this netlist')
        if self.peek()[1] == 'wire':
            self.take()
        bus = self.read_range() if self.peek()[1] == '[' else None
        while True:
            name = self.take()[1]
            if bus is not None:
                self.buses[name] = bus
            elif kind == 'wire':
                self.scalars.add(name)
            if kind != 'wire':
                if bus is None:
                    bits = [name]
                else:
                    msb, lsb = bus
                    step = -1 if msb >= lsb else 1
                    bits = [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
                self.ports[name] = (kind, bits)
            separator = self.take()[1]
            if separator == ';':
                return
            if separator != ',':
                self.error(f'unexpected {separator!r} in a declaration')

    def bus_bits(self, name):
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]

    def read_expression(self):
        kind, value = self.peek()
        if value == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.read_expression())
                separator = self.take()[1]
                if separator == '}':
                    return bits
                if separator != ',':
                    self.error(f'unexpected {separator!r} in a concatenation')
        if kind == 'based':
            self.take()
            match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.*)$", value)
            width = int(match.group(1)) if match.group(1) else 32
            base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[match.group(2).lower()]
            digits = match.group(3).replace('_', '')
            if re.search(r'[xXzZ?]', digits):
                self.error(f'constant {value} has x or z bits')
            number = int(digits, base)
            return [str((number >> i) & 1) for i in range(width - 1, -1, -1)]
        if kind == 'name':
            self.take()
            if self.peek()[1] == '[':
                self.take()
                first = int(self.take()[1])
                if self.peek()[1] == ':':
                    self.take()
                    last = int(self.take()[1])
                    self.expect(']')
                    step = -1 if first >= last else 1
                    return [f'{value}[{i}]' for i in range(first, last + step, step)]
                self.expect(']')
                return [f'{value}[{first}]']
            if value in self.buses:
                return self.bus_bits(value)
            return [value]
        self.error(f'unexpected {value!r} in an expression')

    def read_assign(self):
        left = self.read_expression()
        self.expect('=')
        right = self.read_expression()
        self.expect(';')
        if len(left) != len(right):
            self.error('assign of unequal widths')
        for target, source in zip(left, right):
            name = f'$assign{len(self.instances)}'
            self.instances[name] = ('$assign', {'A': [source], 'X': [target]})

    def read_instance(self, cell):
        if self.peek()[1] == '#':
            self.error(f'parameters on {cell} are not expected')
        name = self.take()[1]
        self.expect('(')
        pins = {}
        while self.peek()[1] != ')':
            self.expect('.')
            pin = self.take()[1]
            self.expect('(')
            bits = [] if self.peek()[1] == ')' else self.read_expression()
            self.expect(')')
            if pin in pins:
                self.error(f'pin {pin} of {name} is connected twice')
            pins[pin] = bits
            if self.peek()[1] == ',':
                self.take()
        self.expect(')')
        self.expect(';')
        if name in self.instances:
            self.error(f'instance {name} is defined twice')
        self.instances[name] = (cell, pins)


class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.models = models
        self.drivers = {}
        self.loads = defaultdict(list)
        self.cells = {}
        self.physical = defaultdict(int)
        for name, direction_bits in netlist.ports.items():
            direction, bits = direction_bits
            for bit in bits:
                if direction == 'input':
                    self.drivers[bit] = ('$port', name)
                elif direction == 'output':
                    self.loads[bit].append(('$port', name))
                else:
                    fail(f'{netlist.path}: inout port {name} is not expected')
        for name, (cell, pins) in netlist.instances.items():
            model = models.get(cell)
            if model is None and not any(pins.values()):
                # tap and fill cells have no Liberty and no connections
                self.physical[cell] += 1
                continue
            if model is None:
                fail(f'{netlist.path}: instance {name} is of an unknown cell {cell}')
            self.cells[name] = model
            for pin, bits in pins.items():
                direction = model.cell.pins.get(pin, {}).get('direction')
                if direction is None:
                    fail(f'{netlist.path}: instance {name} connects {pin}, which {cell} does not have')
                if len(bits) > 1 and not model.cell.macro:
                    fail(f'{netlist.path}: instance {name} pin {pin} has {len(bits)} bits')
                for bit in bits:
                    if direction == 'output':
                        if bit in ('0', '1'):
                            fail(f'{netlist.path}: output {name}.{pin} is tied to a constant')
                        if bit in self.drivers:
                            fail(f'{netlist.path}: net {bit} has two drivers')
                        self.drivers[bit] = (name, pin)
                    elif direction == 'input':
                        if bit not in ('0', '1'):
                            self.loads[bit].append((name, pin))
                    else:
                        fail(f'{netlist.path}: instance {name} pin {pin} is {direction}')

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits:
            return None
        return bits[0]

    def driver_through_buffers(self, net):
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None or driver[0] == '$port':
                return driver, net
            if net in seen:
                fail(f'{self.netlist.path}: buffer loop at {net}')
            seen.add(net)
            model = self.cells[driver[0]]
            source = identity_input(model)
            if source is None:
                return driver, net
            net = self.pin_net(driver[0], source)
            if net is None:
                fail(f'{self.netlist.path}: buffer {driver[0]} has an open input')


# scan chains

def is_tied(design, net):
    if net in ('0', '1'):
        return True
    driver, _ = design.driver_through_buffers(net)
    if driver is None or driver[0] == '$port':
        return False
    model = design.cells[driver[0]]
    return model.role == 'comb' and not model.inputs


def is_scan_flop(model):
    return model.role == 'ff' and 'SCD' in model.inputs and 'SCE' in model.inputs


def trace_chains(design, chain_count, label):
    netlist = design.netlist
    scan_in = netlist.ports.get('scan_in')
    scan_out = netlist.ports.get('scan_out')
    scan_mode = netlist.ports.get('scan_mode')
    if not scan_in or not scan_out or not scan_mode or len(scan_in[1]) != chain_count or len(scan_out[1]) != chain_count:
        fail(f'{label}: scan ports missing or not {chain_count} wide')

    def from_scan_mode(net):
        driver, _ = design.driver_through_buffers(net)
        return driver == ('$port', 'scan_mode')

    # output gates, found from the scan_out ports back through buffers
    gates = {}
    for index, bit in enumerate(reversed(scan_out[1])):
        driver, _ = design.driver_through_buffers(bit)
        if driver is None or driver[0] == '$port':
            fail(f'{label}: scan_out[{index}] has no gate in front of it')
        gate = driver[0]
        model = design.cells[gate]
        if model.role != 'comb' or len(model.inputs) != 2:
            fail(f'{label}: scan_out[{index}] is driven by {gate} ({model.name}), not a two-input gate')
        tree = model.trees[model.outputs[0]]
        mode_pins = [pin for pin in model.inputs if from_scan_mode(design.pin_net(gate, pin))]
        if len(mode_pins) != 1 or tree not in (('and', ('var', model.inputs[0]), ('var', model.inputs[1])),
                                                ('and', ('var', model.inputs[1]), ('var', model.inputs[0]))):
            fail(f'{label}: scan_out[{index}] gate {gate} is not an AND with scan_mode')
        chain_pin = [pin for pin in model.inputs if pin not in mode_pins][0]
        gates[(gate, chain_pin)] = index

    # Buffers and inverter pairs are followed. A scan load behind an odd number
    # of inverters fails, because the testbench shifts every bit unchanged.
    def scan_loads(net, index):
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for instance, pin in design.loads.get(current, []):
                if instance == '$port':
                    continue
                model = design.cells[instance]
                if (is_scan_flop(model) and pin == 'SCD') or (model.role == 'latch' and pin == model.data_pin) \
                        or (instance, pin) in gates:
                    if inverted:
                        fail(f'{label}: chain {index} reaches {instance} through an inverter')
                    if (instance, pin) in gates:
                        if gates[(instance, pin)] != index:
                            fail(f'{label}: chain {index} reaches the output gate of chain {gates[(instance, pin)]}')
                        found.append(('gate', instance))
                    else:
                        found.append(('flop' if model.role == 'ff' else 'latch', instance))
                elif model.role == 'comb' and len(model.inputs) == 1 and len(model.outputs) == 1:
                    tree = model.trees[model.outputs[0]]
                    out = design.pin_net(instance, model.outputs[0])
                    if out is not None and tree == ('var', pin):
                        stack.append((out, inverted))
                    elif out is not None and tree == ('not', ('var', pin)):
                        stack.append((out, not inverted))
        return found

    chains = []
    latches = []
    latch_names = set()
    used = set()
    for index, bit in enumerate(reversed(scan_in[1])):
        net = bit
        flops = []
        latch_count = 0
        while True:
            loads = scan_loads(net, index)
            if len(loads) != 1:
                fail(f'{label}: chain {index} has {len(loads)} scan loads on net {net} after {len(flops)} flops')
            kind, instance = loads[0]
            if instance in used:
                fail(f'{label}: chain {index} reaches {instance} a second time')
            used.add(instance)
            if kind == 'gate':
                break
            if kind == 'flop':
                flops.append(instance)
            else:
                latch_count += 1
                latch_names.add(instance)
            model = design.cells[instance]
            outputs = [pin for pin in model.outputs if model.cell.pins[pin].get('function') == 'IQ']
            if len(outputs) != 1:
                fail(f'{label}: {instance} ({model.name}) has no single true output')
            net = design.pin_net(instance, outputs[0])
            if net is None:
                fail(f'{label}: chain {index} stops at {instance}, whose output is open')
        chains.append(flops)
        latches.append(latch_count)
    return chains, latches, latch_names


# reference evaluation

CONTROL_INPUTS = {
    'core_clk': 0, 'cfg_clk': 0, 'smp_clk': 0, 'rec_clk': 0, 'scan_clk': 0,
    'core_rst_n': 1, 'cfg_rst_n': 1, 'smp_rst_n': 1, 'rec_rst_n': 1,
    'scan_mode': 1, 'scan_en': 0, 'scan_in': 0,
}
SCAN_CLOCK = 'scan_clk'


def evaluate(design, logic, chains, loads, input_words):
    netlist = design.netlist
    value = {}
    value['0'] = logic.zero
    value['1'] = logic.one

    for name, (direction, bits) in netlist.ports.items():
        if direction != 'input':
            continue
        if name in CONTROL_INPUTS:
            for bit in bits:
                value[bit] = logic.constant(CONTROL_INPUTS[name])
        else:
            for bit in bits:
                value[bit] = logic.word(input_words[bit])

    registers = {}
    for chain, flops in enumerate(chains):
        for position, instance in enumerate(flops):
            registers[instance] = logic.word(loads[chain][position])
    sequential = [name for name, model in design.cells.items() if model.role in ('ff', 'latch')]
    for name in sequential:
        if name not in registers:
            fail(f'reference register {name} ({design.cells[name].name}) is in no scan chain')
        if design.cells[name].role == 'latch':
            fail(f'reference netlist has a latch {name}, which the reference does not model')

    # register and macro outputs
    sram_outputs = 0
    for name, model in design.cells.items():
        pins = netlist.instances[name][1]
        if model.role == 'ff':
            state = registers[name]
            for pin in model.outputs:
                for bit in pins.get(pin, []):
                    value[bit] = model.functions[pin](state, _not(state))
        elif model.role == 'macro':
            for pin in model.outputs:
                for bit in pins.get(pin, []):
                    value[bit] = logic.unknown
                    sram_outputs += 1

    # combinational logic in order
    gate_latch = {}
    waiting = {}
    ready = []
    users = defaultdict(list)
    for name, model in design.cells.items():
        if model.role not in ('comb', 'clock_gate'):
            continue
        pins = netlist.instances[name][1]
        pending = 0
        for pin in model.inputs:
            bits = pins.get(pin)
            if not bits:
                fail(f'{netlist.path}: input {name}.{pin} is open')
            bit = bits[0]
            if bit not in value:
                driver = design.drivers.get(bit)
                if driver is None:
                    fail(f'{netlist.path}: net {bit} at {name}.{pin} has no driver')
                pending += 1
                users[bit].append(name)
        waiting[name] = pending
        if pending == 0:
            ready.append(name)
    done = 0
    while ready:
        name = ready.pop()
        done += 1
        model = design.cells[name]
        pins = netlist.instances[name][1]
        arguments = [value[pins[pin][0]] for pin in model.inputs]
        produced = []
        if model.role == 'comb':
            for pin in model.outputs:
                bits = pins.get(pin)
                if bits:
                    value[bits[0]] = model.functions[pin](*arguments)
                    produced.append(bits[0])
        else:
            latch = model.latch_function(*arguments)
            gate_latch[name] = latch
            bits = pins.get(model.out_pin)
            if bits:
                value[bits[0]] = model.state_function(*arguments, latch)
                produced.append(bits[0])
        for bit in produced:
            for user in users.pop(bit, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        fail(f'{netlist.path}: combinational loop or undriven logic at {len(stuck)} cells, e.g. {stuck[0]}')

    # clock network, forward from scan_clk through logic and clock gates
    clock_nets = set()
    stack = list(netlist.ports[SCAN_CLOCK][1])
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance == '$port':
                fail(f'scan_clk reaches the output port {pin}')
            model = design.cells[instance]
            if model.role in ('comb', 'clock_gate'):
                for out in model.outputs:
                    bits = netlist.instances[instance][1].get(out)
                    if bits:
                        stack.append(bits[0])

    clock_pin_use = {}
    macro_clock_pins = set()
    for net in clock_nets:
        for instance, pin in design.loads.get(net, []):
            model = design.cells[instance]
            if model.role == 'ff' and pin == model.clock_pin:
                continue
            if model.role == 'latch' and pin == model.enable_pin:
                continue
            if model.role == 'clock_gate' and pin == model.clock_pin:
                continue
            if model.role == 'macro':
                macro_clock_pins.add(pin)
                continue
            if model.role == 'comb':
                clocked = [p for p in model.inputs
                           if netlist.instances[instance][1][p][0] in clock_nets]
                if len(clocked) == 1:
                    clock_pin_use[instance] = clocked[0]
                    continue
                fail(f'clock net {net} meets another clock net at {instance} ({model.name})')
            fail(f'clock net {net} drives the data pin {instance}.{pin} ({model.name})')

    enable_cache = {}

    def clock_enable(net):
        if net in enable_cache:
            return enable_cache[net]
        if net not in clock_nets:
            driver = design.drivers.get(net)
            fail(f'clock net {net} (from {driver}) does not reach scan_clk in scan mode')
        driver = design.drivers[net]
        if driver == ('$port', SCAN_CLOCK):
            result = logic.one
        else:
            instance, pin = driver
            model = design.cells[instance]
            pins = netlist.instances[instance][1]
            if model.role == 'clock_gate':
                result = _and(gate_latch[instance], clock_enable(pins[model.clock_pin][0]))
            else:
                clock = clock_pin_use[instance]
                arguments = [value[pins[p][0]] for p in model.inputs]
                position = model.inputs.index(clock)
                arguments[position] = logic.zero
                low = model.functions[pin](*arguments)
                arguments[position] = logic.one
                high = model.functions[pin](*arguments)
                # Logic on the clock path (the clock muxes, buffers) must pass
                # scan_clk in every pattern; only the clock gates may stop it.
                passes = logic.known_one(high) & logic.known_zero(low)
                if passes != logic.mask:
                    fail(f'{instance} ({model.name}) does not pass scan_clk from {clock} in every pattern')
                result = clock_enable(pins[clock][0])
        enable_cache[net] = result
        return result

    # capture
    captured = {}
    reasons = {}
    enables = {}
    for name in sequential:
        model = design.cells[name]
        pins = netlist.instances[name][1]
        state = registers[name]
        clock_bits = pins.get(model.clock_pin)
        if not clock_bits:
            fail(f'register {name} has no clock')
        enable = clock_enable(clock_bits[0])
        arguments = []
        for pin in model.inputs:
            bits = pins.get(pin)
            if not bits or bits[0] not in value:
                fail(f'register {name} pin {pin} is open or undriven')
            arguments.append(value[bits[0]])
        following = model.next_state(*arguments, state, _not(state))
        for kind, function in model.asynchronous.items():
            active = function(*arguments)
            if logic.known_one(active):
                fail(f'register {name}: {kind} is active in scan capture')
        asynchronous_unknown = 0
        for kind, function in model.asynchronous.items():
            asynchronous_unknown |= logic.unknown_bits(function(*arguments))
        on = logic.known_one(enable)
        off = logic.known_zero(enable)
        enable_unknown = logic.mask & ~on & ~off
        result = ((on & following[0]) | (off & state[0]) | enable_unknown | asynchronous_unknown,
                  (on & following[1]) | (off & state[1]) | enable_unknown | asynchronous_unknown)
        captured[name] = result
        enables[name] = enable
        unknown = logic.unknown_bits(result)
        if unknown:
            reasons[name] = {
                'set or reset unknown': asynchronous_unknown & unknown,
                'clock gate enable unknown': enable_unknown & unknown & ~asynchronous_unknown,
                'next state unknown': unknown & ~enable_unknown & ~asynchronous_unknown,
            }
    return captured, reasons, enables, {
        'sram_outputs': sram_outputs,
        'clock_nets': len(clock_nets),
        'macro_clock_pins': sorted(macro_clock_pins),
        'evaluated_cells': done,
    }


def depends_on_macro(design, nets):
    # structural check that an unknown next state comes from a macro output
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen or net in ('0', '1'):
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == '$port':
            continue
        model = design.cells[driver[0]]
        if model.role == 'macro':
            return True
        if model.role in ('comb', 'clock_gate'):
            pins = design.netlist.instances[driver[0]][1]
            stack.extend(pins[pin][0] for pin in model.inputs)
    return False


# main

def read_lengths(path):
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2 or not all(field.isdigit() for field in fields):
            fail(f'{path}: unparsed line {line.strip()!r}')
        lengths[int(fields[0])] = int(fields[1])
    return [lengths[index] for index in sorted(lengths)]


def cell_base(name):
    match = re.match(r'^sky130_fd_sc_hd__(\w+?)_\d+$', name)
    return match.group(1) if match else None


def bit_of(word, index):
    return (word >> index) & 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', nargs='+', default=[])
    parser.add_argument('--reference', required=True)
    parser.add_argument('--stitched', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lengths', required=True)
    parser.add_argument('--patterns', type=int, default=32)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    parser.add_argument('--map', required=True)
    arguments = parser.parse_args()
    started = time.time()

    lengths = read_lengths(arguments.lengths)
    chain_count = len(lengths)
    logic = Logic(arguments.patterns)

    cells = {}
    read_liberty(arguments.liberty, cells, macro=False)
    for path in arguments.macro_liberty:
        read_liberty(path, cells, macro=True)
    cells['$assign'] = Cell('$assign', False)
    cells['$assign'].pins = {'A': {'direction': 'input'}, 'X': {'direction': 'output', 'function': 'A'}}
    models = CellModels(cells, logic)
    print(f'capture: liberty {len(cells)} cells')

    reference = Design(Netlist(arguments.reference), models)
    stitched = Design(Netlist(arguments.stitched), models)
    netlist_text = open(arguments.netlist, 'rb').read()
    digest = hashlib.sha256(netlist_text).hexdigest()
    del netlist_text
    under_test = Design(Netlist(arguments.netlist), models)
    print(f'capture: netlist under test {arguments.netlist} sha256 {digest[:12]}, {len(under_test.cells)} cells')
    print(f'capture: reference netlist {arguments.reference}, {len(reference.cells)} cells')

    # chain order from the stitch, checked against the netlist under test
    stitched_chains, stitched_latches, _ = trace_chains(stitched, chain_count, 'stitched netlist')
    tested_chains, tested_latches, under_test_latches = trace_chains(under_test, chain_count, 'netlist under test')
    for index in range(chain_count):
        if len(stitched_chains[index]) != lengths[index]:
            fail(f'chain {index}: the stitched netlist has {len(stitched_chains[index])} flops, '
                 f'the stitch report {lengths[index]}')
        if tested_chains[index] != stitched_chains[index]:
            first = next((p for p, (a, b) in enumerate(zip(tested_chains[index], stitched_chains[index])) if a != b),
                         min(len(tested_chains[index]), len(stitched_chains[index])))
            fail(f'chain {index}: the netlist under test differs from the stitch at position {first} '
                 f'({len(tested_chains[index])} against {len(stitched_chains[index])} flops)')
        print(f'capture: chain {index} {lengths[index]} flops, {tested_latches[index]} lockup latches '
              f'(stitch {stitched_latches[index]}), same order in both netlists')

    # chain flops to synthesized registers
    reference_registers = {name for name, model in reference.cells.items() if model.role in ('ff', 'latch')}
    chain_flops = [flop for chain in tested_chains for flop in chain]
    for flop in chain_flops:
        if flop not in reference.cells:
            fail(f'chain flop {flop} has no register of that name in the reference netlist')
        scan_cell = cell_base(under_test.cells[flop].name)
        plain_cell = cell_base(reference.cells[flop].name)
        if flop not in reference_registers or scan_cell is None or plain_cell is None or scan_cell != 's' + plain_cell:
            fail(f'chain flop {flop} is a {under_test.cells[flop].name}, the reference has '
                 f'{reference.cells[flop].name}')
    missing = reference_registers - set(chain_flops)
    if missing:
        fail(f'{len(missing)} reference registers are in no chain, e.g. {sorted(missing)[0]}')

    # flops outside the chains must be tied spares
    in_chains = set(chain_flops)
    spares = 0
    for name, model in under_test.cells.items():
        if model.role not in ('ff', 'latch') or name in in_chains:
            continue
        if name in under_test_latches:
            continue
        for pin, bits in under_test.netlist.instances[name][1].items():
            if model.cell.pins[pin].get('direction') == 'input' and bits and not is_tied(under_test, bits[0]):
                fail(f'flop {name} ({model.name}) is in no chain and its {pin} is not tied')
        spares += 1
    print(f'capture: {spares} tied flops outside the chains in the netlist under test')
    print(f'capture: {len(chain_flops)} chain flops map one to one onto {len(reference_registers)} reference registers')

    # patterns
    generator = random.Random(arguments.seed)
    loads = [[generator.getrandbits(arguments.patterns) for _ in range(length)] for length in lengths]
    input_names = []
    input_words = {}
    for name in reference.netlist.port_order:
        direction, bits = reference.netlist.ports[name]
        if direction != 'input' or name in CONTROL_INPUTS:
            continue
        input_names.append((name, len(bits)))
        for bit in bits:
            input_words[bit] = generator.getrandbits(arguments.patterns)
    for name in CONTROL_INPUTS:
        if name not in reference.netlist.ports:
            fail(f'the reference netlist has no port {name}')
    tested_ports = {name: (direction, len(bits)) for name, (direction, bits) in under_test.netlist.ports.items()}
    reference_ports = {name: (direction, len(bits)) for name, (direction, bits) in reference.netlist.ports.items()}
    if tested_ports != reference_ports:
        fail('the netlist under test and the reference netlist have different ports')

    captured, reasons, enables, figures = evaluate(reference, logic, tested_chains, loads, input_words)
    print(f'capture: {figures["evaluated_cells"]} logic cells evaluated, {figures["sram_outputs"]} macro outputs '
          f'unknown, {figures["clock_nets"]} nets on the scan clock, macro clock pins {figures["macro_clock_pins"]}')

    # masked bits and their reasons
    totals = defaultdict(int)
    macro_cone = 0
    for name, parts in reasons.items():
        for reason, bits in parts.items():
            totals[reason] += bin(bits).count('1')
        if parts['next state unknown']:
            model = reference.cells[name]
            pins = reference.netlist.instances[name][1]
            nets = [pins[pin][0] for pin in model.inputs if pins.get(pin)]
            if not depends_on_macro(reference, nets):
                fail(f'register {name} is unknown without a macro output in its cone')
            macro_cone += 1
    clocked = sum(1 for name in captured if logic.known_one(enables[name]) == logic.mask)
    held = sum(1 for name in captured if logic.known_zero(enables[name]) == logic.mask)

    # files for the testbench
    total_bits = 0
    masked_bits = 0
    loaded_both = 0
    compared_both = 0
    with open(arguments.out, 'w') as out:
        out.write(f'capture {arguments.patterns} {chain_count}\n')
        out.write('lengths ' + ' '.join(str(length) for length in lengths) + '\n')
        out.write('inputs ' + ','.join(f'{name}:{width}' for name, width in input_names) + '\n')
        expected = []
        for chain, flops in enumerate(tested_chains):
            rows = []
            for position, flop in enumerate(flops):
                word = loads[chain][position]
                if word != 0 and word != logic.mask:
                    loaded_both += 1
                result = captured[flop]
                ones = logic.known_one(result)
                zeros = logic.known_zero(result)
                if ones and zeros:
                    compared_both += 1
                masked_bits += arguments.patterns - bin(ones | zeros).count('1')
                total_bits += arguments.patterns
                rows.append((ones, zeros))
            expected.append(rows)
        for pattern in range(arguments.patterns):
            out.write(f'pattern {pattern}\n')
            bits = ''.join(str(bit_of(input_words[bit], pattern))
                           for name, _ in input_names for bit in reference.netlist.ports[name][1])
            out.write(f'in {bits}\n')
            for chain in range(chain_count):
                load = ''.join(str(bit_of(word, pattern)) for word in loads[chain])
                out.write(f'load {chain} {load}\n')
                expect = ''.join('1' if bit_of(ones, pattern) else '0' if bit_of(zeros, pattern) else 'x'
                                 for ones, zeros in expected[chain])
                out.write(f'expect {chain} {expect}\n')
        out.write('end\n')
    with open(arguments.map, 'w') as out:
        for chain, flops in enumerate(tested_chains):
            for position, flop in enumerate(flops):
                out.write(f'{chain} {position} {flop} {under_test.cells[flop].name} {reference.cells[flop].name}\n')

    positions = sum(lengths)
    print(f'capture: {arguments.patterns} patterns, seed {arguments.seed}, {len(input_words)} input bits random')
    print(f'capture: {clocked} registers clocked in every pattern, {held} held in every pattern, '
          f'{len(captured) - clocked - held} gated in some patterns')
    print(f'capture: {positions} positions, {loaded_both} loaded at both values, '
          f'{compared_both} expected at both values unmasked')
    print(f'capture: {total_bits} unload bits, {total_bits - masked_bits} compared, {masked_bits} masked')
    for reason in ('next state unknown', 'clock gate enable unknown', 'set or reset unknown'):
        print(f'capture: masked, {reason}: {totals[reason]} bits')
    print(f'capture: {macro_cone} registers have an unknown next state, every one with a macro output in its cone')
    print(f'capture: {len(reasons)} registers masked in at least one pattern')
    if loaded_both != positions:
        fail(f'only {loaded_both} of {positions} positions are loaded at both values; use more patterns')
    print(f'capture: reference done in {time.time() - started:.1f} s')
    print('capture: reference PASS')


if __name__ == '__main__':
    try:
        main()
    except CheckError as error:
        print(f'capture: reference FAIL, {error}')
        sys.exit(1)
