#!/usr/bin/env python3
import argparse
import collections
import itertools
import json
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from banned_cells import ParseError  # noqa: E402
from eco_cones import (BIASES, SOLVER, SOLVER_TIMEOUT_MS, Design, Netlist, PatchError, base_pin,  # noqa: E402
                       compile_tree, database_name, is_constant, read_libraries, tree_smt, write_verilog)

# Spares are named spare_r<row>c<column>_<type>, with one tie cell spare_r<row>c<column>_tie per island whose net
# ties every input of the island. A type is known by the function of its master, so a change of drive strength in
# the mix needs no change here.
SPARE_NAME = re.compile(r"spare_r(\d+)c(\d+)_([a-z0-9]+)$")
SPARE_FUNCTIONS = {
    "inv": (["A"], lambda a: not a),
    "buf": (["A"], lambda a: a),
    "nand2": (["A", "B"], lambda a, b: not (a and b)),
    "nor2": (["A", "B"], lambda a, b: not (a or b)),
    "and2": (["A", "B"], lambda a, b: a and b),
    "or2": (["A", "B"], lambda a, b: a or b),
    "xor2": (["A", "B"], lambda a, b: a != b),
    "aoi21": (["A1", "A2", "B"], lambda a1, a2, b: not (a1 and a2 or b)),
    "oai21": (["A1", "A2", "B"], lambda a1, a2, b: not ((a1 or a2) and b)),
    "aoi22": (["A1", "A2", "B1", "B2"], lambda a1, a2, b1, b2: not (a1 and a2 or b1 and b2)),
    "ao22": (["A1", "A2", "B1", "B2"], lambda a1, a2, b1, b2: a1 and a2 or b1 and b2),
}

# Forms of the logic that a changed register's pin gets. The term h is the AND of the literals l0, l1 and so on.
# Kind "set" gives m | h, "clear" gives m & ~h and "flip" gives m ^ h, where m is the net that the pin has now and
# mc a net of the base complementary to m. A slot "+" takes a net equal to its literal, "-" a net complementary to
# it. Shared gates are built once for all the changed registers, the last gate once for each.
Form = collections.namedtuple("Form", "name kind slots shared last")
FORMS = [
    Form("or2", "set", "+", [], ("or2", ["m", "l0"])),
    Form("nand2", "set", "-", [], ("nand2", ["mc", "l0"])),
    Form("ao22", "set", "++", [], ("ao22", ["l0", "l1", "m", "m"])),
    Form("oai21", "set", "--", [], ("oai21", ["l0", "l1", "mc"])),
    Form("and2", "clear", "-", [], ("and2", ["m", "l0"])),
    Form("nor2", "clear", "+", [], ("nor2", ["mc", "l0"])),
    Form("aoi21", "clear", "++", [], ("aoi21", ["l0", "l1", "mc"])),
    Form("xor2", "flip", "+", [], ("xor2", ["m", "l0"])),
    Form("xor2 on mc", "flip", "-", [], ("xor2", ["mc", "l0"])),
    Form("inv or2", "set", "-", [("inv", ["l0"])], ("or2", ["m", "s0"])),
    Form("and2 or2", "set", "++", [("and2", ["l0", "l1"])], ("or2", ["m", "s0"])),
    Form("nor2 or2", "set", "--", [("nor2", ["l0", "l1"])], ("or2", ["m", "s0"])),
    Form("inv ao22", "set", "-+", [("inv", ["l0"])], ("ao22", ["s0", "l1", "m", "m"])),
    Form("and2 ao22", "set", "+++", [("and2", ["l0", "l1"])], ("ao22", ["s0", "l2", "m", "m"])),
    Form("nor2 ao22", "set", "--+", [("nor2", ["l0", "l1"])], ("ao22", ["s0", "l2", "m", "m"])),
    Form("or2 oai21", "set", "---", [("or2", ["l0", "l1"])], ("oai21", ["s0", "l2", "mc"])),
    Form("inv and2", "clear", "+", [("inv", ["l0"])], ("and2", ["m", "s0"])),
    Form("nand2 and2", "clear", "++", [("nand2", ["l0", "l1"])], ("and2", ["m", "s0"])),
    Form("or2 and2", "clear", "--", [("or2", ["l0", "l1"])], ("and2", ["m", "s0"])),
    Form("and2 aoi21", "clear", "+++", [("and2", ["l0", "l1"])], ("aoi21", ["s0", "l2", "mc"])),
    Form("inv xor2", "flip", "-", [("inv", ["l0"])], ("xor2", ["m", "s0"])),
    Form("and2 xor2", "flip", "++", [("and2", ["l0", "l1"])], ("xor2", ["m", "s0"])),
    Form("nor2 xor2", "flip", "--", [("nor2", ["l0", "l1"])], ("xor2", ["m", "s0"])),
    Form("or2 nor2 or2", "set", "---", [("or2", ["l0", "l1"]), ("nor2", ["s0", "l2"])], ("or2", ["m", "s1"])),
    Form("and2 and2 ao22", "set", "++++", [("and2", ["l0", "l1"]), ("and2", ["l2", "l3"])],
         ("ao22", ["s0", "s1", "m", "m"])),
    Form("nor2 and2 ao22", "set", "--++", [("nor2", ["l0", "l1"]), ("and2", ["l2", "l3"])],
         ("ao22", ["s0", "s1", "m", "m"])),
    Form("nor2 nor2 ao22", "set", "----", [("nor2", ["l0", "l1"]), ("nor2", ["l2", "l3"])],
         ("ao22", ["s0", "s1", "m", "m"])),
    Form("and2 nand2 and2", "clear", "+++", [("and2", ["l0", "l1"]), ("nand2", ["s0", "l2"])], ("and2", ["m", "s1"])),
]
KIND_ORDER = {"set": 0, "clear": 0, "flip": 1}
MAX_LITERALS = max(len(form.slots) for form in FORMS)

# Interception points: the data pin of a changed register and the input pins of the gates behind it, as far as
# each gate's output drives nothing but the next gate on the way to that pin.
PIN_DEPTH = 3

# Input buses of up to this width are enumerated over every value, the other sources held or drawn at random, so a
# decode of one address among 65,536 is seen, which random patterns miss.
ENUMERATED_WIDTH = 16
RANDOM_PATTERNS = 4096
SEEDS_PER_REGISTER = 2
REFINEMENTS = 6
CARE_POINTS = 2048
PAIR_TRIES = 400
SEARCH_BUDGET = 200000

# the metal above which a tapped net's base wiring should not reach
TOP_PREFERRED_METAL = 5


class Samples:
    """values of every source on a chosen set of patterns, as Design.random gives them"""

    def __init__(self, width):
        self.width = width
        self.assigned = {}

    def set(self, key, offset, size, value):
        mask = ((1 << size) - 1) << offset
        bits, known = self.assigned.get(key, (0, 0))
        self.assigned[key] = (bits & ~mask | (value << offset) & mask, known | mask)


def sampled(design, samples):
    """the design evaluated on the given patterns, sources left unassigned being drawn at random"""
    design.width = samples.width
    design.mask = (1 << samples.width) - 1
    draw = Design.random

    def random(key):
        value = draw(design, key)
        if key in samples.assigned:
            bits, known = samples.assigned[key]
            value = value & ~known | bits
        return value

    design.thresholds = numpy.repeat(numpy.resize(BIASES, samples.width // 64), 64) * 65536
    design.random = random
    design.values = {}
    return design


def round_up(count):
    return max(64, (count + 63) // 64 * 64)


def bit_positions(value):
    text = bin(value)[:1:-1]
    return [index for index, digit in enumerate(text) if digit == "1"]


def gather(value, positions):
    """the bits of value at the given positions, packed"""
    if not positions:
        return 0
    size = (value.bit_length() + 7) // 8 or 1
    bits = numpy.unpackbits(numpy.frombuffer(value.to_bytes(size, "little"), dtype=numpy.uint8), bitorder="little")
    index = numpy.asarray(positions)
    picked = numpy.zeros(len(positions), dtype=numpy.uint8)
    inside = index < len(bits)
    picked[inside] = bits[index[inside]]
    return int.from_bytes(numpy.packbits(picked, bitorder="little").tobytes(), "little")


def search(keys, full, size):
    """sets of at most size keys whose AND clears every bit of full, at most 64, fewest keys first"""
    found = []
    visits = [0]

    def grow(chosen, remaining, start):
        if len(found) >= 64 or visits[0] > SEARCH_BUDGET:
            return
        visits[0] += 1
        if len(chosen) == size - 1:
            for key in keys[start:]:
                if not remaining & key:
                    found.append(chosen + [key])
                    if len(found) >= 64:
                        return
            return
        for index in range(start, min(len(keys), start + PAIR_TRIES)):
            key = keys[index]
            if remaining & key != remaining:
                grow(chosen + [key], remaining & key, index + 1)

    grow([], full, 0)
    return found, visits[0] > SEARCH_BUDGET and not found


# layout

def read_lef_vias(path):
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = set()
        elif name and len(words) >= 2 and words[0] == "LAYER":
            vias[name].add(words[1].rstrip(";"))
        elif name and words[:2] == ["END", name]:
            name = None
    if not vias:
        raise PatchError(f"{path}: no via")
    return vias


ROUTE_STARTS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}
NET_WORDS = {"+", "USE", "SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "SCAN", "RESET", "TIEOFF", "SOURCE", "DIST",
             "NETLIST", "TEST", "TIMING", "USER", "VIRTUAL", "RECT", "FIXEDBUMP", "TAPER", "*"}
NET_WORDS_WITH_VALUE = {"WEIGHT", "MASK", "STYLE", "TAPERRULE", "NONDEFAULTRULE", "SHAPE", "ORIGINAL", "PATTERN",
                        "ESTCAP", "FREQUENCY", "XTALK"}


def def_key(name):
    return name.replace("\\", "")


def netlist_key(name):
    return name[1:] if name.startswith("\\") else name


def metal_index(layer):
    match = re.fullmatch(r"[MV](\d+)", layer)
    return int(match.group(1)) + (1 if layer.startswith("V") else 0) if match else 0


class Layout:
    """placement and the layers of every net's wiring, from a routed DEF"""

    def __init__(self, path, lef):
        self.vias = read_lef_vias(lef)
        self.places = {}
        self.layers = {}
        self.uses = {}
        section = None
        statement = []
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "NETS") and len(words) >= 2:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            statement += words
            if not line.rstrip().endswith(";"):
                continue
            try:
                if section == "VIAS":
                    self.via(statement)
                elif section == "COMPONENTS":
                    self.component(statement)
                else:
                    self.net(statement)
            except (IndexError, ValueError) as error:
                raise PatchError(f"{path}:{number}: statement not read ({error})")
            statement = []
        if not self.places or not self.layers:
            raise PatchError(f"{path}: no component or no net")

    def via(self, words):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[index + 1:index + 4])
            elif word == "RECT":
                layers.add(words[index + 1])
        self.vias[words[1]] = layers

    def component(self, words):
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                self.places[def_key(words[1])] = (int(words[index + 2]), int(words[index + 3]))
                return

    def net(self, words):
        name = def_key(words[1])
        layers = set()
        index = 2
        depth = 0
        routing = False
        while index < len(words):
            word = words[index]
            index += 1
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif depth or word == ";":
                continue
            elif word in ROUTE_STARTS:
                routing = True
                layers.add(words[index])
                index += 1
            elif word == "USE":
                self.uses[name] = words[index]
                index += 1
            elif word in NET_WORDS:
                continue
            elif word in NET_WORDS_WITH_VALUE:
                index += 1
            elif routing and word in self.vias:
                layers.update(self.vias[word])
            else:
                raise ValueError(f"net {words[1]}: word '{word}'")
        self.layers[name] = layers

    def top_metal(self, net):
        layers = self.layers.get(def_key(netlist_key(net)))
        if layers is None:
            raise PatchError(f"net {database_name(net)} is not in the layout")
        return max((metal_index(layer) for layer in layers), default=0)

    def layer_text(self, net):
        layers = self.layers.get(def_key(netlist_key(net)), set())
        return " ".join(sorted(layers, key=lambda layer: (metal_index(layer), layer))) or "unrouted"

    def place(self, instance):
        key = def_key(netlist_key(instance))
        if key not in self.places:
            raise PatchError(f"instance {database_name(instance)} is not placed in the layout")
        return self.places[key]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# solver

def solver_models(lines, sources, assertion, count):
    """up to count assignments of the sources that satisfy the assertion, each different from those before"""
    symbols = list(sources.values())
    keys = {symbol: key for key, symbol in sources.items()}
    found = []
    blocks = []
    for _ in range(count):
        query = [f"(declare-const {symbol} Bool)" for symbol in symbols] + lines + [f"(assert {assertion})"]
        query += blocks + ["(check-sat)", f"(get-value ({' '.join(symbols)}))", ""]
        try:
            result = subprocess.run([SOLVER, "-in", "-smt2", f"-t:{SOLVER_TIMEOUT_MS}"], input="\n".join(query),
                                    text=True, capture_output=True, timeout=SOLVER_TIMEOUT_MS / 1000 + 60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise PatchError(f"the SMT solver did not run: {error}")
        answer = result.stdout.split(None, 1)
        if not answer or answer[0] not in ("sat", "unsat"):
            raise PatchError(f"the SMT solver answered '{result.stdout.strip()[:200]}' {result.stderr.strip()[:200]}")
        if answer[0] == "unsat":
            break
        values = dict(re.findall(r"\((s\d+) (true|false)\)", answer[1]))
        if set(values) != set(symbols):
            raise PatchError("the SMT solver gave no value for every source")
        found.append({keys[symbol]: value == "true" for symbol, value in values.items()})
        blocks.append("(assert (not (and " + " ".join(
            f"{'' if value == 'true' else '(not '}{symbol}{'' if value == 'true' else ')'}"
            for symbol, value in values.items()) + " true)))")
    return found


def next_state_smt(design, name, prefix, lines, names, sources, data=None):
    """SMT-LIB term of the value that a flop stores at the next edge, with scan held off"""
    cell = design.cell(name)
    terms = {}
    for pin in compile_tree(cell.ff["next_state"])[0]:
        net = design.connections[name].get(pin)
        if pin == "SE" or net is None:
            terms[pin] = "false"
        elif pin == "D" and data is not None:
            terms[pin] = data
        else:
            terms[pin] = design.smt(net, prefix, lines, names, sources)
    term = tree_smt(cell.ff["next_state"], terms)
    return f"(not {term})" if design.inverting(cell) else term


# the patch

class Spare:
    def __init__(self, name, master, kind, island, place):
        self.name = name
        self.master = master
        self.kind = kind
        self.island = island
        self.place = place


class Generator:
    def __init__(self, old, new, cells, layout, banned):
        self.old = old
        self.new = new
        self.cells = cells
        self.layout = layout
        self.banned = banned
        self.output_pin = {}
        self.incomplete = set()
        self.short = set()

    # registers whose next state changes

    def check_registers(self):
        old_registers = set(self.old.registers())
        new_registers = self.new.registers()
        missing = sorted(old_registers - set(new_registers))
        if missing:
            raise PatchError(f"{len(missing)} registers of the base are missing from the new netlist, "
                             f"first {database_name(missing[0])}")
        added = sorted(set(new_registers) - old_registers)
        if added:
            raise PatchError(f"{len(added)} registers of the new netlist are not in the base, first "
                             f"{database_name(added[0])}; a metal-only change can add no register")
        for name in new_registers:
            if self.old.inverting(self.old.cell(name)) != self.new.inverting(self.new.cell(name)):
                raise PatchError(f"register {database_name(name)} changes polarity")
        self.registers = new_registers

    def detection_sets(self):
        """random patterns, then each narrow input bus enumerated over every value"""
        sets = [("random", Samples(RANDOM_PATTERNS))]
        buses = [port for port in self.new.netlist.ports if self.new.netlist.direction[port] == "input"
                 and port in self.new.netlist.ranges and not port.startswith("scan")]
        for port in buses:
            bits = self.new.netlist.bits(port)
            if len(bits) > ENUMERATED_WIDTH:
                continue
            samples = Samples(round_up(1 << len(bits)))
            for index, bit in enumerate(reversed(bits)):
                samples.set("port " + bit, 0, 1 << len(bits),
                            sum(1 << value for value in range(1 << len(bits)) if value >> index & 1))
            sets.append((port, samples))
        return sets

    def find_changed(self):
        changed = set()
        self.detected_by = {}
        for label, samples in self.detection_sets():
            old = sampled(self.old, samples)
            new = sampled(self.new, samples)
            for name in self.registers:
                if name not in changed and old.next_state(name) != new.next_state(name):
                    changed.add(name)
                    self.detected_by[name] = label
            endpoints_old = old.functional_endpoints()
            for endpoint, net in new.functional_endpoints().items():
                if endpoint not in endpoints_old:
                    raise PatchError(f"endpoint {endpoint} is not in the base")
                if old.value(endpoints_old[endpoint]) != new.value(net):
                    raise PatchError(f"endpoint {endpoint} changes function; only register inputs are patched")
        self.changed = [name for name in self.registers if name in changed]
        if not self.changed:
            raise PatchError("no register of the new netlist differs from the base")

    def seeds(self):
        """for each changed register, source values under which the base and the new netlist differ"""
        seeds = []
        for name in self.changed:
            lines, sources = [], {}
            old_term = next_state_smt(self.old, name, "o", lines, {}, sources)
            new_term = next_state_smt(self.new, name, "n", lines, {}, sources)
            found = solver_models(lines, sources, f"(not (= {old_term} {new_term}))", SEEDS_PER_REGISTER)
            if not found:
                raise PatchError(f"register {database_name(name)} differs on patterns but the solver proves it "
                                 f"unchanged")
            seeds += found
        return seeds

    # patterns around the points where the registers change

    def build_samples(self, seeds):
        """each seed, then each narrow input bus enumerated around it, then each source of the seed flipped"""
        blocks = []
        for seed in seeds:
            blocks.append(("seed", seed, None))
            for port in self.new.netlist.ports:
                if self.new.netlist.direction[port] != "input" or port.startswith("scan"):
                    continue
                bits = self.new.netlist.bits(port)
                if 1 < len(bits) <= ENUMERATED_WIDTH and any("port " + bit in seed for bit in bits):
                    blocks.append(("bus", seed, bits))
            blocks.append(("flips", seed, sorted(seed)))
        sizes = []
        for kind, seed, extra in blocks:
            sizes.append(1 if kind == "seed" else (1 << len(extra)) if kind == "bus" else len(extra))
        width = round_up(sum(sizes) + RANDOM_PATTERNS)
        samples = Samples(width)
        offset = 0
        for (kind, seed, extra), size in zip(blocks, sizes):
            ones = (1 << size) - 1
            for key, value in seed.items():
                samples.set(key, offset, size, ones if value else 0)
            if kind == "bus":
                for index, bit in enumerate(reversed(extra)):
                    samples.set("port " + bit, offset, size,
                                sum(1 << value for value in range(size) if value >> index & 1))
            elif kind == "flips":
                for index, key in enumerate(extra):
                    samples.set(key, offset + index, 1, 0 if seed[key] else 1)
            offset += size
        self.samples = samples
        self.old_sampled = sampled(self.old, samples)
        self.new_sampled = sampled(self.new, samples)

    # interception pins and what each must carry

    def flop_next(self, design, name, data):
        cell = design.cell(name)
        names, function = compile_tree(cell.ff["next_state"])
        values = []
        for pin in names:
            net = design.connections[name].get(pin)
            if pin == "D":
                values.append(data)
            elif pin == "SE" or net is None:
                values.append(0)
            else:
                values.append(design.value(net))
        value = function(values, design.mask)
        return value ^ design.mask if design.inverting(cell) else value

    def pins_of(self, name):
        """(instance, pin, gates from that pin to the register's data pin), nearest first"""
        old = self.old
        found = [(name, "D", [])]
        frontier = [(old.connections[name]["D"], [])]
        for _ in range(PIN_DEPTH):
            following = []
            for net, path in frontier:
                source = old.driver.get(net)
                if source is None or source[0] == "port" or not old.combinational(source[0]):
                    continue
                if len(old.loads.get(net, [])) != 1:
                    continue
                owner = source[0]
                cell = old.cell(owner)
                outputs = [bit for bit, direction in cell.direction.items()
                           if direction == "output" and old.connections[owner].get(bit) is not None]
                if len(outputs) != 1:
                    continue
                for pin in cell.compiled[source[1]][0]:
                    input_net = old.connections[owner].get(pin)
                    if input_net is None or is_constant(input_net):
                        continue
                    found.append((owner, pin, [owner] + path))
                    following.append((input_net, [owner] + path))
            frontier = following
        return found

    def through(self, path, pin, forced):
        """value at the register's data pin with one input pin of the path's first gate forced"""
        design = self.old_sampled
        value = forced
        entry = pin
        for owner in path:
            cell = design.cell(owner)
            output = next(bit for bit, direction in cell.direction.items() if direction == "output"
                          and bit in cell.compiled and design.connections[owner].get(bit) is not None)
            names, function = cell.compiled[output]
            inputs = []
            for input_pin in names:
                if input_pin == entry:
                    inputs.append(value)
                else:
                    net = design.connections[owner].get(input_pin)
                    inputs.append(design.value(net) if net is not None else 0)
            value = function(inputs, design.mask)
            following = design.loads[design.connections[owner][output]][0]
            entry = following[1]
        return value

    def requirements(self, name):
        """for each interception pin, the care sets of the kinds of change that fit it"""
        design = self.old_sampled
        mask = design.mask
        wanted = self.new_sampled.next_state(name)
        options = []
        for owner, pin, path in self.pins_of(name):
            current = design.value(design.connections[owner][pin])
            low = self.flop_next(design, name, self.through(path, pin, 0))
            high = self.flop_next(design, name, self.through(path, pin, mask))
            if (low ^ wanted) & (high ^ wanted):
                continue
            must_high = (high ^ wanted ^ mask) & (low ^ wanted)
            must_low = (low ^ wanted ^ mask) & (high ^ wanted)
            kinds = {}
            if not must_low & current:
                kinds["set"] = (must_high & ~current & mask, must_low)
            if not must_high & ~current & mask:
                kinds["clear"] = (must_low & current, must_high)
            kinds["flip"] = ((must_high & ~current | must_low & current) & mask,
                             (must_high & current | must_low & ~current) & mask)
            nets = {design.connections[owner][pin]} | {design.connections[gate][output]
                                                       for gate in path for output in design.connections[gate]
                                                       if design.cell(gate).direction.get(output) == "output"}
            options.append({"register": name, "instance": owner, "pin": pin, "path": path,
                            "net": design.connections[owner][pin], "kinds": kinds, "downstream": nets})
        if not options:
            raise PatchError(f"register {database_name(name)}: no pin within {PIN_DEPTH} gates can give its new "
                             f"function")
        return options

    # nets that a patch may tap

    def candidates(self):
        """nets of the base whose sources all lie in the changed registers' cones, with their values"""
        old = self.old
        support = set()
        for name in self.changed:
            lines, sources = [], {}
            next_state_smt(old, name, "o", lines, {}, sources)
            next_state_smt(self.new, name, "n", lines, {}, sources)
            support |= set(sources)
        inside = {}

        def admitted(net):
            if net in inside:
                return inside[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in inside:
                    stack.pop()
                    continue
                source = old.driver.get(current)
                if source is None:
                    inside[current] = False
                elif source[0] == "port":
                    inside[current] = "port " + source[1] in support
                else:
                    owner, bit = source
                    cell = old.cell(owner)
                    if cell.ff is not None:
                        inside[current] = "register " + owner in support
                    elif cell.sequential or bit not in cell.compiled:
                        inside[current] = f"output {owner}/{bit}" in support
                    else:
                        inputs = [old.connections[owner].get(pin) for pin in cell.compiled[bit][0]]
                        pending = [net for net in inputs if net is not None and not is_constant(net)
                                   and net not in inside]
                        if pending:
                            stack.extend(pending)
                            continue
                        inside[current] = all(net is None or is_constant(net) or inside[net] for net in inputs)
                stack.pop()
            return inside[net]

        scan_nets = self.scan_nets()
        design = self.old_sampled
        classes = collections.defaultdict(list)
        for net in sorted(set(old.driver)):
            source = old.driver[net]
            if source[0] == "port" or net in scan_nets or net.startswith("spare_"):
                continue
            if self.layout.uses.get(def_key(netlist_key(net)), "SIGNAL") != "SIGNAL":
                continue
            if not admitted(net):
                continue
            value = design.value(net)
            if value in (0, design.mask):
                continue
            classes[value].append(net)
        if not classes:
            raise PatchError("no net of the base can be tapped")
        self.classes = classes

    def scan_nets(self):
        """nets in the fan-out of scan_en, which function mode holds at 0, so they must not stand in for others"""
        found = set()
        stack = [bit for bit, direction in self.old.netlist.port_bits() if base_pin(bit) == "scan_en"]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            for owner, pin in self.old.loads.get(net, []):
                if owner == "port" or not self.old.combinational(owner):
                    continue
                cell = self.old.cell(owner)
                stack += [output for bit, output in self.old.connections[owner].items()
                          if cell.direction.get(bit) == "output"]
        return found

    # covers: literals that are all 1 wherever the term must be 1, and never all 1 where it must be 0

    def covers(self, on, off, size):
        """literal values whose AND is 1 on every point of on and 0 on every point of off, at most 256"""
        mask = self.old_sampled.mask
        literals = []
        for value in self.classes:
            literals += [literal for literal in (value, value ^ mask) if literal & on == on]
        if not literals:
            return []

        # The search runs on a few of the points where the term must be 0, and every cover that it finds is then
        # checked on all of them; a point that defeats a cover joins the search.
        ones = bit_positions(off)
        picked = set(ones[::max(1, len(ones) // (CARE_POINTS // 2))])
        picked.update(ones[:CARE_POINTS // 4])
        results = []
        for _ in range(REFINEMENTS):
            order = sorted(picked)
            compact = collections.defaultdict(list)
            for literal in literals:
                compact[gather(literal, order)].append(literal)
            keys = sorted(compact, key=lambda key: bin(key).count("1"))
            found, exhausted = search(keys, (1 << len(order)) - 1, size)
            if exhausted:
                self.incomplete.add(size)
            if not found:
                return []
            defeating = set()
            for chosen in found:
                for combination in itertools.product(*(compact[key] for key in chosen)):
                    term = mask
                    for literal in combination:
                        term &= literal
                    if term & off:
                        defeating.add(((term & off) & -(term & off)).bit_length() - 1)
                    elif len(results) < 256:
                        results.append(combination)
            if results or not defeating:
                return results
            picked |= defeating
        return results

    # nets for literals, gates and spares

    def nets_for(self, literal, polarity, barred):
        mask = self.old_sampled.mask
        value = literal if polarity == "+" else literal ^ mask
        return [net for net in self.classes.get(value, []) if net not in barred]

    def net_rank(self, net, anchor):
        place = min((self.layout.place(owner) for owner, _ in self.old.loads.get(net, []) + [self.old.driver[net]]
                     if owner != "port"), key=lambda place: distance(place, anchor))
        return (self.layout.top_metal(net) > TOP_PREFERRED_METAL, distance(place, anchor), net)

    def plan(self, options):
        """the cheapest patch over every choice of pins, form and literals

        Patches are ranked by spare cells, then by the tapped nets whose base wiring reaches above the preferred
        metal, then by kind (an OR or an AND before an XOR, which is larger and loads its inputs more), then by the
        distance from the tapped nets to the pins that they will feed."""
        best = None
        covers = {}
        self.alternatives = []
        for choice in itertools.product(*options):
            barred = set().union(*(option["downstream"] for option in choice))
            for form in FORMS:
                cost = len(form.shared) + len(choice)
                if best is not None and cost > best[0][0]:
                    continue
                if any(form.kind not in option["kinds"] for option in choice):
                    continue
                needed = collections.Counter(kind for kind, _ in form.shared)
                needed[form.last[0]] += len(choice)
                if any(len(self.free.get(kind, [])) < count for kind, count in needed.items()):
                    self.short.update(kind for kind, count in needed.items() if len(self.free.get(kind, [])) < count)
                    continue
                groups = [choice] if form.shared else [[option] for option in choice]
                terms = []
                for group in groups:
                    key = (tuple(id(option) for option in group), form.kind, len(form.slots))
                    if key not in covers:
                        on = off = 0
                        for option in group:
                            on |= option["kinds"][form.kind][0]
                            off |= option["kinds"][form.kind][1]
                        covers[key] = self.covers(on, off, len(form.slots))
                    term = self.realize(form, covers[key], barred, group)
                    if term is None:
                        break
                    terms.append(term)
                else:
                    rank = (cost, sum(term["high"] for term in terms), KIND_ORDER[form.kind],
                            sum(term["span"] for term in terms))
                    self.alternatives.append((cost, min(term["count"] for term in terms),
                                              max(term["high_count"] for term in terms)))
                    if best is None or rank < best[0]:
                        best = (rank, form, choice, terms)
        return best

    def anchor(self, group):
        places = [self.layout.place(option["instance"]) for option in group]
        return (sum(place[0] for place in places) // len(places), sum(place[1] for place in places) // len(places))

    def realize(self, form, covers, barred, group):
        """the best nets for the form: literal nets of one cover, and for each register its pin's net m and a net
        mc complementary to m where the form needs one; None if no cover can be built"""
        anchor = self.anchor(group)
        mask = self.old_sampled.mask
        merges = []
        for option in group:
            merge = {"m": option["net"]}
            if "mc" in form.last[1]:
                found = [net for net in self.classes.get(self.old_sampled.value(option["net"]) ^ mask, [])
                         if net not in barred]
                if not found:
                    return None
                merge["mc"] = min(found, key=lambda net: self.net_rank(net, self.anchor([option])))
            merges.append(merge)
        fixed = [net for merge in merges for net in merge.values()]
        best = None
        count = high_count = 0
        for cover in covers:
            cover_rank = None
            for order in sorted(set(itertools.permutations(cover))):
                nets = []
                for literal, polarity in zip(order, form.slots):
                    found = self.nets_for(literal, polarity, barred)
                    if not found:
                        break
                    nets.append(min(found, key=lambda net: self.net_rank(net, anchor)))
                else:
                    ranks = [self.net_rank(net, anchor) for net in nets + fixed]
                    rank = (sum(high for high, _, _ in ranks), sum(span for _, span, _ in ranks))
                    if cover_rank is None or rank < cover_rank:
                        cover_rank = rank
                    if best is None or rank < best[0]:
                        best = (rank, nets)
            if cover_rank is not None:
                count += 1
                high_count += cover_rank[0] > 0
        if best is None:
            return None
        return {"high": best[0][0], "span": best[0][1], "literals": best[1], "merges": merges, "group": group,
                "count": count, "high_count": high_count}

    # spares

    def spares(self):
        """free spares by type: output open and every input on its island's tie net"""
        found = collections.defaultdict(list)
        ties = {}
        for name in self.old.netlist.order:
            match = SPARE_NAME.match(netlist_key(name))
            if match and match.group(3) == "tie":
                cell = self.old.cell(name)
                outputs = [self.old.connections[name].get(pin) for pin, direction in cell.direction.items()
                           if direction == "output"]
                if len(outputs) != 1 or outputs[0] is None or cell.function.get(
                        next(pin for pin, direction in cell.direction.items() if direction == "output")) != ("const", 0):
                    raise PatchError(f"tie cell {database_name(name)} does not drive one net low")
                ties[match.group(1), match.group(2)] = outputs[0]
        for name in self.old.netlist.order:
            match = SPARE_NAME.match(netlist_key(name))
            if not match or match.group(3) == "tie":
                continue
            kind = match.group(3)
            if kind not in SPARE_FUNCTIONS:
                raise PatchError(f"spare {database_name(name)} has the unknown type {kind}")
            master = self.old.netlist.instances[name]["master"]
            self.check_function(name, master, kind)
            tie = ties.get((match.group(1), match.group(2)))
            if tie is None:
                raise PatchError(f"spare {database_name(name)} has no tie cell spare_r{match.group(1)}"
                                 f"c{match.group(2)}_tie driving its island")
            connections = self.old.connections[name]
            cell = self.old.cell(name)
            outputs = [connections.get(pin) for pin, direction in cell.direction.items() if direction == "output"]
            if any(net is not None and self.old.loads.get(net) for net in outputs):
                continue
            if any(connections.get(pin) != tie for pin, direction in cell.direction.items() if direction == "input"):
                continue
            found[kind].append(Spare(name, master, kind, tie, self.layout.place(name)))
        return found

    def check_function(self, name, master, kind):
        pins, function = SPARE_FUNCTIONS[kind]
        cell = self.cells[master]
        outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
        if sorted(pin for pin, direction in cell.direction.items() if direction == "input") != sorted(pins) \
                or len(outputs) != 1 or outputs[0] not in cell.compiled:
            raise PatchError(f"spare {database_name(name)} ({master}) does not have the pins of a {kind}")
        names, compiled = cell.compiled[outputs[0]]
        for values in itertools.product((0, 1), repeat=len(pins)):
            assignment = dict(zip(pins, values))
            if compiled([assignment[pin] for pin in names], 1) != int(function(*values)):
                raise PatchError(f"spare {database_name(name)} ({master}) is not a {kind}")
        if master in self.banned:
            raise PatchError(f"spare {database_name(name)} is the banned cell {master}")
        self.output_pin[master] = outputs[0]

    # building the patch

    def build(self, plan, free):
        _, form, choice, terms = plan
        used = set()
        created = []
        gates = []

        def take(kind, targets):
            spares = [spare for spare in free.get(kind, []) if spare.name not in used]
            if not spares:
                raise PatchError(f"no free spare of type {kind} in the base")

            def cost(spare):
                total = 0
                for target in targets:
                    if isinstance(target, tuple):
                        total += distance(spare.place, target)
                    else:
                        total += min(distance(spare.place, self.layout.place(owner)) for owner, _ in
                                     self.old.loads.get(target, []) + [self.old.driver[target]] if owner != "port")
                return (total, spare.name)

            spare = min(spares, key=cost)
            used.add(spare.name)
            return spare

        def new_net():
            name = f"meco_net{len(created) + 1}"
            if name in self.old.driver or name in self.old.loads:
                raise PatchError(f"net {name} exists in the base")
            created.append(name)
            return name

        for term in terms:
            literals = term["literals"]
            shared = []
            for kind, inputs in form.shared:
                nets = [literals[int(ref[1:])] if ref.startswith("l") else shared[int(ref[1:])]["output"]
                        for ref in inputs]
                targets = [net for net in nets if net not in created]
                targets += [self.layout.place(option["instance"]) for option in term["group"]]
                spare = take(kind, targets)
                gate = {"spare": spare, "inputs": list(zip(SPARE_FUNCTIONS[kind][0], nets)), "output": new_net(),
                        "option": None}
                shared.append(gate)
                gates.append(gate)
            for option, merge in zip(term["group"], term["merges"]):
                kind, inputs = form.last
                nets = []
                for ref in inputs:
                    if ref in merge:
                        nets.append(merge[ref])
                    elif ref.startswith("l"):
                        nets.append(literals[int(ref[1:])])
                    else:
                        nets.append(shared[int(ref[1:])]["output"])
                targets = [net for net in nets if net not in created] + [self.layout.place(option["instance"])]
                targets += [gate["spare"].place for gate in shared]
                spare = take(kind, targets)
                gates.append({"spare": spare, "inputs": list(zip(SPARE_FUNCTIONS[kind][0], nets)),
                              "output": new_net(), "option": option})

        operations = [{"op": "create_net", "net": net} for net in created]
        for gate in gates:
            name = database_name(gate["spare"].name)
            for pin, net in gate["inputs"]:
                operations.append({"op": "disconnect", "inst": name, "pin": pin})
                operations.append({"op": "connect", "inst": name, "pin": pin, "net": database_name(net)})
            output_pin = self.output_pin[gate["spare"].master]
            if output_pin in self.old.connections[gate["spare"].name]:
                operations.append({"op": "disconnect", "inst": name, "pin": output_pin})
            operations.append({"op": "connect", "inst": name, "pin": output_pin, "net": gate["output"]})
        for gate in gates:
            option = gate["option"]
            if option is not None:
                name = database_name(option["instance"])
                operations.append({"op": "disconnect", "inst": name, "pin": option["pin"]})
                operations.append({"op": "connect", "inst": name, "pin": option["pin"], "net": gate["output"]})
        self.operations = operations
        self.gates = gates
        self.created = created
        self.form = form

    def apply(self):
        """the base netlist after the patch's operations, made as the layout stage makes them"""
        return apply_operations(self.operations, self.old, self.cells)


def apply_operations(operations, old, cells):
    instances = {name: dict(old.connections[name]) for name in old.netlist.order}
    masters = {name: old.netlist.instances[name]["master"] for name in old.netlist.order}
    by_key = {database_name(name): name for name in instances}
    nets = {database_name(net): net for net in set(old.driver) | set(old.loads)}
    for number, operation in enumerate(operations, 1):
        kind = operation.get("op")
        if kind == "create_net":
            if operation["net"] in nets:
                raise PatchError(f"operation {number}: net {operation['net']} exists")
            nets[operation["net"]] = operation["net"]
            continue
        name = by_key.get(operation.get("inst"))
        if name is None:
            raise PatchError(f"operation {number}: no instance {operation.get('inst')}")
        pin = operation.get("pin")
        if pin not in cells[masters[name]].direction:
            raise PatchError(f"operation {number}: {masters[name]} has no pin {pin}")
        if kind == "disconnect":
            if pin not in instances[name]:
                raise PatchError(f"operation {number}: {operation['inst']}/{pin} is not connected")
            del instances[name][pin]
        elif kind == "connect":
            if pin in instances[name]:
                raise PatchError(f"operation {number}: {operation['inst']}/{pin} is connected already")
            if operation.get("net") not in nets:
                raise PatchError(f"operation {number}: no net {operation.get('net')}")
            instances[name][pin] = nets[operation["net"]]
        else:
            raise PatchError(f"operation {number}: unknown operation {kind}")
    for name, master in masters.items():
        cell = cells[master]
        for pin, direction in cell.direction.items():
            if direction == "input" and pin not in instances[name] and pin in old.connections[name]:
                raise PatchError(f"input {database_name(name)}/{pin} is left open")
    return instances, masters, list(old.netlist.order)


def prove(patched, new, registers):
    """the solver's proof that each patched register stores what the new netlist's does; failures with a model"""
    failures = {}
    for name in registers:
        lines, sources = [], {}
        left = next_state_smt(patched, name, "p", lines, {}, sources)
        right = next_state_smt(new, name, "n", lines, {}, sources)
        models = solver_models(lines, sources, f"(not (= {left} {right}))", 1)
        if models:
            failures[name] = models[0]
    return failures


def compare(patched, new, sets, registers):
    for label, samples in sets:
        left = sampled(patched, samples)
        right = sampled(new, samples)
        for name in registers:
            if left.next_state(name) != right.next_state(name):
                raise PatchError(f"register {database_name(name)} of the patched netlist differs from the new "
                                 f"netlist on the {label} patterns")


def write_summary(path, generator):
    layout = generator.layout
    gates = generator.gates
    with open(path, "w") as handle:
        handle.write("generated by scripts/meco_patch.py\n\n")
        handle.write(f"registers changed: {len(generator.changed)}\n")
        for name in generator.changed:
            handle.write(f"  {database_name(name)} (found on the {generator.detected_by[name]} patterns)\n")
        handle.write(f"form: {generator.form.name} ({generator.form.kind}), {len(gates)} spare cells\n")
        cost = len(gates)
        same = [entry for entry in generator.alternatives if entry[0] == cost]
        handle.write(f"choices of pins and form at this cost: {len(same)}, with at least "
                     f"{sum(entry[1] for entry in same)} covers by nets of the base, of which at most "
                     f"{sum(entry[2] for entry in same)} need a net wired above M{TOP_PREFERRED_METAL}\n")
        handle.write("pins rewired:\n")
        for gate in gates:
            option = gate["option"]
            if option is not None:
                handle.write(f"  {database_name(option['instance'])}/{option['pin']} of "
                             f"{database_name(option['register'])}: from {database_name(option['net'])} to "
                             f"{gate['output']}\n")
        handle.write(f"spares used: {len(gates)}\n")
        for gate in gates:
            spare = gate["spare"]
            inputs = " ".join(f"{pin}={database_name(net)}" for pin, net in gate["inputs"])
            handle.write(f"  {database_name(spare.name)} {spare.master} at ({spare.place[0] / 1000:.3f}, "
                         f"{spare.place[1] / 1000:.3f}) um: {inputs}, output {gate['output']}\n")
        tapped = []
        for gate in gates:
            for _, net in gate["inputs"]:
                if net not in generator.created and net not in tapped:
                    tapped.append(net)
        for gate in gates:
            if gate["option"] is not None and gate["option"]["net"] not in tapped:
                tapped.append(gate["option"]["net"])
        handle.write(f"nets of the base that gain or lose pins: {len(tapped)}\n")
        for net in tapped:
            handle.write(f"  {database_name(net)}: base layers {layout.layer_text(net)}\n")
        handle.write("equal choices for each tapped net, counted on the patterns (nets of the base with the same or "
                     "the complementary value, and how many of them are wired above M5):\n")
        for net in tapped:
            value = generator.old_sampled.value(net)
            same = generator.classes.get(value, [])
            other = generator.classes.get(value ^ generator.old_sampled.mask, [])
            high = sum(layout.top_metal(choice) > TOP_PREFERRED_METAL for choice in same + other)
            handle.write(f"  {database_name(net)}: {len(same)} equal, {len(other)} complementary, {high} above "
                         f"M{TOP_PREFERRED_METAL}\n")
        above = [net for net in tapped if layout.top_metal(net) > TOP_PREFERRED_METAL]
        handle.write(f"of them with base wiring above M{TOP_PREFERRED_METAL}: {len(above)}\n")
        for net in above:
            handle.write(f"  {database_name(net)}\n")
        loads = collections.Counter(net for gate in gates for _, net in gate["inputs"])
        idle = []
        for gate in gates:
            option = gate["option"]
            if option is not None and len(generator.old.loads.get(option["net"], [])) == 1 \
                    and not loads[option["net"]]:
                idle.append(generator.old.driver[option["net"]][0])
        handle.write(f"cells of the base left driving nothing (they stay, as no cell is removed): {len(idle)}\n")
        for name in idle:
            handle.write(f"  {database_name(name)} {generator.old.netlist.instances[name]['master']}\n")
        ties = sorted({gate["spare"].island for gate in gates})
        handle.write(f"tie nets that lose pins: {len(ties)}\n")
        for net in ties:
            handle.write(f"  {net}: base layers {layout.layer_text(net)}\n")
        handle.write(f"nets created: {len(generator.created)}\n")
        for net in generator.created:
            handle.write(f"  {net}\n")
        handle.write(f"operations: {len(generator.operations)}\n")
        handle.write(f"patterns around the changes: {generator.samples.width}; changed registers proved by the "
                     f"solver: {len(generator.changed)}\n")
        if generator.incomplete:
            sizes = ", ".join(str(size) for size in sorted(generator.incomplete))
            handle.write(f"searches for terms of {sizes} literals stopped at their budget; a smaller patch of that "
                         f"size may exist\n")


def main():
    parser = argparse.ArgumentParser(description="metal-only patch of a routed netlist from a new synthesis, on "
                                                 "spare cells")
    parser.add_argument("--base", required=True, help="the base's routed netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base's routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--new", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--libs", required=True, help="Liberty files or patterns, space separated")
    parser.add_argument("--banned", help="one banned cell a line")
    parser.add_argument("--json", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()
    for path in (arguments.json, arguments.verilog, arguments.summary):
        if os.path.exists(path):
            os.remove(path)
    try:
        cells = read_libraries(arguments.libs.split())
        banned = set()
        if arguments.banned:
            banned = set(re.findall(r"^\S+", open(arguments.banned).read(), re.M))
            if not banned:
                raise PatchError(f"no cell in {arguments.banned}")
        old = Design(Netlist(arguments.base), cells, RANDOM_PATTERNS)
        new = Design(Netlist(arguments.new), cells, RANDOM_PATTERNS)
        layout = Layout(arguments.def_path, arguments.lef)
        generator = Generator(old, new, cells, layout, banned)
        generator.check_registers()
        generator.find_changed()
        print(f"meco_patch: registers changed {len(generator.changed)}: "
              f"{' '.join(database_name(name) for name in generator.changed)}")
        free = generator.free = generator.spares()
        seeds = generator.seeds()
        for attempt in range(REFINEMENTS):
            generator.build_samples(seeds)
            generator.candidates()
            options = [generator.requirements(name) for name in generator.changed]
            options = [[option for option in register_options if option["kinds"]] for register_options in options]
            plan = generator.plan(options)
            if plan is None and generator.short:
                raise PatchError(f"no patch: the base has too few free spares of type "
                                 f"{', '.join(sorted(generator.short))} for the forms that give the new function")
            if plan is None:
                raise PatchError(f"no patch of the known forms (up to {MAX_LITERALS} literals) gives the new "
                                 f"function from nets of the base")
            generator.build(plan, free)
            instances, masters, order = generator.apply()
            write_verilog(arguments.verilog + ".draft", old.netlist, cells, instances, masters, order)
            patched = Design(Netlist(arguments.verilog + ".draft"), cells, RANDOM_PATTERNS)
            failures = prove(patched, new, generator.changed)
            if not failures:
                break
            print(f"meco_patch: the solver refutes {len(failures)} registers, first "
                  f"{database_name(next(iter(failures)))}; patterns refined")
            seeds += list(failures.values())
        else:
            raise PatchError(f"no proved patch after {REFINEMENTS} refinements")
        compare(patched, new, generator.detection_sets(), generator.registers)
    except (PatchError, ParseError) as error:
        for path in (arguments.verilog + ".draft",):
            if os.path.exists(path):
                os.remove(path)
        sys.exit(f"meco_patch: {error}")
    with open(arguments.json, "w") as handle:
        json.dump(generator.operations, handle, indent=1)
        handle.write("\n")
    with open(arguments.verilog + ".draft") as source, open(arguments.verilog, "w") as target:
        source.readline()
        target.write("// generated by scripts/meco_patch.py\n")
        for line in source:
            target.write(line)
    os.remove(arguments.verilog + ".draft")
    write_summary(arguments.summary, generator)
    print(f"meco_patch: form {generator.form.name}, spares {len(generator.gates)}, nets created "
          f"{len(generator.created)}, operations {len(generator.operations)}")


if __name__ == "__main__":
    main()
