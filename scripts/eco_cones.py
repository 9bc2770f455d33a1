#!/usr/bin/env python3
import argparse
import collections
import glob
import hashlib
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_cells import ParseError, open_liberty, parse_function  # noqa: E402

# scan pins of the kit's flops, held off by scan_en in function mode
SCAN_PINS = {"SE", "SI"}
SCAN_ENABLE_PORT = "scan_en"
SCAN_OUT_PORT = "scan_out"
INVERTER = "INVx2_ASAP7_75t_L"

# Each block of 64 patterns sets every source to 1 with one of these probabilities. Even odds alone make a wide
# OR of one-hot terms (a 64-entry select) true on nearly every pattern, and such nets would match constants.
BIASES = [0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, 0.003, 0.997, 0.5]

# A match that the patterns suggest is taken only once the solver has proved it, trying the best few candidates.
SOLVER = "z3"
SOLVER_TIMEOUT_MS = 60000
MATCH_TRIES = 3
SUBSTITUTIONS = 64
REBUILDS = 4


class PatchError(Exception):
    pass


class Unproved(PatchError):
    def __init__(self, message, failed):
        super().__init__(message)
        self.failed = failed


# liberty

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.ff = None
        self.sequential = False
        self.compiled = {}


def read_liberty(path, cells):
    stack = []
    cell = None
    pin = None
    ff_vars = None
    in_comment = False
    with open_liberty(path) as handle:
        for number, line in enumerate(handle, 1):
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r'/\*.*?\*/', '', line)
            if "/*" in line:
                line, in_comment = line.split("/*", 1)[0], True
            opened = GROUP_OPEN.match(line)
            if opened:
                kind, arguments = opened.group(1), opened.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells[arguments] = Cell(arguments)
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = arguments
                elif kind in ("ff", "ff_bank") and cell is not None:
                    ff_vars = [name.strip() for name in arguments.split(",")]
                    cell.ff = {"vars": ff_vars}
                    cell.sequential = True
                elif kind in ("latch", "latch_bank", "statetable") and cell is not None:
                    cell.sequential = True
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                name, value = attribute.group(1), attribute.group(2).strip('"')
                if len(stack) == 3 and stack[-1] in ("pin", "bus"):
                    if name == "direction":
                        cell.direction[pin] = value
                    elif name == "function":
                        try:
                            cell.function[pin] = parse_function(value)
                        except ParseError as error:
                            raise ParseError(f"{path}:{number}: cell {cell.name} pin {pin}: {error}")
                    elif name == "clock" and value == "true":
                        cell.clock_pins.add(pin)
                    elif name == "clock_gate_enable_pin" and value == "true":
                        cell.enable_pins.add(pin)
                elif stack[-1] in ("ff", "ff_bank") and name in ("next_state", "clocked_on"):
                    try:
                        cell.ff[name] = parse_function(value)
                    except ParseError as error:
                        raise ParseError(f"{path}:{number}: cell {cell.name} {name}: {error}")
                elif name == "clock_gating_integrated_cell":
                    cell.sequential = True
            for _ in range(line.count("}")):
                if not stack:
                    raise ParseError(f"{path}:{number}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
    if stack:
        raise ParseError(f"{path}: {len(stack)} groups left open at the end")


def read_libraries(patterns):
    cells = {}
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise PatchError(f"no Liberty file matches {pattern}")
        for path in paths:
            read_liberty(path, cells)
    for cell in cells.values():
        for pin, tree in cell.function.items():
            cell.compiled[pin] = compile_tree(tree)
        if cell.ff is not None and "next_state" not in cell.ff:
            raise PatchError(f"cell {cell.name}: flip-flop without next_state")
    return cells


def tree_source(tree, names):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in names:
            names.append(tree[1])
        return f"v[{names.index(tree[1])}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {tree_source(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_source(tree[1], names)} {operator} {tree_source(tree[2], names)})"


def tree_smt(tree, terms):
    kind = tree[0]
    if kind == "var":
        return terms[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {tree_smt(tree[1], terms)})"
    return f"({kind} {tree_smt(tree[1], terms)} {tree_smt(tree[2], terms)})"


def source_symbol(sources, key):
    if key not in sources:
        sources[key] = f"s{len(sources)}"
    return sources[key]


def solve(lines, sources, pairs):
    """the solver's answer for each pair of symbols: unsat where the two are equal on every input"""
    declarations = [f"(declare-const {symbol} Bool)" for symbol in sources.values()]
    checks = []
    for left, right in pairs:
        checks += ["(push)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop)"]
    query = "\n".join(declarations + lines + checks + [""])
    try:
        result = subprocess.run([SOLVER, "-in", "-smt2", f"-t:{SOLVER_TIMEOUT_MS}"], input=query, text=True,
                                capture_output=True, timeout=SOLVER_TIMEOUT_MS / 1000 * len(pairs) + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PatchError(f"the SMT solver did not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise PatchError(f"the SMT solver answered '{result.stdout.strip()[:200]}' {result.stderr.strip()[:200]}")
    return answers


def compile_tree(tree):
    names = []
    source = tree_source(tree, names)
    return names, eval(f"lambda v, M: {source}")


# netlist

TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.order = []
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [match.group(0) for match in TOKEN.finditer(text)]
        self.tokens = tokens
        self.position = 0
        self.expect("module")
        self.module = self.take()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    self.ports.append(token)
            self.take()
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                raise PatchError(f"{path}: assign statements are not read")
            else:
                self.instance(token)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            raise PatchError(f"{self.path}: ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            raise PatchError(f"{self.path}: '{token}' expected, '{found}' found")

    def bounds(self):
        self.expect("[")
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        return high, low

    def declaration(self, kind):
        span = self.bounds() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                self.ranges[name] = span
            if kind != "wire":
                self.direction[name] = kind
            if self.take() == ";":
                break

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expression(self):
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise PatchError(f"{self.path}: bad concatenation near '{separator}'")
        self.take()
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            width = int(width) if width else len(digits)
            return [f"1'b{number >> index & 1}" for index in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        return self.bits(token)

    def instance(self, master):
        if self.peek() == "#":
            raise PatchError(f"{self.path}: parameters on an instance of {master} are not read")
        name = self.take()
        self.expect("(")
        pins = []
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins.append((pin, self.expression()))
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect(";")
        if name in self.instances:
            raise PatchError(f"{self.path}: instance {name} twice")
        self.instances[name] = {"master": master, "pins": pins}
        self.order.append(name)

    def port_bits(self):
        return [(bit, self.direction[port]) for port in self.ports for bit in self.bits(port)]


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


def base_pin(pin_bit):
    return pin_bit.split("[", 1)[0]


def is_constant(net):
    return net.startswith("1'b")


class Design:
    """one netlist with its drivers and loads, evaluated on random patterns"""

    def __init__(self, netlist, cells, width):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.thresholds = numpy.repeat(numpy.resize(BIASES, width // 64), 64) * 65536
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.connections = {}
        for name in netlist.order:
            instance = netlist.instances[name]
            cell = cells.get(instance["master"])
            if cell is None:
                raise PatchError(f"{netlist.path}: no Liberty cell {instance['master']} (instance {name})")
            connected = {}
            for pin, nets in instance["pins"]:
                direction = cell.direction.get(pin)
                if direction is None:
                    raise PatchError(f"{netlist.path}: cell {cell.name} has no pin {pin} (instance {name})")
                for bit, net in pin_bits(pin, nets):
                    connected[bit] = net
                    if is_constant(net):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise PatchError(f"{netlist.path}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
            self.connections[name] = connected
        for bit, direction in netlist.port_bits():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        self.values = {}

    def cell(self, name):
        return self.cells[self.netlist.instances[name]["master"]]

    def random(self, key):
        digest = hashlib.shake_256(key.encode()).digest(self.width * 2)
        draws = numpy.frombuffer(digest, dtype=numpy.uint16)
        bits = numpy.packbits(draws < self.thresholds, bitorder="little")
        return int.from_bytes(bits.tobytes(), "little")

    def registers(self):
        return [name for name in self.netlist.order if self.cell(name).ff is not None]

    def state(self, name):
        """value of the flop's first state variable, from the random value of what it stored"""
        cell = self.cell(name)
        stored = self.random("register " + name)
        return stored ^ self.mask if self.inverting(cell) else stored

    def inverting(self, cell):
        if "inverting" in cell.ff:
            return cell.ff["inverting"]
        names, function = compile_tree(cell.ff["next_state"])
        if "D" not in names:
            raise PatchError(f"cell {cell.name}: next_state does not read D")
        values = [1 if pin == "D" else 0 for pin in names]
        cell.ff["inverting"] = function(values, 1) == 0
        return cell.ff["inverting"]

    def value(self, net):
        if is_constant(net):
            return self.mask if net == "1'b1" else 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            owner, bit = source
            if owner == "port":
                if bit == SCAN_ENABLE_PORT:
                    self.values[current] = 0
                else:
                    self.values[current] = self.random("port " + bit)
                stack.pop()
                continue
            cell = self.cell(owner)
            if cell.sequential or bit not in cell.compiled:
                self.values[current] = self.sequential_output(owner, bit)
                stack.pop()
                continue
            names, function = cell.compiled[bit]
            inputs = [self.connections[owner].get(pin) for pin in names]
            pending = [net for net in inputs if net is not None and not is_constant(net) and net not in self.values]
            if pending:
                stack.extend(pending)
                if len(stack) > 100000:
                    raise PatchError(f"{self.netlist.path}: combinational loop near {current}")
                continue
            self.values[current] = function([self.value(net) if net is not None else 0 for net in inputs], self.mask)
            stack.pop()
        return self.values[net]

    def sequential_output(self, owner, bit):
        cell = self.cell(owner)
        if cell.ff is not None and bit in cell.compiled:
            names, function = cell.compiled[bit]
            first, second = cell.ff["vars"][:2]
            state = self.state(owner)
            values = []
            for pin in names:
                if pin == first:
                    values.append(state)
                elif pin == second:
                    values.append(state ^ self.mask)
                else:
                    raise PatchError(f"cell {cell.name}: output {bit} reads {pin}")
            return function(values, self.mask)
        return self.random(f"output {owner}/{bit}")

    def smt(self, net, prefix, lines, names, sources):
        """SMT-LIB definitions of a net's cone down to ports, register states and macro outputs"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            symbol = f"{prefix}{len(names)}"
            if is_constant(current):
                constant = "true" if current == "1'b1" else "false"
                lines.append(f"(define-fun {symbol} () Bool {constant})")
                names[current] = symbol
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None or source[1] == SCAN_ENABLE_PORT and source[0] == "port":
                lines.append(f"(define-fun {symbol} () Bool false)")
            elif source[0] == "port":
                lines.append(f"(define-fun {symbol} () Bool {source_symbol(sources, 'port ' + source[1])})")
            else:
                owner, bit = source
                cell = self.cell(owner)
                if cell.ff is not None and bit in cell.compiled:
                    stored = source_symbol(sources, "register " + owner)
                    first = f"(not {stored})" if self.inverting(cell) else stored
                    terms = {cell.ff["vars"][0]: first, cell.ff["vars"][1]: f"(not {first})"}
                    lines.append(f"(define-fun {symbol} () Bool {tree_smt(cell.function[bit], terms)})")
                elif cell.sequential or bit not in cell.compiled:
                    lines.append(f"(define-fun {symbol} () Bool {source_symbol(sources, f'output {owner}/{bit}')})")
                else:
                    inputs = {pin: self.connections[owner].get(pin) for pin in cell.compiled[bit][0]}
                    pending = [net for net in inputs.values() if net is not None and net not in names]
                    if pending:
                        stack.extend(pending)
                        continue
                    terms = {pin: names[net] if net is not None else "false" for pin, net in inputs.items()}
                    lines.append(f"(define-fun {symbol} () Bool {tree_smt(cell.function[bit], terms)})")
            names[current] = symbol
            stack.pop()
        return names[net]

    def next_state(self, name):
        """next state of a flop in function mode, as the value that it will store"""
        cell = self.cell(name)
        names, function = compile_tree(cell.ff["next_state"])
        values = []
        for pin in names:
            net = self.connections[name].get(pin)
            if pin == "SE" and net is not None and self.value(net) != 0:
                raise PatchError(f"{self.netlist.path}: SE of {name} is not 0 in function mode")
            values.append(self.value(net) if net is not None else 0)
        value = function(values, self.mask)
        return value ^ self.mask if self.inverting(cell) else value

    def functional_endpoints(self):
        """pins other than registers' whose function must not change: macro and clock-gate inputs, outputs"""
        endpoints = {}
        for name in self.netlist.order:
            cell = self.cell(name)
            if cell.ff is not None:
                continue
            if cell.sequential:
                pins = cell.enable_pins
            elif cell.compiled:
                continue
            else:
                pins = {pin for pin, direction in cell.direction.items()
                        if direction == "input" and pin not in cell.clock_pins}
            for bit, net in self.connections[name].items():
                if base_pin(bit) in pins:
                    endpoints[f"{name}/{bit}"] = net
        for bit, direction in self.netlist.port_bits():
            if direction == "output" and base_pin(bit) != SCAN_OUT_PORT:
                endpoints[f"port {bit}"] = bit
        return endpoints

    def combinational(self, name):
        cell = self.cell(name)
        return not cell.sequential and bool(cell.compiled)

    def data_net(self, name):
        cell = self.cell(name)
        pins = [pin for pin in compile_tree(cell.ff["next_state"])[0] if pin not in SCAN_PINS]
        if pins != ["D"]:
            raise PatchError(f"cell {cell.name}: next state reads {pins}, not D alone")
        return self.connections[name]["D"]

    def fanin(self, nets):
        """nets driven by combinational gates in the fan-in of the given nets"""
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in found or is_constant(net):
                continue
            source = self.driver.get(net)
            if source is None or source[0] == "port" or not self.combinational(source[0]):
                continue
            found.add(net)
            owner, bit = source
            stack += [self.connections[owner][pin] for pin in self.cell(owner).compiled[bit][0]
                      if pin in self.connections[owner]]
        return found

    def fanout(self, net):
        """nets driven by combinational gates in the fan-out of a net"""
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for owner, pin in self.loads.get(current, []):
                if owner == "port" or not self.combinational(owner):
                    continue
                cell = self.cell(owner)
                for bit, output in self.connections[owner].items():
                    if cell.direction.get(bit) == "output" and output not in found:
                        found.add(output)
                        stack.append(output)
        return found

    def functional_nets(self):
        """nets in the fan-in of a register's data, a macro or clock-gate input or an output, up to registers"""
        seeds = []
        for name in self.netlist.order:
            cell = self.cell(name)
            if cell.ff is not None:
                for bit, net in self.connections[name].items():
                    if cell.direction.get(bit) == "input" and bit not in SCAN_PINS and bit not in cell.clock_pins:
                        seeds.append(net)
        seeds += list(self.functional_endpoints().values())
        found = set()
        while seeds:
            net = seeds.pop()
            if net in found or is_constant(net):
                continue
            found.add(net)
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                continue
            owner, bit = source
            cell = self.cell(owner)
            if cell.sequential or bit not in cell.compiled:
                continue
            names, _ = cell.compiled[bit]
            seeds += [self.connections[owner][pin] for pin in names if pin in self.connections[owner]]
        return found


# names in the patch and in the netlist written after it

def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(name):
    name = database_name(name)
    if re.fullmatch(r"[A-Za-z0-9_]+", name):
        return name
    return "{" + name + "}"


def verilog_name(name, port_bits=()):
    if name.startswith("\\"):
        return name + " "
    if name in port_bits or is_constant(name) or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def sweep(instances, masters, order, netlist, cells):
    """gates whose outputs drive nothing, directly or through other such gates"""
    loads = collections.Counter()
    driver = {}
    for name in order:
        cell = cells[masters[name]]
        for bit, net in instances[name].items():
            if cell.direction.get(base_pin(bit)) == "output":
                driver[net] = name
            elif not is_constant(net):
                loads[net] += 1
    for bit, direction in netlist.port_bits():
        if direction == "output":
            loads[bit] += 1

    def outputs(name):
        cell = cells[masters[name]]
        return [net for bit, net in instances[name].items() if cell.direction.get(base_pin(bit)) == "output"]

    def dead(name):
        cell = cells[masters[name]]
        if cell.sequential or not cell.compiled:
            return False
        return all(loads[net] == 0 for net in outputs(name))

    queue = [name for name in order if dead(name)]
    found = set()
    while queue:
        name = queue.pop()
        if name in found or not dead(name):
            continue
        found.add(name)
        cell = cells[masters[name]]
        for bit, net in instances[name].items():
            if cell.direction.get(base_pin(bit)) == "input" and not is_constant(net):
                loads[net] -= 1
                if net in driver:
                    queue.append(driver[net])
    return found


class Patch:
    def __init__(self, old, new, cells, banned):
        self.old = old
        self.new = new
        self.cells = cells
        self.banned = banned
        self.nets = []
        self.gates = collections.OrderedDict()
        self.flops = []
        self.connects = []
        self.mapped = {}
        self.copies = {}
        self.reused = set()
        self.complements = set()
        self.counters = collections.Counter()
        self.checks = collections.Counter()
        self.changed = []
        self.forced = set()
        self.added = []
        self.removed = []
        self.used_names = set(old.netlist.instances) | set(old.driver) | set(old.loads)

    def fresh(self, kind):
        while True:
            self.counters[kind] += 1
            name = f"eco2_{kind}{self.counters[kind]}"
            if name not in self.used_names:
                self.used_names.add(name)
                return name

    def add_gate(self, name, master):
        if master not in self.cells:
            raise PatchError(f"no Liberty cell {master}")
        if master in self.banned:
            raise PatchError(f"the patch would add the banned cell {master} ({name})")
        self.gates[name] = master

    def index_old(self):
        candidates = self.old.functional_nets()
        self.by_value = {}
        for net in sorted(candidates):
            source = self.old.driver.get(net)
            owner = source[0] if source else None
            if owner is None:
                continue
            cell = self.old.cell(owner) if owner != "port" else None
            if cell is not None and cell.sequential and cell.ff is None:
                continue
            # an input port's net is taken last, since every port feeds only its own buffer
            buffered = cell is not None and cell.name.startswith(("BUF", "HB"))
            rank = (owner == "port", buffered, len(self.old.loads.get(net, [])), net)
            self.by_value.setdefault(self.old.value(net), []).append((rank, net))
        for candidates in self.by_value.values():
            candidates.sort()

    def proved(self, new_net, old_net, inverted):
        """an exact check of a match that the patterns suggest, by the SMT solver"""
        lines = []
        sources = {}
        new_symbol = self.new.smt(new_net, "n", lines, {}, sources)
        old_symbol = self.old.smt(old_net, "o", lines, {}, sources)
        target = f"(not {old_symbol})" if inverted else old_symbol
        answer = solve(lines, sources, [(new_symbol, target)])[0]
        self.checks[answer] += 1
        return answer == "unsat"

    def match(self, net, value):
        for rank, candidate in self.by_value.get(value, [])[:MATCH_TRIES]:
            if self.proved(net, candidate, value != self.new.value(net)):
                return candidate
        return None

    def register_output(self, net):
        """the database's output of the register that drives a net of the new netlist, where both hold it"""
        source = self.new.driver.get(net)
        if source is None or source[0] == "port":
            return None
        owner = source[0]
        if not self.new.cell(owner).sequential or owner not in self.old.connections:
            return None
        value = self.new.value(net)
        old_cell = self.old.cell(owner)
        for pin, old_net in sorted(self.old.connections[owner].items()):
            if old_cell.direction.get(pin) != "output" or is_constant(old_net):
                continue
            old_value = self.old.value(old_net)
            if old_value in (value, value ^ self.new.mask) and self.proved(net, old_net, old_value != value):
                return old_net
        return None

    def realize(self, net):
        if net in self.mapped:
            return self.mapped[net]
        value = self.new.value(net)
        # Reset and other low-activity registers share their pattern values with many nets, so a register's own
        # output is taken before the search by value.
        own = self.register_output(net)
        own_inverted = own is not None and self.old.value(own) != value
        match = own if own is not None and not own_inverted else self.match(net, value)
        if match:
            self.reused.add(match)
            self.mapped[net] = match
            return match
        complement = own if own_inverted else self.match(net, value ^ self.new.mask)
        if complement:
            gate = self.fresh("g")
            output = self.fresh("n")
            self.add_gate(gate, INVERTER)
            self.nets.append(output)
            self.connects.append((gate, "A", complement))
            self.connects.append((gate, "Y", output))
            self.reused.add(complement)
            self.complements.add(complement)
            self.mapped[net] = output
            return output
        source = self.new.driver.get(net)
        if source is None or source[0] == "port":
            raise PatchError(f"net {net} of the new netlist has no driver and no match in the database")
        owner, bit = source
        cell = self.new.cell(owner)
        if cell.sequential or bit not in cell.compiled:
            raise PatchError(f"net {net} of the new netlist comes from {owner} ({cell.name}), which is not in the database")
        gate = self.copies.get(owner)
        if gate is None:
            gate = self.copies[owner] = self.fresh("g")
            self.add_gate(gate, cell.name)
            for pin, input_net in self.new.connections[owner].items():
                if cell.direction.get(pin) != "input":
                    continue
                if is_constant(input_net):
                    raise PatchError(f"{owner}/{pin} of the new netlist is tied to a constant without a tie cell")
                self.connects.append((gate, pin, self.realize(input_net)))
        output = self.fresh("n")
        self.nets.append(output)
        self.connects.append((gate, bit, output))
        self.mapped[net] = output
        return output

    def substitute(self, barred):
        """old nets whose functional loads can take a new function instead, chosen greedily on the patterns

        Moving the loads of such a net makes every gate behind it compute the new logic, so a whole decoder or
        adder is kept and only the function at its input is added. A move is taken only if it brings the changed
        registers' data closer to the new netlist's and leaves every other register and endpoint as it was."""
        old, new, mask = self.old, self.new, self.old.mask
        changed = set(self.changed)
        old_values = set(self.by_value)
        targets = [net for net in sorted(old.fanin(old.data_net(name) for name in self.changed))
                   if net not in barred and all(owner != "port" for owner, _ in old.loads.get(net, []))]
        sources = [net for net in sorted(new.fanin(new.data_net(name) for name in self.changed + self.added))
                   if new.value(net) not in old_values and new.value(net) ^ mask not in old_values]
        wanted = {name: new.value(new.data_net(name)) for name in new.registers()}
        endpoints = {key: new.value(net) for key, net in new.functional_endpoints().items()}
        current = {name: old.value(old.data_net(name)) for name in self.changed}
        fanouts = {net: old.fanout(net) for net in targets}

        def trial(net, value):
            values = {net: value}

            def evaluate(target):
                if target in values:
                    return values[target]
                if target not in fanouts[net]:
                    return old.value(target)
                owner, bit = old.driver[target]
                names, function = old.cell(owner).compiled[bit]
                values[target] = function([evaluate(old.connections[owner][pin]) for pin in names], mask)
                return values[target]

            gain = 0
            reached = set()
            for target in [net] + sorted(fanouts[net]):
                for owner, pin in old.loads.get(target, []):
                    cell = old.cell(owner) if owner != "port" else None
                    if cell is not None and cell.ff is not None:
                        if pin != "D":
                            continue
                        result = evaluate(target)
                        if owner in changed:
                            reached.add(owner)
                            gain += (current[owner] ^ wanted[owner]).bit_count() - (result ^ wanted[owner]).bit_count()
                        elif result != wanted[owner]:
                            return None
                    elif cell is None or not old.combinational(owner):
                        key = f"port {target}" if cell is None else f"{owner}/{pin}"
                        if key in endpoints and evaluate(target) != endpoints[key]:
                            return None
            return gain, values, reached

        chosen = []
        cache = {}
        touched = set()
        while any(current[name] != wanted[name] for name in self.changed) and len(chosen) < SUBSTITUTIONS:
            best = None
            for net in targets:
                if net in (pair[0] for pair in chosen):
                    continue
                value = old.value(net)
                for source in sorted(sources, key=lambda source: ((value ^ new.value(source)).bit_count(), source))[:3]:
                    key = (net, source)
                    if key not in cache:
                        cache[key] = trial(net, new.value(source))
                    result = cache[key]
                    if result and result[0] > 0 and (best is None or result[0] > best[0]):
                        best = (result[0], net, source, result[1], result[2])
            if best is None:
                break
            _, net, source, values, reached = best
            chosen.append((net, source))
            touched |= fanouts[net]
            old.values.update(values)
            for name in reached:
                current[name] = old.value(old.data_net(name))
            stale = fanouts[net] | {net}
            cache = {key: result for key, result in cache.items()
                     if result is None or not (fanouts[key[0]] | {key[0]}) & stale and not result[2] & reached}

        self.substitutions = chosen
        self.fixed = {name for name in self.changed if current[name] == wanted[name]} - self.forced
        self.region = set(touched) | {net for net, _ in chosen}
        for value in list(self.by_value):
            kept = [entry for entry in self.by_value[value] if entry[1] not in self.region]
            if kept:
                self.by_value[value] = kept
            else:
                del self.by_value[value]

    def reads_added(self, name, added):
        """whether a register's data in the new netlist reads a register that the database lacks"""
        # The patterns can miss such a change, where the new register only counts under rare values of others
        # (a state counter at one value, say), so the register is patched whatever they show.
        data = self.new.data_net(name)
        for net in self.new.fanin([data]) | {data}:
            source = self.new.driver.get(net)
            if source is None or source[0] == "port":
                continue
            owner, bit = source
            if owner in added:
                return True
            if not self.new.combinational(owner):
                continue
            for pin in self.new.cell(owner).compiled[bit][0]:
                input_source = self.new.driver.get(self.new.connections[owner].get(pin))
                if input_source is not None and input_source[0] in added:
                    return True
        return False

    def build(self, substitute=True, barred=()):
        old_registers = set(self.old.registers())
        new_registers = self.new.registers()
        missing = sorted(old_registers - set(new_registers))
        if missing:
            raise PatchError(f"{len(missing)} registers of the database are missing from the new netlist, "
                             f"first {database_name(missing[0])}")

        endpoints_old = self.old.functional_endpoints()
        endpoints_new = self.new.functional_endpoints()
        for endpoint in sorted(set(endpoints_old) | set(endpoints_new)):
            if endpoint not in endpoints_old or endpoint not in endpoints_new:
                raise PatchError(f"endpoint {endpoint} is not in both netlists")
            if self.old.value(endpoints_old[endpoint]) != self.new.value(endpoints_new[endpoint]):
                raise PatchError(f"endpoint {endpoint} changes function; only register inputs are patched")

        self.index_old()

        added = set(new_registers) - old_registers
        for name in new_registers:
            if name in old_registers:
                if self.old.next_state(name) == self.new.next_state(name):
                    if not self.reads_added(name, added):
                        continue
                    self.forced.add(name)
                if self.old.inverting(self.old.cell(name)) != self.new.inverting(self.new.cell(name)):
                    raise PatchError(f"register {name} changes polarity")
                self.changed.append(name)
            else:
                master = self.new.netlist.instances[name]["master"]
                self.add_gate(name, master)
                self.flops.append(name)
                self.added.append(name)
                for bit, net in self.new.connections[name].items():
                    if self.new.cell(name).direction.get(bit) == "output":
                        output = self.fresh("n")
                        self.nets.append(output)
                        self.connects.append((name, bit, output))
                        self.mapped[net] = output

        self.substitutions = []
        self.fixed = set()
        if substitute and self.changed:
            self.substitute(barred)

        for net, source in self.substitutions:
            target = self.realize(source)
            for owner, pin in self.old.loads[net]:
                cell = self.old.cell(owner)
                if cell.ff is not None and pin in SCAN_PINS:
                    continue
                self.connects.append((owner, pin, target))

        for name in self.added + [name for name in self.changed if name not in self.fixed]:
            cell = self.new.cell(name)
            for bit, net in self.new.connections[name].items():
                if cell.direction.get(bit) == "input" and bit not in cell.clock_pins and bit not in SCAN_PINS:
                    self.connects.append((name, bit, self.realize(net)))

    def apply(self):
        """the database's netlist after the patch, then the sweep of gates that drive nothing"""
        instances = {name: dict(self.old.connections[name]) for name in self.old.netlist.order}
        masters = {name: self.old.netlist.instances[name]["master"] for name in self.old.netlist.order}
        order = list(self.old.netlist.order)
        for name, master in self.gates.items():
            instances[name] = {}
            masters[name] = master
            order.append(name)
        for name in self.flops:
            cell = self.cells[masters[name]]
            for pin in cell.clock_pins:
                instances[name][pin] = "clk_core"
        for name, pin, net in self.connects:
            instances[name][pin] = net

        before = sweep(self.old.connections, masters, self.old.netlist.order, self.old.netlist, self.cells)
        after = sweep(instances, masters, order, self.old.netlist, self.cells)
        removed = after - before

        # added gates left without loads, as where a moved load sat on a gate that the move made dead, are dropped
        dropped = removed & set(self.gates)
        removed -= dropped
        for name in dropped:
            del self.gates[name]
        self.connects = [(name, pin, net) for name, pin, net in self.connects if name not in removed | dropped]
        connected = {net for _, _, net in self.connects}
        self.nets = [net for net in self.nets if net in connected]
        self.reused &= connected
        self.complements &= connected
        already = before & after
        self.removed = sorted(removed)
        self.already_dead = sorted(already)

    def write_tcl(self, path):
        with open(path, "w") as handle:
            handle.write("# generated by scripts/eco_cones.py\n")
            handle.write(f"# registers changed {len(self.changed)}, added {len(self.added)}; "
                         f"cells added {len(self.gates)}, removed {len(self.removed)}\n\n")
            handle.write("# nets\n")
            for net in self.nets:
                handle.write(f"eco_net {net}\n")
            handle.write("\n# cells\n")
            for name, master in self.gates.items():
                handle.write(f"eco_add {tcl_word(name)} {master}\n")
            handle.write("\n# connections\n")
            for name, pin, net in self.connects:
                handle.write(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}\n")
            handle.write("\n# new registers\n")
            for name in self.flops:
                handle.write(f"eco_flop {tcl_word(name)}\n")
            handle.write("\n# dead gates\n")
            for name in self.removed:
                handle.write(f"eco_remove {tcl_word(name)}\n")

    def write_summary(self, path):
        added = collections.Counter(self.gates.values())
        removed = collections.Counter(self.old.netlist.instances[name]["master"] for name in self.removed)
        with open(path, "w") as handle:
            handle.write("generated by scripts/eco_cones.py\n\n")
            handle.write(f"registers changed: {len(self.changed)}\n")
            for name in self.changed:
                handle.write(f"  {database_name(name)}\n")
            handle.write(f"registers added: {len(self.added)}\n")
            for name in self.added:
                handle.write(f"  {database_name(name)} {self.gates[name]}\n")
            handle.write(f"cells added: {len(self.gates)}\n")
            for master, count in sorted(added.items()):
                handle.write(f"  {master} {count}\n")
            handle.write(f"cells removed: {len(self.removed)}\n")
            for master, count in sorted(removed.items()):
                handle.write(f"  {master} {count}\n")
            handle.write(f"nets reused: {len(self.reused)} ({len(self.complements)} of them through an inverter)\n")
            handle.write(f"nets added: {len(self.nets)}\n")
            handle.write(f"nets whose functional loads moved to a new function: {len(self.substitutions)}, "
                         f"which give {len(self.fixed)} of the changed registers their new data\n")
            handle.write(f"registers and endpoints behind the patch proved by the solver: {self.proved_points}\n")
            handle.write(f"matches by pattern checked by the solver: {self.checks['unsat']} proved, "
                         f"{self.checks['sat']} refuted, {self.checks['unknown']} undecided\n")
            handle.write(f"gates of the database that drove nothing before the patch (left): {len(self.already_dead)}\n")
            handle.write("removed:\n")
            for name in self.removed:
                handle.write(f"  {database_name(name)} {self.old.netlist.instances[name]['master']}\n")


def apply_tcl(path, old, cells):
    """the database's netlist after the edits of a patch file, made as the layout stage makes them"""
    instances = {name: dict(old.connections[name]) for name in old.netlist.order}
    masters = {name: old.netlist.instances[name]["master"] for name in old.netlist.order}
    removed = set()
    added = []
    nets = set(old.driver) | set(old.loads)
    known = {database_name(name): name for name in list(instances) + list(nets)}

    def name_of(word):
        word = word[1:-1] if word.startswith("{") else word
        if word in known:
            return known[word]
        if re.fullmatch(r"[A-Za-z0-9_]+", word):
            return word
        return "\\" + word.replace("\\[", "[").replace("\\]", "]")

    def fail(number, message):
        raise PatchError(f"{path}:{number}: {message}")

    flops = set()
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("#"):
            continue
        words = re.findall(r"\{[^}]*\}|\S+", line)
        if not words:
            continue
        command, arguments = words[0], words[1:]
        counts = {"eco_net": 1, "eco_add": 2, "eco_connect": 3, "eco_remove": 1, "eco_flop": 1}
        if command not in counts:
            fail(number, f"unknown command {command}")
        if len(arguments) != counts[command]:
            fail(number, f"{command} takes {counts[command]} arguments")
        name = name_of(arguments[0])
        if command == "eco_net":
            if name in nets or not name.startswith("eco2_"):
                fail(number, f"net {arguments[0]} exists or is not named eco2_*")
            nets.add(name)
        elif command == "eco_add":
            if name in instances or name in removed:
                fail(number, f"instance {arguments[0]} exists")
            if arguments[1] not in cells:
                fail(number, f"no Liberty cell {arguments[1]}")
            instances[name] = {}
            masters[name] = arguments[1]
            added.append(name)
        elif name not in instances:
            fail(number, f"no instance {arguments[0]}")
        elif command == "eco_connect":
            pin, net = arguments[1], name_of(arguments[2])
            if pin not in cells[masters[name]].direction:
                fail(number, f"{masters[name]} has no pin {pin}")
            if net not in nets:
                fail(number, f"no net {arguments[2]}")
            instances[name][pin] = net
        elif command == "eco_remove":
            del instances[name]
            removed.add(name)
        else:
            if name not in added or cells[masters[name]].ff is None:
                fail(number, f"{arguments[0]} is not a flip-flop that the patch adds")
            flops.add(name)
    for name in added:
        if not name.startswith("eco2_") and name not in flops:
            fail("end", f"added instance {name} is neither named eco2_* nor a new register")
    for name in flops:
        cell = cells[masters[name]]
        for pin in cell.clock_pins:
            if pin in instances[name]:
                fail("end", f"the patch connects the clock of the new register {name}")
            instances[name][pin] = "clk_core"
    order = [name for name in old.netlist.order if name not in removed] + [name for name in added if name in instances]
    return instances, masters, order


def write_verilog(path, netlist, cells, instances, masters, order):
    port_bits = {bit for bit, _ in netlist.port_bits()}
    nets = set()
    for name in order:
        nets.update(net for net in instances[name].values() if not is_constant(net))
    with open(path, "w") as handle:
        handle.write("// generated by scripts/eco_cones.py\n")
        handle.write(f"module {netlist.module} ({', '.join(netlist.ports)});\n")
        for port in netlist.ports:
            span = netlist.ranges.get(port)
            width = f"[{span[0]}:{span[1]}] " if span else ""
            handle.write(f"  {netlist.direction[port]} {width}{port};\n")
        for net in sorted(nets - port_bits):
            handle.write(f"  wire {verilog_name(net, port_bits)};\n")
        for name in order:
            cell = cells[masters[name]]
            grouped = collections.OrderedDict()
            for bit, net in instances[name].items():
                grouped.setdefault(base_pin(bit), []).append((bit, net))
            connections = []
            for pin, bits in grouped.items():
                if len(bits) == 1 and bits[0][0] == pin:
                    connections.append(f".{pin}({verilog_name(bits[0][1], port_bits)})")
                else:
                    ordered = sorted(bits, key=lambda item: -int(item[0].split("[")[1].rstrip("]")))
                    connections.append(f".{pin}({{{', '.join(verilog_name(net, port_bits) for _, net in ordered)}}})")
            handle.write(f"  {cell.name} {verilog_name(name)} ({', '.join(connections)});\n")
        handle.write("endmodule\n")


def verify(patched, new, old):
    """the solver's proof that every register and endpoint behind a changed pin has the new netlist's function"""
    moved = set()
    seeds = set()
    for name, connected in patched.connections.items():
        if name in old.connections and connected == old.connections[name]:
            continue
        moved.add(name)
        if patched.combinational(name):
            cell = patched.cell(name)
            seeds |= {net for bit, net in connected.items() if cell.direction.get(bit) == "output"}
    for net in list(seeds):
        seeds |= patched.fanout(net)
    for net in seeds:
        moved |= {owner for owner, _ in patched.loads.get(net, []) if owner != "port"}
    pairs = []
    lines = []
    sources = {}
    patched_names = {}
    new_names = {}
    for name in sorted(moved):
        cell = patched.cell(name)
        if cell.ff is not None:
            left = patched.smt(patched.data_net(name), "p", lines, patched_names, sources)
            right = new.smt(new.data_net(name), "n", lines, new_names, sources)
            pairs.append((name, left, right))
    endpoints = new.functional_endpoints()
    for key, net in patched.functional_endpoints().items():
        if net in seeds:
            left = patched.smt(net, "p", lines, patched_names, sources)
            right = new.smt(endpoints[key], "n", lines, new_names, sources)
            pairs.append((key, left, right))
    answers = solve(lines, sources, [(left, right) for _, left, right in pairs])
    failed = [name for (name, _, _), answer in zip(pairs, answers) if answer != "unsat"]
    if failed:
        raise Unproved(f"{len(failed)} of {len(pairs)} registers and endpoints behind the patch are not proved, "
                       f"first {database_name(failed[0])}", failed)
    return len(pairs)


def compare(patched, new):
    registers = set(patched.registers())
    for name in new.registers():
        if name not in registers:
            raise PatchError(f"register {name} is missing")
        if patched.next_state(name) != new.next_state(name):
            raise Unproved(f"register {database_name(name)} differs from the new netlist on the patterns", [name])
    endpoints = patched.functional_endpoints()
    for endpoint, net in new.functional_endpoints().items():
        if endpoint not in endpoints or patched.value(endpoints[endpoint]) != new.value(net):
            raise PatchError(f"endpoint {endpoint} differs from the new netlist")


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed netlist from a new synthesis")
    parser.add_argument("--old", required=True, help="the database's netlist")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--libs", required=True, help="Liberty files or patterns, space separated")
    parser.add_argument("--banned", help="one banned cell a line")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--verilog", required=True)
    arguments = parser.parse_args()
    if arguments.patterns % 64:
        parser.error("--patterns is a multiple of 64")
    try:
        cells = read_libraries(arguments.libs.split())
        banned = set()
        if arguments.banned:
            banned = set(re.findall(r"^\S+", open(arguments.banned).read(), re.M))
            if not banned:
                raise PatchError(f"no cell in {arguments.banned}")
        old = Design(Netlist(arguments.old), cells, arguments.patterns)
        new = Design(Netlist(arguments.new), cells, arguments.patterns)
    except (PatchError, ParseError) as error:
        sys.exit(f"eco_cones: {error}")
    # The patched netlist is made from the patch file itself, then read back and simulated against the new one,
    # so that the proof that follows covers exactly what the layout stage sources.
    # Moved loads are found on the patterns alone. Where the solver refutes a register behind one, the moves that
    # reach it are barred and the patch is built again, and at last by cone copy only, whose matches the solver
    # has proved one by one.
    draft = arguments.tcl + ".draft"
    barred = set()
    for attempt in range(REBUILDS + 1):
        substitute = attempt < REBUILDS
        old.values = {}
        try:
            patch = Patch(old, new, cells, banned)
            patch.build(substitute, barred)
            patch.apply()
            patch.write_tcl(draft)
            edited = apply_tcl(draft, old, cells)
            write_verilog(arguments.verilog, old.netlist, cells, *edited)
            patched = Design(Netlist(arguments.verilog), cells, arguments.patterns)
            compare(patched, new)
            patch.proved_points = verify(patched, new, old)
            break
        except PatchError as error:
            for path in (draft, arguments.verilog):
                if os.path.exists(path):
                    os.remove(path)
            if not substitute or not isinstance(error, Unproved):
                sys.exit(f"eco_cones: {error}")
            print(f"eco_cones: {error}; built again")
            reaching = {net for net, _ in patch.substitutions
                        if any(old.data_net(name) in old.fanout(net) | {net} for name in error.failed
                               if name in old.connections and old.cell(name).ff is not None)}
            barred |= reaching or {net for net, _ in patch.substitutions}
    os.replace(draft, arguments.tcl)
    patch.write_summary(arguments.summary)
    print(f"eco_cones: registers changed {len(patch.changed)}, added {len(patch.added)}; "
          f"cells added {len(patch.gates)}, removed {len(patch.removed)}; nets reused {len(patch.reused)}")


if __name__ == "__main__":
    main()
