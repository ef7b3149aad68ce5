#!/usr/bin/env python3
import argparse
import hashlib
import heapq
import random
import re
import sys
import time
from collections import defaultdict
from itertools import combinations, permutations


def fail(message):
    sys.exit(f"eco_patch: FAIL {message}")


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.sequential = False
        self.pad = False
        self.kind = None


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|\\\n|[{};]|[^{};"\\/]+|[\\/]', re.S)


def liberty_groups(text):
    root = ["library", "", {}, []]
    stack = [root]
    buffer = []
    for token in LIBERTY_TOKEN.findall(text):
        if token.startswith("/*") or token == "\\\n":
            continue
        if token == "{":
            header = "".join(buffer).strip()
            buffer = []
            match = re.match(r'(\w+)\s*\((.*)\)\s*$', header, re.S)
            kind, args = (match.group(1), match.group(2).strip().strip('"')) if match else (header, "")
            group = [kind, args, {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif token == "}":
            if buffer and "".join(buffer).strip():
                liberty_attribute(stack[-1], "".join(buffer))
            buffer = []
            stack.pop()
        elif token == ";":
            liberty_attribute(stack[-1], "".join(buffer))
            buffer = []
        else:
            buffer.append(token)
    return root


def liberty_attribute(group, text):
    text = text.strip()
    if ":" in text and not text.startswith("("):
        key, _, value = text.partition(":")
        if "(" not in key:
            group[2][key.strip()] = value.strip().strip('"')


def bus_bits(name, first, last):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_liberty(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            root = liberty_groups(handle.read())
        libraries = [group for group in root[3] if group[0] == "library"] or [root]
        for library in libraries:
            bus_types = {}
            for group in library[3]:
                if group[0] == "type":
                    bus_types[group[1]] = group[2]
            for group in library[3]:
                if group[0] == "cell":
                    master = liberty_cell(group, bus_types)
                    masters.setdefault(master.name, master)
    return masters


def liberty_cell(group, bus_types):
    master = Master(group[1])
    attributes = group[2]
    master.pad = attributes.get("pad_cell") == "true"
    if "clock_gating_integrated_cell" in attributes:
        master.sequential = True
    local_types = dict(bus_types)
    for child in group[3]:
        if child[0] == "type":
            local_types[child[1]] = child[2]
    for child in group[3]:
        kind = child[0]
        if kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            master.sequential = True
        elif kind == "pin":
            for name in child[1].split(","):
                liberty_pin(master, name.strip(), child[2])
        elif kind == "bus":
            bus_type = local_types.get(child[2].get("bus_type"), {})
            first = int(bus_type.get("bit_from", 0))
            last = int(bus_type.get("bit_to", 0))
            bits = bus_bits(child[1], first, last)
            master.buses[child[1]] = bits
            for bit in bits:
                liberty_pin(master, bit, child[2])
            for pin in child[3]:
                if pin[0] == "pin" and pin[1] in bits:
                    liberty_pin(master, pin[1], {**child[2], **pin[2]}, replace=True)
    if master.pad:
        master.kind = "pad"
    elif master.sequential:
        master.kind = "sequential"
    elif any(pin not in master.functions for pin in master.outputs):
        master.kind = "macro"
    else:
        master.kind = "combinational"
    return master


def liberty_pin(master, name, attributes, replace=False):
    direction = attributes.get("direction", "").strip('"')
    if replace:
        for pins in (master.inputs, master.outputs):
            if name in pins:
                pins.remove(name)
    if direction in ("input", "inout"):
        master.inputs.append(name)
    if direction in ("output", "inout"):
        master.outputs.append(name)
    if attributes.get("clock") == "true":
        master.clock_pins.add(name)
    if "function" in attributes and direction == "output":
        master.functions[name] = attributes["function"]


# FUNCTIONS
# A Liberty function becomes a Python expression over integers of many bits, with M as the all-ones mask.

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def compile_function(text, inputs):
    tokens = FUNCTION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot read the Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left}^{parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"({parse_unary()}^M)"
        elif peek() == "(":
            take()
            value = parse_or()
            if take() != ")":
                fail(f"unbalanced Liberty function '{text}'")
        else:
            token = take()
            if token == "0":
                value = "0"
            elif token == "1":
                value = "M"
            elif token in inputs:
                value = "v" + str(inputs.index(token))
            else:
                fail(f"Liberty function '{text}' reads {token}, which is not an input")
        while peek() == "'":
            take()
            value = f"({value}^M)"
        return value

    body = parse_or()
    if position != len(tokens):
        fail(f"cannot read the Liberty function '{text}'")
    arguments = ",".join(["M"] + ["v" + str(index) for index in range(len(inputs))])
    return eval(f"lambda {arguments}: {body}")


# VERILOG

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(.)", re.S)

CONSTANT_NETS = ("1'b0", "1'b1")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.ranges = {}
        self.aliases = []

    def add_instance(self, name, master, pins):
        self.instances[name] = [master, pins]

    def functional_loads(self, net):
        return [(name, pin) for name, pin in self.loads.get(net, [])
                if name == "" or not is_antenna(master_of(self, name))]


def constant_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = "".join("0" if digit in "xz?" else digit for digit in digits)
    elif base == "h":
        bits = "".join("0000" if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("000" if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [CONSTANT_NETS[int(bit)] for bit in bits]


def read_verilog(path):
    netlist = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for escaped, word, constant, number, symbol in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped))
        elif word:
            tokens.append(("word", word))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        elif symbol:
            tokens.append(("symbol", symbol))
    del text
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position][1] != value:
            fail(f"{path}: expected '{value}', read '{tokens[position][1]}' at token {position}")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position][1] != "[":
            return None
        first = int(tokens[position + 1][1])
        if tokens[position + 2][1] == ":":
            last = int(tokens[position + 3][1])
            position += 5
        else:
            last = first
            position += 3
        return first, last

    def read_expression():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while tokens[position][1] != "}":
                bits.extend(read_expression())
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            return bits
        if kind == "constant":
            position += 1
            return constant_bits(value)
        if kind in ("name", "word"):
            position += 1
            selected = read_range()
            if selected is None:
                declared = netlist.ranges.get(value)
                if declared is None:
                    return [value]
                return bus_bits(value, *declared)
            return bus_bits(value, *selected)
        if value == ")":
            return []
        fail(f"{path}: cannot read a connection at '{value}' (token {position})")

    while position < count:
        kind, value = tokens[position]
        if value == "module":
            netlist.module = tokens[position + 1][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            position += 1
        elif value in ("input", "output", "inout", "wire"):
            position += 1
            declared = read_range()
            while True:
                name = tokens[position][1]
                position += 1
                if declared is not None:
                    netlist.ranges[name] = declared
                bits = bus_bits(name, *declared) if declared is not None else [name]
                if value == "input":
                    netlist.inputs.extend(bits)
                elif value == "output":
                    netlist.outputs.extend(bits)
                elif value == "inout":
                    netlist.inputs.extend(bits)
                    netlist.outputs.extend(bits)
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
        elif value == "assign":
            position += 1
            left = read_expression()
            expect("=")
            right = read_expression()
            expect(";")
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases.extend(zip(left, right))
        elif kind in ("word", "name"):
            master = value
            position += 1
            if tokens[position][1] == "#":
                fail(f"{path}: parameterised instance of {master}")
            name = tokens[position][1]
            position += 1
            expect("(")
            pins = {}
            while tokens[position][1] != ")":
                expect(".")
                pin = tokens[position][1]
                position += 1
                expect("(")
                pins[pin] = read_expression()
                expect(")")
                if tokens[position][1] == ",":
                    position += 1
            position += 1
            expect(";")
            netlist.add_instance(name, master, pins)
        else:
            fail(f"{path}: unexpected '{value}' at token {position}")
    return netlist


# CONNECTIVITY

ASSIGN = Master("$assign")
ASSIGN.inputs, ASSIGN.outputs, ASSIGN.functions, ASSIGN.kind = ["A"], ["X"], {"X": "A"}, "combinational"


def build(netlist, masters):
    netlist.masters = masters
    netlist.pins = {}
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    netlist.unknown = defaultdict(int)
    for index, (left, right) in enumerate(netlist.aliases):
        netlist.instances[f"$assign{index}"] = ["$assign", {"A": [right], "X": [left]}]
    masters["$assign"] = ASSIGN
    for port in netlist.inputs:
        netlist.driver[port] = ("", port)
    for port in netlist.outputs:
        netlist.loads[port].append(("", port))
    for name, (master_name, connections) in netlist.instances.items():
        master = masters.get(master_name)
        pins = {}
        if master is None:
            if connections:
                netlist.unknown[master_name] += 1
            netlist.pins[name] = pins
            continue
        for pin, bits in connections.items():
            if pin in master.buses:
                names = master.buses[pin]
                if len(bits) != len(names):
                    fail(f"{netlist.path}: {name}.{pin} has {len(bits)} bits, {master_name} {len(names)}")
                pins.update(zip(names, bits))
            elif len(bits) == 1:
                pins[pin] = bits[0]
            elif len(bits) > 1:
                fail(f"{netlist.path}: {name}.{pin} has {len(bits)} bits on a scalar pin")
        netlist.pins[name] = pins
        outputs = set(master.outputs)
        for pin, net in pins.items():
            if pin in outputs:
                if net in CONSTANT_NETS:
                    continue
                if net in netlist.driver:
                    fail(f"{netlist.path}: net {net} has two drivers, {netlist.driver[net]} and {name}/{pin}")
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    return netlist


def master_of(netlist, name):
    return netlist.masters.get(netlist.instances[name][0])


def is_leaf(master):
    return master is not None and master.kind in ("sequential", "macro", "pad")


# NAMES
# Flow-made copies of a cell (CTS clones of clock gates, "_copy_<n>") stand for the cell of the new netlist that
# they were cloned from, so they share its leaf vectors and its roots.

COPY_SUFFIX = re.compile(r"_copy_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_$")


def match_instances(new, base):
    stems = defaultdict(list)
    for name in new.instances:
        stems[REGISTER_SUFFIX.sub("", name)].append(name)
    canonical = {}
    for name, (master_name, _) in base.instances.items():
        if name in new.instances:
            canonical[name] = name
            continue
        original = COPY_SUFFIX.sub("", name)
        if original != name and new.instances.get(original, [None])[0] == master_name:
            canonical[name] = original
            continue
        if is_leaf(base.masters.get(master_name)):
            candidates = stems.get(REGISTER_SUFFIX.sub("", name), [])
            if len(candidates) == 1 and candidates[0] not in base.instances:
                canonical[name] = candidates[0]
    base.canonical = canonical
    new.canonical = {name: name for name in new.instances}
    base.images = defaultdict(list)
    for name, image in sorted(canonical.items()):
        base.images[image].append(name)


# SIMULATION

def prepare(netlist):
    evaluators = []
    leaves = []
    order = []
    state = {}
    combinational = {}
    for name, pins in netlist.pins.items():
        master = master_of(netlist, name)
        if master is None:
            continue
        if master.kind == "combinational":
            if master.outputs:
                combinational[name] = master
        elif is_leaf(master):
            for pin in master.outputs:
                if pin in pins:
                    leaves.append((pins[pin], f"pin:{netlist.canonical.get(name, name)}/{pin}"))
    for port in netlist.inputs:
        leaves.append((port, f"port:{port}"))
    for net in netlist.loads:
        if net not in netlist.driver and net not in CONSTANT_NETS:
            leaves.append((net, f"net:{net}"))
    for start in sorted(combinational):
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if done:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                continue
            state[name] = 1
            stack.append((name, True))
            pins = netlist.pins[name]
            for pin in combinational[name].inputs:
                net = pins.get(pin)
                source = netlist.driver.get(net)
                if source and source[0] in combinational:
                    if state.get(source[0]) == 1:
                        fail(f"{netlist.path}: combinational loop through {name} and {source[0]}")
                    if source[0] not in state:
                        stack.append((source[0], False))
    compiled = {}
    for name in order:
        master = combinational[name]
        pins = netlist.pins[name]
        inputs = [pins.get(pin, "1'b0") for pin in master.inputs]
        for pin in master.outputs:
            if pin not in pins:
                continue
            key = (master.name, pin)
            if key not in compiled:
                compiled[key] = compile_function(master.functions[pin], master.inputs)
            evaluators.append((compiled[key], inputs, pins[pin]))
    netlist.evaluators = evaluators
    netlist.leaves = leaves


def leaf_vector(seed, key, width):
    digest = hashlib.shake_256(f"{seed}:{key}".encode()).digest((width + 7) // 8)
    return int.from_bytes(digest, "little") & ((1 << width) - 1)


def simulate(netlist, values, width):
    mask = (1 << width) - 1
    signature = {"1'b0": 0, "1'b1": mask}
    for net, key in netlist.leaves:
        signature[net] = values(key)
    for function, inputs, output in netlist.evaluators:
        signature[output] = function(mask, *[signature[net] for net in inputs])
    return signature


# JUSTIFICATION
# Uniform random vectors almost never reach a condition such as a 16-bit address decode, so a change behind one
# would look unchanged. Every net whose rarer value shows in few columns is therefore driven to that value by a
# small circuit search (implication plus decisions on unjustified gates), and the leaf values it needs become a
# further column, with the other leaves filled at random.

def truth_table(master, pin):
    count = len(master.inputs)
    rows = 1 << count
    mask = (1 << rows) - 1
    projections = []
    for index in range(count):
        projection = 0
        for row in range(rows):
            if row >> index & 1:
                projection |= 1 << row
        projections.append(projection)
    return compile_function(master.functions[pin], master.inputs)(mask, *projections)


def gate_tables(netlist):
    cached = getattr(netlist, "gates", None)
    if cached is not None:
        return cached
    gates = {}
    tables = {}
    for name, pins in netlist.pins.items():
        master = master_of(netlist, name)
        if master is None or master.kind != "combinational":
            continue
        for pin in master.outputs:
            if pin not in pins:
                continue
            key = (master.name, pin)
            if key not in tables:
                tables[key] = truth_table(master, pin)
            inputs = tuple(pins.get(input_pin, "1'b0") for input_pin in master.inputs)
            gates[pins[pin]] = (tables[key], inputs)
    netlist.gates = gates
    return gates


class Justifier:
    def __init__(self, gates, seed, limit=64, cone_limit=6000, fixed=None):
        self.random = random.Random(seed)
        self.fixed = fixed or {}
        self.limit = limit
        self.cone_limit = cone_limit
        self.gate = gates
        self.fanout = defaultdict(list)
        self.implications = {}
        for output, (_, inputs) in gates.items():
            for net in dict.fromkeys(inputs):
                self.fanout[net].append(output)

    def table(self, table, count, known, values, output):
        key = (table, count, known, values, output)
        result = self.implications.get(key)
        if result is None:
            rows = [row for row in range(1 << count) if row & known == values
                    and (output is None or (table >> row & 1) == output)]
            if not rows:
                result = (True, None, (), ())
            else:
                implied_output = None
                outputs = {table >> row & 1 for row in rows}
                if output is None and len(outputs) == 1:
                    implied_output = outputs.pop()
                implied_inputs = []
                for index in range(count):
                    if known >> index & 1:
                        continue
                    bits = {row >> index & 1 for row in rows}
                    if len(bits) == 1:
                        implied_inputs.append((index, bits.pop()))
                result = (False, implied_output, tuple(implied_inputs), tuple(rows))
            self.implications[key] = result
        return result

    def state(self, net, assigned):
        table, inputs = self.gate[net]
        known = values = 0
        for index, source in enumerate(inputs):
            if source in assigned:
                known |= 1 << index
                if assigned[source]:
                    values |= 1 << index
        return table, inputs, known, values

    def cone(self, target):
        members = set()
        stack = [target]
        while stack:
            net = stack.pop()
            if net in members:
                continue
            members.add(net)
            if len(members) > self.cone_limit:
                return None
            if net in self.gate:
                stack.extend(self.gate[net][1])
        return members

    def propagate(self, queue, assigned, trail, cone):
        while queue:
            net = queue.pop()
            checks = [net] if net in self.gate else []
            checks.extend(output for output in self.fanout.get(net, ()) if output in cone)
            for output in checks:
                table, inputs, known, values = self.state(output, assigned)
                conflict, implied_output, implied_inputs, _ = self.table(
                    table, len(inputs), known, values, assigned.get(output))
                if conflict:
                    return False
                updates = [(inputs[index], bit) for index, bit in implied_inputs]
                if implied_output is not None:
                    updates.append((output, implied_output))
                for source, bit in updates:
                    current = assigned.get(source)
                    if current is None:
                        assigned[source] = bit
                        trail.append(source)
                        queue.append(source)
                    elif current != bit:
                        return False
        return True

    def unjustified(self, assigned, trail):
        for net in trail:
            if net not in self.gate:
                continue
            table, inputs, known, values = self.state(net, assigned)
            _, implied_output, _, _ = self.table(table, len(inputs), known, values, None)
            if implied_output is None:
                return net
        return None

    def solve(self, target, bit):
        """Returns ('sat', assignment), ('unsat', None) or ('abort', None)."""
        cone = self.cone(target)
        if cone is None:
            return "abort", None
        if self.fixed.get(target, bit) != bit:
            return "unsat", None
        assigned = {"1'b0": 0, "1'b1": 1, **self.fixed, target: bit}
        trail = [target]
        if not self.propagate([target], assigned, trail, cone):
            return "unsat", None
        decisions = []
        failures = 0
        while True:
            net = self.unjustified(assigned, trail)
            if net is None:
                return "sat", assigned
            table, inputs, known, values = self.state(net, assigned)
            _, _, _, rows = self.table(table, len(inputs), known, values, assigned[net])
            row = self.random.choice(rows)
            open_inputs = [index for index in range(len(inputs)) if not known >> index & 1]
            index = self.random.choice(open_inputs)
            choice = (inputs[index], row >> index & 1)
            decisions.append((len(trail), choice[0], choice[1], False))
            ok = self.assign(choice[0], choice[1], assigned, trail, cone)
            while not ok:
                failures += 1
                if failures > self.limit:
                    return "abort", None
                while decisions and decisions[-1][3]:
                    size = decisions.pop()[0]
                    self.undo(size, assigned, trail)
                if not decisions:
                    return "unsat", None
                size, source, value, _ = decisions.pop()
                self.undo(size, assigned, trail)
                decisions.append((size, source, 1 - value, True))
                ok = self.assign(source, 1 - value, assigned, trail, cone)

    def assign(self, net, bit, assigned, trail, cone):
        current = assigned.get(net)
        if current is not None:
            return current == bit
        assigned[net] = bit
        trail.append(net)
        return self.propagate([net], assigned, trail, cone)

    @staticmethod
    def undo(size, assigned, trail):
        while len(trail) > size:
            del assigned[trail.pop()]


class Vectors:
    def __init__(self, seed, random_width=256, held=None):
        self.seed = seed
        self.held = held or {}
        self.random_width = random_width
        self.directed = 0
        self.known = defaultdict(int)
        self.values = defaultdict(int)
        self.cache = {}
        self.columns = []
        self.tags = []

    @property
    def width(self):
        return self.random_width + self.directed

    def __call__(self, key):
        vector = self.cache.get(key)
        if vector is None:
            vector = leaf_vector(self.seed, key, self.random_width)
            if self.directed:
                fill = leaf_vector(self.seed, "directed:" + key, self.directed)
                known = self.known.get(key, 0)
                fill = (fill & ~known) | self.values.get(key, 0)
                vector |= fill << self.random_width
            self.cache[key] = vector
        return vector

    def holding(self):
        mask = (1 << self.width) - 1
        return lambda key: (mask if self.held[key] else 0) if key in self.held else self(key)

    def add_column(self, bits, tag=None):
        self.columns.append(dict(bits))
        self.tags.append(tag)
        column = 1 << self.directed
        for key, bit in bits.items():
            self.known[key] |= column
            if bit:
                self.values[key] |= column
        self.directed += 1
        self.cache.clear()


def refine(netlists, vectors, threshold=4, rounds=6, log=None):
    """Adds columns until every net shows its rarer value in `threshold` columns, is proven constant or is given
    up on."""
    justifiers = [Justifier(gate_tables(netlist), f"{vectors.seed}:justify:{index}")
                  for index, netlist in enumerate(netlists)]
    keys = [dict(netlist.leaves) for netlist in netlists]
    constant = [set() for _ in netlists]
    given_up = [set() for _ in netlists]
    attempts = [defaultdict(int) for _ in netlists]
    for round_number in range(rounds):
        signatures = [simulate(netlist, vectors, vectors.width) for netlist in netlists]
        width = vectors.width
        added = 0
        for index, netlist in enumerate(netlists):
            justifier = justifiers[index]
            for net in sorted(justifier.gate):
                if net in constant[index] or net in given_up[index]:
                    continue
                ones = bin(signatures[index][net]).count("1")
                rare = min(ones, width - ones)
                if rare >= threshold or attempts[index][net] >= threshold:
                    continue
                attempts[index][net] += 1
                verdict, assigned = justifier.solve(net, 1 if ones < width - ones else 0)
                if verdict == "unsat":
                    if rare:
                        fail(f"the search calls {net} constant, and simulation has seen it toggle")
                    constant[index].add(net)
                elif verdict == "abort":
                    given_up[index].add(net)
                else:
                    leaf_keys = keys[index]
                    vectors.add_column({leaf_keys[leaf]: bit for leaf, bit in assigned.items() if leaf in leaf_keys},
                                       (index, net))
                    added += 1
        if log:
            log(f"justify round {round_number + 1}: {added} columns, width {vectors.width}, "
                f"constant {[len(item) for item in constant]}, given up {[len(item) for item in given_up]}")
        if not added:
            break
    signatures = [simulate(netlist, vectors, vectors.width) for netlist in netlists]
    return signatures, constant


# PLACEMENT

def read_def_locations(path):
    locations = {}
    scale = 1.0
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", text)
                if match:
                    scale = float(match.group(1))
                if re.match(r"COMPONENTS \d+ ;", text):
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            entry.append(text)
            if text.endswith(";"):
                joined = " ".join(entry)
                entry = []
                name = re.match(r"-\s+(\S+)", joined)
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
                if name and place:
                    locations[re.sub(r"\\(.)", r"\1", name.group(1))] = (int(place.group(1)) / scale,
                                                                          int(place.group(2)) / scale)
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return locations


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# BASE NET CLASSES

def is_antenna(master):
    return master is not None and master.kind == "combinational" and master.inputs and not master.outputs


def is_tie(master):
    return (master is not None and master.kind == "combinational" and not master.inputs
            and len(master.outputs) == 1 and master.functions.get(master.outputs[0]) in ("0", "1"))


def is_scan_flop(master):
    return master is not None and master.kind == "sequential" and "SCD" in master.inputs and "SCE" in master.inputs


def classify_base(base):
    functional = {}
    for net, loads in base.loads.items():
        functional[net] = [(name, pin) for name, pin in loads
                           if name == "" or not is_antenna(master_of(base, name))]
    clock = set()
    clock_leaf = set()
    scan_enable = set()
    for net, loads in functional.items():
        for name, pin in loads:
            if name == "":
                continue
            master = master_of(base, name)
            if is_leaf(master) and pin in master.clock_pins:
                clock.add(net)
                if (master.kind == "sequential" and "GCLK" not in master.outputs
                        and not name.startswith("spare_")):
                    clock_leaf.add(net)
            if is_scan_flop(master) and pin == "SCE" and not name.startswith("spare_"):
                scan_enable.add(net)
    for net, (name, _) in base.driver.items():
        if name.startswith("clock_"):
            clock.add(net)
    stack = list(clock)
    while stack:
        net = stack.pop()
        name = base.driver.get(net, ("", ""))[0]
        if not name:
            continue
        master = master_of(base, name)
        if master and master.kind == "combinational" and len(master.inputs) == 1:
            source = base.pins[name].get(master.inputs[0])
            if source and source not in clock:
                clock.add(source)
                stack.append(source)
    excluded = {}
    for net in set(base.driver) | set(base.loads):
        if net in CONSTANT_NETS:
            continue
        name = base.driver.get(net, ("", ""))[0]
        master = master_of(base, name) if name else None
        loads = functional.get(net, [])
        if name.startswith("spare_") or net.startswith("spare_"):
            excluded[net] = "spare"
        elif is_tie(master):
            excluded[net] = "tie"
        elif net in clock:
            excluded[net] = "clock"
        elif not loads:
            excluded[net] = "antenna-only"
        elif all(pin in ("SCD", "SCE") and name_ != "" and is_leaf(master_of(base, name_))
                 for name_, pin in loads):
            excluded[net] = "scan-only"
    base.functional = functional
    base.clock_nets = clock
    base.clock_leaf_nets = clock_leaf
    base.scan_enable_nets = scan_enable
    base.excluded = excluded


# ROOTS

class Supports:
    """Structural leaf support of each net, as a bit set over leaf keys shared between netlists."""

    def __init__(self, netlist, index, hidden=()):
        self.gate = {output: inputs for _, inputs, output in netlist.evaluators}
        self.keys = {net: key for net, key in netlist.leaves if key not in hidden}
        self.hidden = {net for net, key in netlist.leaves if key in hidden}
        self.index = index
        self.memo = {"1'b0": 0, "1'b1": 0}
        self.memo.update(dict.fromkeys(self.hidden, 0))

    def __call__(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.keys:
                key = self.keys[current]
                memo[current] = 1 << self.index.setdefault(key, len(self.index))
                stack.pop()
                continue
            inputs = self.gate.get(current, ())
            pending = [source for source in inputs if source not in memo]
            if pending:
                stack.extend(pending)
                continue
            support = 0
            for source in inputs:
                support |= memo[source]
            memo[current] = support
            stack.pop()
        return memo[net]


def leaf_roots(netlist, name):
    master = master_of(netlist, name)
    pins = netlist.pins[name]
    return [pin for pin in master.inputs if pin in pins]


class Prover:
    """Searches for leaf values on which a net of the new netlist and a net of the base differ. The leaf values
    of every difference found are kept, to become a further column."""

    XOR = 0b0110
    XNOR = 0b1001

    def __init__(self, new, base, seed, limit=2000, held=None):
        self.sides = [(gate_tables(new), dict(new.leaves)), (gate_tables(base), dict(base.leaves))]
        self.seed = seed
        self.limit = limit
        self.fixed = {"k:" + key: bit for key, bit in (held or {}).items()}
        self.counterexamples = []

    def cone(self, side, root, gates):
        prefix = ("n:", "b:")[side]
        source, keys = self.sides[side]

        def rename(net):
            if net in CONSTANT_NETS:
                return net
            if net in keys:
                return "k:" + keys[net]
            return prefix + net

        stack = [root]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in keys or net in CONSTANT_NETS or net not in source:
                continue
            seen.add(net)
            table, inputs = source[net]
            gates[prefix + net] = (table, tuple(rename(item) for item in inputs))
            stack.extend(inputs)
        return rename(root)

    def solve(self, gates, name, variant):
        justifier = Justifier(gates, f"{self.seed}:miter:{name}{variant}", limit=self.limit,
                              cone_limit=2 * len(gates) + 2, fixed=self.fixed)
        verdict, assigned = justifier.solve("miter", 1)
        if verdict == "sat":
            self.counterexamples.append({net[2:]: bit for net, bit in assigned.items() if net.startswith("k:")})
        return verdict

    def differ(self, new_net, base_net, inverted=False, variant=""):
        gates = {}
        ends = (self.cone(0, new_net, gates), self.cone(1, base_net, gates))
        gates["miter"] = (self.XNOR if inverted else self.XOR, ends)
        return self.solve(gates, new_net, variant)

    def differ_network(self, new_net, sketch, inverted=False):
        """The same search against the last cell of a sketch, whose operands are nets of either side."""
        gates = {}
        end = self.cone(0, new_net, gates)
        ends = [self.cone(side, net, gates) for side, net in sketch.operands]
        names = []
        for number, (_, _, wires, table) in enumerate(sketch.cells):
            names.append(f"patch{number}")
            gates[names[-1]] = (table, tuple(ends[position] if kind == "operand" else names[position]
                                             for _, (kind, position) in wires))
        gates["miter"] = (self.XNOR if inverted else self.XOR, (end, names[-1]))
        return self.solve(gates, new_net, ":sketch")


def compare_roots(new, base, new_signature, base_signature, new_support, base_support, prover, only=None):
    """A root with equal signatures but another leaf support goes to the prover, and counts as changed unless
    proven equal."""
    changed = []
    added = []
    tally = defaultdict(int)
    for name in sorted(new.instances):
        if not is_leaf(master_of(new, name)):
            continue
        images = base.images.get(name, [])
        if not images:
            added.append(name)
            continue
        for pin in leaf_roots(new, name):
            net = new.pins[name][pin]
            for image in images:
                if only is not None and (image, pin) not in only:
                    continue
                base_net = base.pins[image].get(pin)
                if base_net is None or base_signature.get(base_net) != new_signature[net]:
                    changed.append((image, pin, name))
                elif new_support(net) != base_support(base_net):
                    verdict = prover.differ(net, base_net)
                    tally[verdict] += 1
                    if verdict != "unsat":
                        changed.append((image, pin, name))
    for port in new.outputs:
        if only is None and base_signature.get(port) != new_signature[port]:
            changed.append(("", port, ""))
    return changed, added, tally


# RECTIFICATION
# With every new register held at its reset value, the new logic is the base's again but for the changes that
# need no new register (constants, decode). A new net whose function no base net has, but whose function with the
# registers held is that of a base net, is the new version of that net. The base net is corrected there: its loads,
# all or some, move to one gate on the old net or to a copy of the new logic, and the logic downstream stays the
# base's own.

def reset_values(new, added):
    values = {}
    for name in sorted(added):
        master = master_of(new, name)
        if "RESET_B" in master.inputs:
            value = 0
        elif "SET_B" in master.inputs:
            value = 1
        else:
            continue
        for pin in master.outputs:
            if pin in new.pins[name]:
                values[f"pin:{name}/{pin}"] = 1 - value if pin.endswith("_N") else value
    return values


def is_buffer(master, pin):
    return (master is not None and master.kind == "combinational" and len(master.inputs) == 1
            and master.functions.get(pin) == "A")


class Forward:
    """Signatures of a netlist evaluated again, in topological order, from nets whose signatures are replaced and
    from cell inputs that see another value than their net (overrides: evaluator -> {input position: value})."""

    def __init__(self, netlist):
        self.evaluators = netlist.evaluators
        self.fanout = defaultdict(list)
        self.output_index = {}
        for index, (_, inputs, output) in enumerate(self.evaluators):
            self.output_index[output] = index
            for net in dict.fromkeys(inputs):
                self.fanout[net].append(index)

    def changes(self, signatures, mask, replaced=None, overrides=None, seeds=()):
        replaced = replaced or {}
        overrides = overrides or {}
        delta = dict(replaced)
        pending = sorted(set(seeds) | {index for net in replaced for index in self.fanout.get(net, ())})
        done = set()
        while pending:
            index = heapq.heappop(pending)
            if index in done:
                continue
            done.add(index)
            function, inputs, output = self.evaluators[index]
            if output in replaced:
                continue
            values = [delta.get(net, signatures[net]) for net in inputs]
            for position, value in overrides.get(index, {}).items():
                values[position] = value
            value = function(mask, *values)
            if value != signatures[output]:
                delta[output] = value
                for following in self.fanout.get(output, ()):
                    heapq.heappush(pending, following)
        return delta

    def cone(self, nets):
        reached = set(nets)
        stack = sorted(nets)
        while stack:
            net = stack.pop()
            for index in self.fanout.get(net, ()):
                output = self.evaluators[index][2]
                if output not in reached:
                    reached.add(output)
                    stack.append(output)
        return reached


def root_table(new, base):
    roots = []
    for name in sorted(new.instances):
        if not is_leaf(master_of(new, name)):
            continue
        for pin in leaf_roots(new, name):
            for image in base.images.get(name, []):
                base_net = base.pins[image].get(pin)
                if base_net is not None:
                    roots.append((image, pin, new.pins[name][pin], base_net))
    return roots


def correctable(base, net):
    """A base net that can take a new driver: driven by a logic cell, read by cells only, and of no reserved
    class."""
    name, _ = base.driver.get(net, ("", ""))
    if not name or name.startswith("spare_") or net in base.excluded:
        return False
    master = master_of(base, name)
    if master is None or master.kind != "combinational" or is_tie(master):
        return False
    loads = base.functional.get(net, [])
    return bool(loads) and all(load for load, _ in loads)


def follows(base, net, group):
    """True for the output of a buffer or an inverter whose input is in group, which follows its input."""
    name, _ = base.driver.get(net, ("", ""))
    master = master_of(base, name) if name else None
    if master is None or master.kind != "combinational" or len(master.inputs) != 1:
        return False
    return base.pins[name].get(master.inputs[0]) in group


REGISTER_NAME = re.compile(r"^pin:(.*?)(\$_[A-Z0-9_]+)?/(\w+)$")

# Truth tables over rows (old value << 1) | register value.
RELATIONS = {0b1110: "{n} | {r}", 0b1101: "{n} | ~{r}", 0b1000: "{n} & {r}", 0b0100: "{n} & ~{r}",
             0b0110: "{n} ^ {r}", 0b1001: "~({n} ^ {r})", 0b0010: "~{n} & {r}", 0b0001: "~({n} | {r})",
             0b0111: "~({n} & {r})", 0b1011: "~{n} | {r}", 0b1010: "{r}", 0b0101: "~{r}"}


def relation(base_net, old, new_value, register_keys, register_signatures, mask):
    """The new function of a corrected net in terms of its old function and one new register, where one register
    decides it; otherwise the new registers that it reads."""
    names = [register_name(key) for key in register_keys]
    if len(register_keys) == 1:
        register = register_signatures[0]
        table = 0
        for row in range(4):
            columns = (old if row & 2 else old ^ mask) & (register if row & 1 else register ^ mask)
            if not columns:
                continue
            bits = new_value & columns
            if bits and bits != columns:
                break
            if bits:
                table |= 1 << row
        else:
            if table in RELATIONS:
                return RELATIONS[table].format(n=base_net, r=names[0])
    return f"{base_net} with " + ", ".join(names)


class Rectifier:
    """Finds the rectification points: base nets whose loads, all or some, take the new function of a net of the
    new netlist. A move of load pins is kept only where it makes roots match and breaks none, on the held
    signatures; the new netlist's topological order makes the earliest points win."""

    ACTIVATION = 4
    OVERLAID = 256

    def __init__(self, new, base, comparison, added, log):
        self.new, self.base, self.comparison, self.log = new, base, comparison, log
        self.reset = reset_values(new, added)
        self.forward = Forward(base)
        self.roots = root_table(new, base)
        self.root_at = {(image, pin): index for index, (image, pin, _, _) in enumerate(self.roots)}
        self.by_net = defaultdict(list)
        for index, root in enumerate(self.roots):
            self.by_net[root[3]].append(index)
        self.register_keys = {net: key for net, key in new.leaves if key in self.reset and key.endswith("/Q")}
        self.activated = set()
        self.new_forward = Forward(new)

    def slots(self, cell, pin):
        master = master_of(self.base, cell)
        pins = self.base.pins[cell]
        position = master.inputs.index(pin)
        return [(self.forward.output_index[pins[output]], position) for output in master.outputs
                if pins.get(output) in self.forward.output_index]

    def movable(self, cell, pin):
        master = master_of(self.base, cell)
        if is_leaf(master):
            return (cell, pin) in self.root_at
        return master is not None and master.kind == "combinational" and pin in master.inputs

    def run(self):
        """Passes until the points found are all activated. Each pass adds columns on which a found point's new
        function differs from the base net's old one, alone and laid over the justified columns of nets that the
        point reaches, so that the next pass sees a root that the point reaches only through a rare condition."""
        vectors = self.comparison.vectors
        for number in range(1, 3):
            points, wrong = self.search()
            fresh = [point for point in points if (point["new"], point["target"]) not in self.activated]
            self.log(f"rectification pass {number}: {len(points)} points, {len(wrong)} roots left to cones")
            if not fresh:
                break
            prover = Prover(self.new, self.base, self.comparison.seed, 64, held=self.comparison.held)
            tags = defaultdict(list)
            for column, tag in enumerate(vectors.tags):
                if tag is not None:
                    tags[tag].append(column)
            added = 0
            for point in fresh:
                self.activated.add((point["new"], point["target"]))
                first = len(prover.counterexamples)
                for variant in range(self.ACTIVATION):
                    prover.differ(point["new"], point["target"], point["polarity"] < 0, f":{variant}")
                activations = prover.counterexamples[first:first + 2]
                reached = [(1, net) for net in sorted(self.forward.cone([point["target"]]))]
                reached += [(0, net) for net in sorted(self.new_forward.cone([point["new"]]))]
                columns = sorted({column for tag in reached for column in tags.get(tag, ())})
                step = max(1, len(columns) // self.OVERLAID)
                for activation in activations:
                    for column in columns[::step][:self.OVERLAID]:
                        vectors.add_column({**vectors.columns[column], **activation})
                        added += 1
            for assignment in prover.counterexamples:
                vectors.add_column(assignment)
            self.log(f"rectification: {len(prover.counterexamples)} activation columns, {added} laid over justified "
                     f"ones")
            self.comparison.simulate()
        return points, self.forward.cone([point["target"] for point in points])

    def search(self):
        comparison, new, base = self.comparison, self.new, self.base
        free_new, free_base = comparison.free
        held_new, held_base = comparison.holding
        vectors = comparison.vectors
        width = vectors.width
        mask = (1 << width) - 1
        reset = self.reset
        cofactor = simulate(new, lambda key: (mask if reset[key] else 0) if key in reset else vectors(key), width)
        known = set()
        by_signature = defaultdict(list)
        for net in sorted(free_base):
            if net in CONSTANT_NETS:
                continue
            known.add(free_base[net])
            if correctable(base, net):
                by_signature[free_base[net]].append(net)
        candidates = []
        for _, _, net in new.evaluators:
            signature, old = free_new[net], cofactor[net]
            if signature in known or old in (0, mask) or old == signature:
                continue
            if old in by_signature or old ^ mask in by_signature:
                candidates.append(net)

        roots = self.roots
        want = [held_new[new_net] for _, _, new_net, _ in roots]
        current = dict(held_base)
        overrides = {}
        root_values = {}
        moved = set()
        wrong = {index for index, (_, _, _, base_net) in enumerate(roots) if current[base_net] != want[index]}

        def trial(moves):
            trial_overrides = {index: dict(slots) for index, slots in overrides.items()}
            trial_roots = {}
            seeds = set()
            for cell, pin, value in moves:
                if (cell, pin) in self.root_at:
                    trial_roots[self.root_at[(cell, pin)]] = value
                    continue
                for index, position in self.slots(cell, pin):
                    trial_overrides.setdefault(index, {})[position] = value
                    seeds.add(index)
            delta = self.forward.changes(current, mask, overrides=trial_overrides, seeds=seeds)
            touched = {index for net in delta for index in self.by_net.get(net, ())} | set(trial_roots)

            def value(index):
                if index in trial_roots:
                    return trial_roots[index]
                if index in root_values:
                    return root_values[index]
                return delta.get(roots[index][3], current[roots[index][3]])

            fixed = {index for index in touched & wrong if value(index) == want[index]}
            broken = {index for index in touched - wrong if value(index) != want[index]}
            return (delta, trial_overrides, trial_roots), fixed, broken

        # Safeguards as for reuse: the prover, with the new registers held, must find no difference, and where it
        # gives up the supports must be equal and the signature balanced.
        hidden_support = Supports(new, comparison.index, reset)
        base_support = comparison.supports[1]
        prover = Prover(new, base, comparison.seed, 64, held=reset)
        tally = defaultdict(int)
        checked = {}
        verdicts = {}

        def proven(net, target, polarity):
            if (net, target) not in checked:
                verdict = prover.differ(net, target, inverted=polarity < 0)
                tally[verdict] += 1
                verdicts[(net, target)] = verdict
                ones = bin(cofactor[net]).count("1")
                checked[(net, target)] = verdict == "unsat" or (
                    verdict == "abort" and hidden_support(net) == base_support(target)
                    and min(ones, width - ones) * 16 >= width)
            return checked[(net, target)]

        found = {}
        dropped = 0

        def keep(state, fixed, moves, net, polarities):
            delta, trial_overrides, trial_roots = state
            current.update(delta)
            overrides.clear()
            overrides.update(trial_overrides)
            root_values.update(trial_roots)
            wrong.difference_update(fixed)
            for cell, pin, _ in moves:
                moved.add((cell, pin))
                target = base.pins[cell][pin]
                point = found.setdefault((net, target), {"new": net, "target": target,
                                                         "polarity": polarities[target], "pins": [], "roots": set()})
                point["pins"].append((cell, pin))
                point["roots"] |= {roots[index][0] for index in fixed}

        for net in candidates:
            old = cofactor[net]
            plus = by_signature.get(old, [])
            minus = by_signature.get(old ^ mask, [])
            group = set(plus) | set(minus)
            heads = [(target, 1) for target in plus if not follows(base, target, group)]
            heads += [(target, -1) for target in minus if not follows(base, target, group)]
            groups = []
            for target, polarity in heads:
                wanted = held_new[net] if polarity > 0 else held_new[net] ^ mask
                if current[target] == wanted:
                    continue
                pins = [(cell, pin) for cell, pin in sorted(base.functional[target])
                        if (cell, pin) not in moved and self.movable(cell, pin)]
                if pins:
                    groups.append((target, polarity, [(cell, pin, wanted) for cell, pin in pins]))
            if not groups:
                continue
            polarities = {target: polarity for target, polarity, _ in groups}

            # Every load of every head together, then each head, then each load pin on its own.
            tries = [[move for _, _, moves in groups for move in moves]]
            if len(groups) > 1:
                tries += [moves for _, _, moves in groups]
            tries += [[move] for _, _, moves in groups for move in moves if len(moves) > 1]
            kept = False
            for moves in tries:
                if any((cell, pin) in moved for cell, pin, _ in moves):
                    continue
                state, fixed, broken = trial(moves)
                if not fixed and moves is tries[0]:
                    break
                if not fixed or broken:
                    continue
                targets = sorted({base.pins[cell][pin] for cell, pin, _ in moves})
                if not all(proven(net, target, polarities[target]) for target in targets):
                    continue
                keep(state, fixed, moves, net, polarities)
                kept = True
            if not kept:
                dropped += 1

        points = [found[key] for key in found]
        for point in points:
            point["proof"] = verdicts.get((point["new"], point["target"]), "")
            point["roots"] = sorted(point["roots"])
            point["pins"].sort()
        self.log(f"rectification: {len(candidates)} candidates, {len(points)} points kept, {dropped} dropped; "
                 f"points {tally_text(tally, 'left undecided, kept only when balanced')}")
        return points, wrong


def register_name(key):
    match = REGISTER_NAME.match(key)
    if not match:
        return key
    return match.group(1) + ("" if match.group(3) == "Q" else "/" + match.group(3))


def describe(point, comparison, register_keys):
    free_new, free_base = comparison.free
    mask = (1 << comparison.vectors.width) - 1
    support = comparison.supports[0](point["new"])
    readers = [(key, leaf) for leaf, key in sorted(register_keys.items(), key=lambda item: item[1])
               if key in comparison.index and support >> comparison.index[key] & 1]
    value = free_new[point["new"]] ^ (0 if point["polarity"] > 0 else mask)
    return relation(point["target"], free_base[point["target"]], value, [key for key, _ in readers],
                    [free_new[leaf] for _, leaf in readers], mask)


# PATCH

class Patch:
    def __init__(self):
        self.cells = []
        self.registers = []
        self.nets = []
        self.connects = []
        self.rewires = []
        self.removes = []

    def lines(self):
        lines = []
        for name, master, serves in self.cells:
            lines.append(f"cell {name} {master} serves {serves}")
        for name, master in self.registers:
            lines.append(f"register {name} {master} serves {name}")
        for net in self.nets:
            lines.append(f"net {net}")
        for name, pin, netref in self.connects:
            lines.append(f"connect {name} {pin} {netref}")
        for name, pin, netref in self.rewires:
            lines.append(f"rewire {name} {pin} {netref}")
        for name, reason in self.removes:
            lines.append(f"remove {name} {reason}")
        return lines


def serves_text(roots, shown=3):
    roots = sorted(roots)
    text = ",".join(roots[:shown])
    if len(roots) > shown:
        text += f" (+{len(roots) - shown} more)"
    return text


class Builder:
    """New logic built backwards from nets of the new netlist. A base net in forbidden (the nets that a correction
    changes) is never reused, since its signature no longer holds and reading it could close a loop."""

    def __init__(self, new, base, new_signature, base_signature, supports, prover, constant, added, locations,
                 width, forbidden=frozenset()):
        self.new = new
        self.base = base
        self.new_signature = new_signature
        self.constant = constant
        self.new_support, self.base_support = supports
        self.prover = prover
        self.tally = defaultdict(int)
        self.width = width
        self.matches = {}
        self.added = set(added)
        self.locations = locations
        self.mask = (1 << width) - 1
        self.candidates = defaultdict(list)
        self.clock_candidates = defaultdict(list)
        for net, signature in base_signature.items():
            if net in CONSTANT_NETS or net in forbidden:
                continue
            if net not in base.excluded:
                self.candidates[signature].append(net)
            if net in base.clock_leaf_nets:
                self.clock_candidates[signature].append(net)
        self.sources = {}
        self.nodes = {}
        self.order = []
        self.costs = {}
        self.pool = None
        self.index = None
        self.base_signature = base_signature
        self.shared = {}
        self.cofactors = None
        self.sketch_prover = Prover(new, base, prover.seed, self.SKETCH_LIMIT)

    def leaf_source(self, net):
        """An existing leaf's output is read from its own base net, even where that net only feeds the scan chain."""
        name, pin = self.new.driver.get(net, ("", ""))
        if not name:
            return ("base", net) if net in self.base.driver else None
        master = master_of(self.new, name)
        if not is_leaf(master) or name in self.added:
            return None
        for image in self.base.images.get(name, []):
            base_net = self.base.pins[image].get(pin)
            if base_net:
                return ("base", base_net)
        fail(f"the new logic reads {name}/{pin}, which drives no net in the base")

    def source(self, net):
        found = self.sources.get(net)
        if found is not None:
            return found
        signature = self.new_signature[net]
        driver = self.new.driver.get(net, ("", ""))
        master = master_of(self.new, driver[0]) if driver[0] else None
        if net in CONSTANT_NETS:
            found = ("constant", CONSTANT_NETS.index(net))
        elif driver[0] in self.added:
            if driver[1] != "Q":
                fail(f"the new logic reads {driver[0]}/{driver[1]}; only Q of a new register is supported")
            found = ("node", driver[0])
        elif is_leaf(master) or not driver[0]:
            found = self.leaf_source(net)
        elif net in self.constant:
            found = ("constant", 1 if signature == self.mask else 0)
        elif signature not in (0, self.mask) and self.reusable(net, signature):
            found = ("signature", net)
        elif is_buffer(master, driver[1]):
            found = self.source(self.new.pins[driver[0]][master.inputs[0]])
        else:
            node = f"cell:{driver[0]}"
            found = ("node", node)
            self.sources[net] = found
            self.add_node(node, master.name, driver[1], self.new.pins[driver[0]], master.inputs)
        if found is None:
            fail(f"no source for net {net} of the new netlist")
        self.sources[net] = found
        return found

    def add_node(self, node, master_name, pin, pins, input_pins):
        self.nodes[node] = {"master": master_name, "pin": pin, "inputs": []}
        self.order.append(node)
        for input_pin in input_pins:
            if input_pin in pins:
                self.nodes[node]["inputs"].append((input_pin, self.source(pins[input_pin])))
        return ("node", node)

    def drive(self, net, polarity, tag):
        """A cell of its own that gives the new function (inverted for polarity -1) to the loads of one corrected
        base net, so that each corrected net keeps its own driver and no more loads than it had."""
        name, pin = self.new.driver[net]
        master = master_of(self.new, name)
        while is_buffer(master, pin):
            net = self.new.pins[name][master.inputs[0]]
            name, pin = self.new.driver.get(net, ("", ""))
            master = master_of(self.new, name) if name else None
        if master is None or master.kind != "combinational":
            fail(f"rectification point {net} is not driven by a logic cell")
        node = f"drive:{tag}"
        if polarity > 0:
            return self.add_node(node, master.name, pin, self.new.pins[name], master.inputs)
        twin = complement(self.new.masters, master, pin)
        if twin:
            return self.add_node(node, twin[0], twin[1], self.new.pins[name], master.inputs)
        self.nodes[node] = {"master": INVERTER, "pin": "Y", "inputs": []}
        self.order.append(node)
        self.nodes[node]["inputs"].append(("A", self.source(net)))
        return ("node", node)

    def cost(self, net):
        """New cells that source(net) would build, counted without the prover."""
        memo = self.costs
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            name, pin = self.new.driver.get(current, ("", ""))
            master = master_of(self.new, name) if name else None
            signature = self.new_signature.get(current)
            if (current in self.sources or master is None or master.kind != "combinational"
                    or current in self.constant or signature in (0, self.mask) or signature in self.candidates):
                memo[current] = 0
                stack.pop()
                continue
            inputs = [self.new.pins[name][input_pin] for input_pin in master.inputs if input_pin in self.new.pins[name]]
            pending = [item for item in inputs if item not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = (0 if is_buffer(master, pin) else 1) + sum(memo[item] for item in dict.fromkeys(inputs))
            stack.pop()
        return memo[net]

    def cone_nets(self, net):
        nets = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen or current in CONSTANT_NETS:
                continue
            seen.add(current)
            nets.append(current)
            name, _ = self.new.driver.get(current, ("", ""))
            master = master_of(self.new, name) if name else None
            if master is not None and master.kind == "combinational":
                stack.extend(self.new.pins[name][pin] for pin in master.inputs if pin in self.new.pins[name])
        return sorted(nets)

    def correction(self, point, old, prover, library):
        """A few cells on the corrected net's old value and nets of either netlist, where the new function depends
        on those alone on every column, the result is cheaper than a copy of the new logic and the prover finds no
        difference with every input free; the corrected net's old driver then stays."""
        net, target, polarity = point["new"], point["target"], point["polarity"]
        mask = self.mask
        wanted = self.new_signature[net] ^ (0 if polarity > 0 else mask)
        budget = self.cost(net) + (0 if polarity > 0 else 1)
        options = []
        seen = set()

        def single(operands):
            key = tuple(sorted(operands))
            if key in seen:
                return
            seen.add(key)
            sketch = Sketch(mask, library)
            refs = [sketch.operand(1, target, old)]
            for other in key:
                refs.append(sketch.operand(0, other, self.new_signature[other], self.cost(other)))
            if sketch.fit(wanted, refs) and sketch.size() < budget:
                options.append((sketch.size(), len(key), sketch))

        # SINGLE NET
        # The exact difference functions are looked up first, then every net of the new cone is tried on its own.
        index = self.resubstitution_index()
        raising, lowering = wanted & ~old & mask, old & ~wanted
        for key in (wanted ^ old, raising, wanted | (old ^ mask), wanted & old, raising | old):
            for signature in (key, key ^ mask):
                for other in index.get(signature, ())[:4]:
                    single([other])
        pool = [other for other in self.cone_nets(net) if other != net and other in self.resubstitution_pool()]
        for other in pool:
            single([other])

        # NEW REGISTERS ONE BY ONE
        # With every other new register at reset, each register that the point reads changes the old value only
        # under its own condition (an address decode, say), which is looked up as a net of either netlist or made
        # from two of them.
        if not any(option[1] == 1 for option in options):
            sketch = self.shannon(point, old, wanted, library)
            if sketch is not None and sketch.size() < budget:
                options.append((sketch.size(), 1, sketch))

        # TWO OR THREE NETS
        if not options:
            ranked = []
            for other in pool:
                value = self.new_signature[other]
                for literal in (value, value ^ mask):
                    if raising and not literal & ~old & ~wanted & mask:
                        ranked.append((-bin(literal & raising).count("1"), other))
                    if lowering and not literal & old & wanted:
                        ranked.append((-bin(literal & lowering).count("1"), other))
            chosen = []
            for score, other in sorted(ranked):
                if score < 0 and other not in chosen:
                    chosen.append(other)
            for size in (2, 3):
                if options:
                    break
                for group in combinations(chosen[:self.COMBINED], size):
                    single(list(group))

        for _, _, sketch in sorted(options, key=lambda option: (option[0], option[1], option[2].key()))[:4]:
            verdict = self.sketch_prover.differ_network(net, sketch, polarity < 0)
            self.tally["gate " + verdict] += 1
            if verdict != "unsat":
                continue
            point["gate"] = (sketch.describe(), [other for side, other in sketch.operands[1:]], sketch.size())
            return self.emit(sketch, target)
        return None

    COMBINED = 12

    def emit(self, sketch, target):
        sources = []
        for side, other in sketch.operands:
            if other == target and side == 1:
                sources.append(("net", target))
            elif side == 1:
                sources.append(("base", other))
            else:
                sources.append(self.source(other))
        made = []
        for master, output, wires, _ in sketch.cells:
            inputs = tuple((pin, sources[position] if kind == "operand" else made[position])
                           for pin, (kind, position) in wires)
            key = (master, inputs)
            if key not in self.shared:
                node = f"correct:{len(self.shared)}"
                self.nodes[node] = {"master": master, "pin": output, "inputs": list(inputs)}
                self.order.append(node)
                self.shared[key] = ("node", node)
            made.append(self.shared[key])
        return made[-1]

    def cofactor_state(self):
        """Signatures of the new netlist with every new register at reset, and the reset value of each one's Q."""
        if self.cofactors is None:
            reset = reset_values(self.new, self.added)
            registers = {}
            for name in sorted(self.added):
                net = self.new.pins[name].get("Q")
                if net:
                    registers[net] = reset.get(f"pin:{name}/Q", 0)
            forward = Forward(self.new)
            delta = forward.changes(self.new_signature, self.mask,
                                    replaced={net: self.mask if value else 0 for net, value in registers.items()})
            state = dict(self.new_signature)
            state.update(delta)
            everything = defaultdict(list)
            for _, _, other in self.new.evaluators:
                everything[self.new_signature[other]].append(other)
            self.cofactors = (forward, registers, state, everything)
        return self.cofactors

    def condition(self, sketch, signature, cone):
        """A reference to a signal of the sketch that carries signature or its complement: a base net, a net of
        the new netlist, or one cell on two nets of the new cone."""
        mask = self.mask
        for value in (signature, signature ^ mask):
            for other in self.candidates.get(value, ())[:1]:
                return sketch.operand(1, other, value)
        _, _, _, everything = self.cofactor_state()
        found = []
        for value in (signature, signature ^ mask):
            for other in everything.get(value, ())[:4]:
                found.append((self.cost(other), other))
        if found:
            cost, other = min(found)
            return sketch.operand(0, other, self.new_signature[other], cost)
        covering = []
        for other in cone:
            value = self.new_signature[other]
            if value & signature == signature or (value ^ mask) & signature == signature:
                covering.append((self.cost(other), other))
        covering = [other for _, other in sorted(covering)[:self.COVERING]]
        best = None
        for first, second in combinations(covering, 2):
            ones, care = dependence(signature, [self.new_signature[first], self.new_signature[second]], mask)
            if care is None:
                continue
            plan = sketch.library.realize(ones, care, 2)
            if plan is None:
                continue
            cost = plan[0] + self.cost(first) + self.cost(second)
            if best is None or cost < best[0]:
                best = (cost, first, second, plan)
        if best is not None:
            _, first, second, plan = best
            refs = [sketch.operand(0, other, self.new_signature[other], self.cost(other)) for other in (first, second)]
            return sketch.place(plan, refs)

        # Failing a pair, a product of up to four nets of the cone, each taken where it narrows the most.
        literals = []
        for other in cone:
            value = self.new_signature[other]
            for literal in (value, value ^ mask):
                if literal & signature == signature and literal != mask:
                    literals.append((self.cost(other), other, literal))
        chosen = []
        current = mask
        while current != signature and len(chosen) < 4:
            step = min(((bin(current & literal).count("1"), cost, other, literal)
                        for cost, other, literal in literals if current & literal != current), default=None)
            if step is None:
                break
            chosen.append(step[2])
            current &= step[3]
        if current != signature:
            return None
        refs = [sketch.operand(0, other, self.new_signature[other], self.cost(other)) for other in chosen]
        return sketch.fit(signature, refs)

    COVERING = 40
    SKETCH_LIMIT = 500

    def shannon(self, point, old, wanted, library):
        net, polarity = point["new"], point["polarity"]
        mask = self.mask
        forward, registers, state, _ = self.cofactor_state()
        if (state[net] ^ (0 if polarity > 0 else mask)) != old:
            return None
        support = self.new_support(net)
        readers = [other for other in sorted(registers) if self.new_support(other) & support]
        if not 1 <= len(readers) <= 2:
            return None
        sketch = Sketch(mask, library)
        base_ref = sketch.operand(1, point["target"], old)
        cone = [other for other in self.cone_nets(net) if other != net and other not in self.resubstitution_pool()]
        terms = []
        combined = 0
        for register in readers:
            forced = forward.changes(state, mask, replaced={register: 0 if registers[register] else mask})
            value = forced.get(net, state[net]) ^ (0 if polarity > 0 else mask)
            literal = self.new_signature[register] ^ (mask if registers[register] else 0)
            register_ref = sketch.operand(0, register, self.new_signature[register])
            if len(readers) == 1:
                # One register: the point is a mux of its old value and the value with the register set.
                condition = self.condition(sketch, value, cone)
                if condition is None:
                    condition = self.condition(sketch, value ^ old, cone)
                if condition is None or not sketch.fit(wanted, [base_ref, register_ref, condition]):
                    return None
                return sketch
            condition = self.condition(sketch, value ^ old, cone)
            if condition is None:
                return None
            terms += [register_ref, condition]
            combined |= literal & (value ^ old)
        if (old ^ combined) != wanted:
            return None
        trials = []
        for polarity_of_x in (0, mask):
            trial = sketch.copy()
            inner = trial.fit(combined ^ polarity_of_x, terms)
            if inner is not None and trial.fit(wanted, [base_ref, inner]):
                trials.append((trial.size(), polarity_of_x, trial))
        return min(trials, key=lambda trial: trial[:2])[2] if trials else None

    def resubstitution_pool(self):
        """Nets of the new netlist that read a new register or that no base net matches."""
        if self.pool is None:
            register_bits = 0
            for net, key in self.new.leaves:
                name = key[4:].rsplit("/", 1)[0] if key.startswith("pin:") else ""
                if name in self.added:
                    register_bits |= self.new_support(net)
            self.pool = set()
            for _, _, net in self.new.evaluators:
                signature = self.new_signature.get(net)
                if signature is None or signature in (0, self.mask):
                    continue
                if self.new_support(net) & register_bits or signature not in self.candidates:
                    self.pool.add(net)
            for name in self.added:
                net = self.new.pins[name].get("Q")
                if net:
                    self.pool.add(net)
        return self.pool

    def resubstitution_index(self):
        if self.index is None:
            self.index = defaultdict(list)
            for net in sorted(self.resubstitution_pool()):
                self.index[self.new_signature[net]].append(net)
        return self.index

    def reusable(self, net, signature):
        """Base nets of the same signature and leaf support that the prover cannot tell apart from the new net.
        Equal signatures alone have let through nets that differ only under a condition no column reached."""
        support = self.new_support(net)
        proven = []
        unproven = []
        for candidate in self.candidates.get(signature, ()):
            if self.base_support(candidate) != support:
                continue
            verdict = self.prover.differ(net, candidate)
            self.tally[verdict] += 1
            if verdict == "unsat":
                proven.append(candidate)
            elif verdict == "abort":
                unproven.append(candidate)
        ones = bin(signature).count("1")
        if not proven and min(ones, self.width - ones) * 16 >= self.width:
            proven = unproven
        if proven:
            self.matches[net] = proven
        return bool(proven)

    def register(self, name):
        master = master_of(self.new, name)
        node = {"master": master.name, "register": True, "inputs": []}
        self.nodes[name] = node
        for pin in leaf_roots(self.new, name):
            net = self.new.pins[name][pin]
            if pin in master.clock_pins:
                node["inputs"].append((pin, ("clock", self.new_signature[net])))
            else:
                node["inputs"].append((pin, self.source(net)))
        if is_scan_flop(self.new.masters.get(scan_twin(master.name))) and not FALLING_EDGE.search(name):
            node["inputs"].append(("SCE", ("scan_enable",)))
        return node


INVERTER = "sg13g2_inv_1"
BUFFER = "sg13g2_buf_1"
COMPLEMENTS = {}


def dependence(wanted, signatures, mask):
    """The new function as a truth table over the given signatures (the first is the old value), as (ones, care)
    over their rows, or (None, None) where two columns of one row want different values."""
    ones = care = 0
    for row in range(1 << len(signatures)):
        columns = mask
        for position, signature in enumerate(signatures):
            columns &= signature if row >> position & 1 else signature ^ mask
            if not columns:
                break
        if not columns:
            continue
        if columns & wanted == columns:
            ones |= 1 << row
        elif columns & wanted:
            return None, None
        care |= 1 << row
    return ones, care


class Sketch:
    """A small network of new cells on operand nets, (side, net) with side 1 for the base and 0 for the new
    netlist, with the signature of every operand and cell. A reference is ("operand", i) or ("cell", i)."""

    def __init__(self, mask, library):
        self.mask = mask
        self.library = library
        self.operands = []
        self.values = {}
        self.costs = []
        self.cells = []

    def copy(self):
        other = Sketch(self.mask, self.library)
        other.operands = list(self.operands)
        other.values = dict(self.values)
        other.costs = list(self.costs)
        other.cells = list(self.cells)
        return other

    def operand(self, side, net, signature, cost=0):
        if (side, net) not in self.operands:
            self.operands.append((side, net))
            self.costs.append(cost)
            self.values[("operand", len(self.operands) - 1)] = signature
        return ("operand", self.operands.index((side, net)))

    def size(self):
        return len(self.cells) + sum(self.costs)

    def key(self):
        return (tuple(self.operands), tuple(master for master, _, _, _ in self.cells))

    def describe(self):
        return " of ".join(master.replace("sg13g2_", "") for master, _, _, _ in reversed(self.cells))

    def add(self, master, output, wires):
        function, table = self.library.functions[master]
        value = function(self.mask, *[self.values[ref] for _, ref in wires])
        self.cells.append((master, output, wires, table))
        reference = ("cell", len(self.cells) - 1)
        self.values[reference] = value
        return reference

    def place(self, plan, refs):
        made = []
        inverted = {}
        for master, output, inputs in plan[2]:
            wires = []
            for pin, (kind, position) in inputs:
                if kind == "variable":
                    wires.append((pin, refs[position]))
                elif kind == "inverse":
                    if position not in inverted:
                        inverted[position] = self.add(INVERTER, "Y", [("A", refs[position])])
                    wires.append((pin, inverted[position]))
                else:
                    wires.append((pin, made[position]))
            made.append(self.add(master, output, wires))
        return made[-1]

    def fit(self, wanted, refs):
        """The cheapest cells that make wanted from refs, placed; None where wanted is no function of them."""
        ones, care = dependence(wanted, [self.values[ref] for ref in refs], self.mask)
        if care is None:
            return None
        plan = self.library.realize(ones, care, len(refs))
        if plan is None:
            return None
        return self.place(plan, refs)


class Library:
    """Logic masters of drive 1 with two to four inputs, and the cheapest way to make a small truth table from
    them: one cell, or one cell feeding another, with inverters on inputs where nothing else fits."""

    def __init__(self, masters):
        self.cells = []
        for name in sorted(masters):
            master = masters[name]
            if (name.startswith("$") or master.kind != "combinational" or len(master.outputs) != 1
                    or not name.endswith("_1") or not 2 <= len(master.inputs) <= 4):
                continue
            output = master.outputs[0]
            if output in master.functions:
                self.cells.append((name, output, tuple(master.inputs),
                                   compile_function(master.functions[output], master.inputs)))
        self.functions = {INVERTER: (lambda mask, value: value ^ mask, 0b01)}
        for name, output, pins, function in self.cells:
            count = len(pins)
            projections = [sum(1 << row for row in range(1 << count) if row >> position & 1)
                           for position in range(count)]
            self.functions[name] = (function, function((1 << (1 << count)) - 1, *projections))
        self.plans = {}

    def realize(self, ones, care, count):
        """(cells, full truth table, [(master, output, [(pin, (kind, position))])], description) or None. Kinds:
        variable and inverse name an input, cell an earlier cell of the plan."""
        key = (ones, care, count)
        if key not in self.plans:
            self.plans[key] = self.search(ones, care, count)
        return self.plans[key]

    def search(self, ones, care, count):
        full = (1 << (1 << count)) - 1
        projections = [sum(1 << row for row in range(1 << count) if row >> position & 1) for position in range(count)]
        patterns = sorted(range(1 << count), key=lambda pattern: (bin(pattern).count("1"), pattern))
        if count > 3:
            patterns = [pattern for pattern in patterns if bin(pattern).count("1") <= 1]
        best = None
        for pattern in patterns:
            inverters = bin(pattern).count("1")
            if best is not None and best[0] <= inverters + 1:
                break
            variables = [projections[position] ^ (full if pattern >> position & 1 else 0) for position in range(count)]
            kinds = [("inverse" if pattern >> position & 1 else "variable", position) for position in range(count)]

            # ONE CELL
            for name, output, pins, function in self.cells:
                if len(pins) != count:
                    continue
                for order in permutations(range(count)):
                    table = function(full, *[variables[position] for position in order])
                    if (table ^ ones) & care == 0:
                        plan = (inverters + 1, table, [(name, output, [(pin, kinds[position])
                                                                     for pin, position in zip(pins, order)])],
                                name.replace("sg13g2_", ""))
                        if best is None or plan[0] < best[0]:
                            best = plan
                        break
                if best is not None and best[0] == inverters + 1:
                    break
            if best is not None and best[0] <= inverters + 2:
                continue

            # TWO CELLS
            found = None
            for inner_name, inner_output, inner_pins, inner_function in self.cells:
                if len(inner_pins) >= count:
                    continue
                for inner_order in permutations(range(count), len(inner_pins)):
                    inner = inner_function(full, *[variables[position] for position in inner_order])
                    rest = [position for position in range(count) if position not in inner_order]
                    signals = [inner] + [variables[position] for position in rest]
                    sources = [("cell", 0)] + [kinds[position] for position in rest]
                    for name, output, pins, function in self.cells:
                        if len(pins) != len(signals):
                            continue
                        for order in permutations(range(len(signals))):
                            table = function(full, *[signals[position] for position in order])
                            if (table ^ ones) & care == 0:
                                found = (inverters + 2, table, [
                                    (inner_name, inner_output, [(pin, kinds[position])
                                                                for pin, position in zip(inner_pins, inner_order)]),
                                    (name, output, [(pin, sources[position]) for pin, position in zip(pins, order)])],
                                    f"{name.replace('sg13g2_', '')} of {inner_name.replace('sg13g2_', '')}")
                                break
                        if found:
                            break
                    if found:
                        break
                if found:
                    break
            if found and (best is None or found[0] < best[0]):
                best = found
        return best


def complement(masters, master, pin):
    """The master with the same inputs whose output is the inverse of master's, preferring the same drive."""
    key = (master.name, pin)
    if key not in COMPLEMENTS:
        rows = (1 << (1 << len(master.inputs))) - 1
        table = truth_table(master, pin) ^ rows
        drive = master.name.rsplit("_", 1)[-1]
        choices = []
        for other in masters.values():
            if (other.name.startswith("$") or other.kind != "combinational" or other.inputs != master.inputs
                    or len(other.outputs) != 1 or other.outputs[0] not in other.functions):
                continue
            if truth_table(other, other.outputs[0]) == table:
                choices.append((other.name.rsplit("_", 1)[-1] != drive, len(other.name), other.name,
                                other.outputs[0]))
        COMPLEMENTS[key] = min(choices)[2:] if choices else None
    return COMPLEMENTS[key]


def scan_twin(master_name):
    return master_name.replace("sg13g2_", "sg13g2_s", 1)


def buffer_class(netlist, net):
    """The nets of the buffer tree that net belongs to, from its source down, which all carry one function."""
    top = net
    while True:
        name, pin = netlist.driver.get(top, ("", ""))
        master = master_of(netlist, name) if name else None
        if not is_buffer(master, pin):
            break
        top = netlist.pins[name][master.inputs[0]]
    members = [top]
    for current in members:
        for name, _ in sorted(netlist.loads.get(current, ())):
            master = master_of(netlist, name) if name else None
            if master is not None and master.outputs and is_buffer(master, master.outputs[0]):
                output = netlist.pins[name].get(master.outputs[0])
                if output and output not in members:
                    members.append(output)
    return members


FALLING_EDGE = re.compile(r"\$_[A-Z]*DFF[A-Z]*_N")

TIE_LOADS = 4
LOAD_LIMIT = 8


class Assembly:
    """The patch, built in steps: each step's builder may read a netlist that holds the earlier steps (base:
    names then become new: where the earlier step made the net). Loads are counted on the base's own nets across
    every step, so that no base net ends above Liberty's fanout limit."""

    def __init__(self, base, locations):
        self.base = base
        self.locations = locations
        self.base_nets = set(base.driver) | set(base.loads)
        self.patch = Patch()
        self.patch.reused = set()
        self.loads = defaultdict(int)
        for net, loads in base.functional.items():
            self.loads[net] = len(loads)
        self.cells = 0
        self.net_count = 0
        self.tie_count = 0
        self.rewired = {}
        self.copies = defaultdict(int)
        self.shortfalls = []

    def netref(self, net):
        return ("base:" if net in self.base_nets else "new:") + net

    def room(self, net):
        return net not in self.base_nets or self.loads[net] < LOAD_LIMIT

    def add(self, builder, uses):
        """uses: (consumer, pin, source, roots) with consumer ("base", instance) for a pin that is rewired or
        ("node", id) for an input of a new cell, and roots the roots that the pin serves."""
        new, base, locations = builder.new, builder.base, self.locations
        uses = list(uses)
        for node_id, node in builder.nodes.items():
            for pin, source in node["inputs"]:
                uses.append((("node", node_id), pin, source, None))

        # SERVED ROOTS
        consumers = defaultdict(list)
        for consumer, _, source, roots in uses:
            if source[0] == "node":
                consumers[source[1]].append((consumer, roots))
        served = {node_id: set() for node_id in builder.nodes}
        reached = {node_id: set() for node_id in builder.nodes}
        changed = True
        while changed:
            changed = False
            for node_id in builder.nodes:
                direct = set()
                base_reached = set()
                for (kind, name), roots in consumers[node_id]:
                    if kind == "base":
                        direct |= roots
                        base_reached.add(name)
                    elif builder.nodes[name].get("register"):
                        direct.add(name)
                        base_reached |= reached[name]
                    else:
                        direct |= served[name]
                        base_reached |= reached[name]
                if direct - served[node_id] or base_reached - reached[node_id]:
                    served[node_id] |= direct
                    reached[node_id] |= base_reached
                    changed = True
        everywhere = centroid([locations.get(name) for (kind, name), _, _, _ in uses if kind == "base"]) or (0.0, 0.0)
        place = {node_id: centroid([locations.get(name) for name in reached[node_id]]) or everywhere
                 for node_id in builder.nodes}

        # NAMES
        names = {}
        nets = {}
        cells = []
        registers = sorted(node_id for node_id, node in builder.nodes.items() if node.get("register"))

        def name_cell(node_id):
            self.cells += 1
            names[node_id] = f"eco_{self.cells}"
            cells.append(node_id)

        def name_net(node_id):
            self.net_count += 1
            nets[node_id] = f"eco_net_{self.net_count}"
            return nets[node_id]

        for node_id in builder.order:
            if node_id in builder.nodes:
                name_cell(node_id)
        for node_id in registers:
            names[node_id] = node_id
        for node_id in cells:
            name_net(node_id)
        for node_id in registers:
            if consumers[node_id]:
                name_net(node_id)

        # RESOLUTION
        # A base net takes a new load only while it has room under LOAD_LIMIT. Where every equal net is full, its
        # driver is copied as a new cell, whose inputs follow the same rule.
        def nearest(candidates, point):
            def key(net):
                driver = base.driver.get(net, ("", ""))[0]
                where = locations.get(driver)
                return (distance(where, point) if where and point else float("inf"), net)
            ranked = sorted(candidates, key=key)
            return next((net for net in ranked if self.room(net)), None), ranked

        def copy_driver(net, point, roots):
            """A new cell like the driver of a full base net, or None for a driver that cannot be copied."""
            driver, pin = base.driver.get(net, ("", ""))
            master = master_of(base, driver) if driver else None
            if master is None or master.kind != "combinational" or driver.startswith("spare_"):
                return None
            node_id = f"copy:{net}:{self.copies[net]}"
            self.copies[net] += 1
            builder.nodes[node_id] = {"master": master.name, "pin": pin, "inputs": []}
            name_cell(node_id)
            name_net(node_id)
            served[node_id] = set(roots)
            place[node_id] = point
            for input_pin in master.inputs:
                if input_pin in base.pins[driver]:
                    source = ("base", base.pins[driver][input_pin])
                    builder.nodes[node_id]["inputs"].append((input_pin, source))
                    queue.append((("node", node_id), input_pin, source, None))
            return node_id

        def split(net, point, roots):
            """Where a full net's driver cannot be copied (a register), a new buffer takes over the existing load
            nearest to point and serves the new loads too, so the net keeps its count."""
            loads = [(distance(locations[name], point) if name in locations and point else float("inf"), name, pin)
                     for name, pin in base.functional.get(net, ()) if name in self.base.instances
                     and (name, pin) not in self.rewired and pin not in master_of(base, name).clock_pins
                     and pin not in ("SCD", "SCE")]
            if not loads:
                return None
            _, name, pin = min(loads)
            node_id = f"split:{net}:{self.copies[net]}"
            self.copies[net] += 1
            builder.nodes[node_id] = {"master": BUFFER, "pin": "X", "inputs": [("A", ("net", net))]}
            name_cell(node_id)
            name_net(node_id)
            served[node_id] = set(roots)
            place[node_id] = point
            queue.append((("node", node_id), "A", ("net", net), None))
            queue.append((("base", name), pin, ("node", node_id), {name}))
            self.rewired[(name, pin)] = None
            self.loads[nets[node_id]] += 1
            return node_id

        open_copies = {}
        ties = {0: [], 1: []}
        resolved = []
        queue = list(uses)
        position = 0
        while position < len(queue):
            consumer, pin, source, roots = queue[position]
            position += 1
            point = locations.get(consumer[1]) if consumer[0] == "base" else place[consumer[1]]
            if roots is None:
                roots = served[consumer[1]] if consumer[0] == "node" and not builder.nodes[consumer[1]].get(
                    "register") else {consumer[1]}
            kind = source[0]
            net = None
            if kind == "node":
                resolved.append([consumer, pin, "new:" + nets[source[1]]])
                continue
            if kind == "net":
                self.loads[source[1]] += 1
                resolved.append([consumer, pin, self.netref(source[1])])
                continue
            if kind == "constant":
                ties[source[1]].append((len(resolved), roots))
                resolved.append([consumer, pin, None])
                continue
            if kind == "base":
                candidates = [item for item in buffer_class(base, source[1])
                              if item == source[1] or item not in base.excluded]
            elif kind == "signature":
                candidates = builder.matches[source[1]]
            elif kind == "clock":
                candidates = builder.clock_candidates.get(source[1])
                if not candidates:
                    fail(f"no clock net of the base matches the clock of {consumer[1]}/{pin}")
            else:
                candidates = sorted(base.scan_enable_nets)
                if not candidates:
                    fail("the base has no scan enable net")
            net, ranked = nearest(candidates, point)
            if net is None and kind not in ("clock", "scan_enable"):
                # Only the requested net's own driver is copied (the nearest equal net for a reused signature), so
                # that a chain of copies runs strictly towards the leaves and cannot close a loop.
                full = source[1] if kind == "base" else ranked[0]
                copied = open_copies.get(full)
                if copied is None or self.loads[nets[copied]] >= LOAD_LIMIT:
                    copied = copy_driver(full, point, roots) or split(full, point, roots)
                    open_copies[full] = copied
                if copied is not None:
                    self.loads[nets[copied]] += 1
                    resolved.append([consumer, pin, "new:" + nets[copied]])
                    continue
            if net is None:
                self.shortfalls.append(f"{consumer[1]}/{pin} on {ranked[0]}")
                net = ranked[0]
            self.loads[net] += 1
            if net in self.base_nets:
                self.patch.reused.add(net)
            resolved.append([consumer, pin, self.netref(net)])

        # TIES
        tie_cells = []
        for value in (0, 1):
            loads = ties[value]
            for start in range(0, len(loads), TIE_LOADS):
                self.tie_count += 1
                self.net_count += 1
                name = f"eco_tie_{self.tie_count}"
                net = f"eco_net_{self.net_count}"
                roots = set()
                for position, served_roots in loads[start:start + TIE_LOADS]:
                    resolved[position][2] = "new:" + net
                    roots |= served_roots
                tie_cells.append((name, "sg13g2_tiehi" if value else "sg13g2_tielo", net, roots))

        # LINES
        patch = self.patch
        by_consumer = defaultdict(list)
        for consumer, pin, netref in resolved:
            by_consumer[consumer].append((pin, netref))
        for node_id in cells:
            patch.cells.append((names[node_id], builder.nodes[node_id]["master"], serves_text(served[node_id])))
        for name, master, net, roots in tie_cells:
            patch.cells.append((name, master, serves_text(roots)))
        for node_id in registers:
            patch.registers.append((node_id, builder.nodes[node_id]["master"]))
        patch.nets += [nets[node_id] for node_id in nets] + [net for _, _, net, _ in tie_cells]
        patch.nets.sort(key=lambda net: int(net.rsplit("_", 1)[1]))
        for node_id in cells:
            node = builder.nodes[node_id]
            patch.connects.append((names[node_id], node["pin"], "new:" + nets[node_id]))
            for pin, netref in by_consumer[("node", node_id)]:
                patch.connects.append((names[node_id], pin, netref))
        for name, master, net, _ in tie_cells:
            patch.connects.append((name, "L_HI" if master.endswith("tiehi") else "L_LO", "new:" + net))
        for node_id in registers:
            for pin, netref in by_consumer[("node", node_id)]:
                patch.connects.append((node_id, pin, netref))
            if node_id in nets:
                patch.connects.append((node_id, "Q", "new:" + nets[node_id]))
        for consumer, pin, netref in resolved:
            if consumer[0] != "base":
                continue
            if consumer[1] not in self.base.instances:
                fail(f"{consumer[1]}/{pin} would be rewired, but {consumer[1]} is a new cell")
            key = (consumer[1], pin)
            if self.rewired.get(key):
                earlier = self.rewired[key]
                patch.rewires.remove((consumer[1], pin, earlier))
                if earlier.startswith("base:"):
                    self.loads[earlier[5:]] -= 1
            else:
                old = self.base.pins[consumer[1]].get(pin)
                if old is not None:
                    self.loads[old] -= 1
            self.rewired[key] = netref
            patch.rewires.append((consumer[1], pin, netref))
        patch.rewires.sort()
        return names, nets


# DEAD CELLS

def dead_cells(base, patch):
    counts = {net: len(loads) for net, loads in base.functional.items()}
    for net in base.outputs:
        counts[net] = counts.get(net, 0) + 1

    def removable(name):
        master = master_of(base, name)
        if master is None or master.kind != "combinational" or is_antenna(master) or not master.outputs:
            return False
        if name.startswith("spare_"):
            return False
        if is_tie(master):
            net = base.pins[name].get(master.outputs[0])
            if any(load.startswith("spare_") for load, _ in base.loads.get(net, [])):
                return False
        return True

    def unloaded(name):
        return all(counts.get(net, 0) == 0 for pin, net in base.pins[name].items()
                   if pin in master_of(base, name).outputs)

    kept = {name for name in base.pins if removable(name) and unloaded(name)}
    for name, pin, netref in patch.rewires:
        old = base.pins[name].get(pin)
        if old is not None:
            counts[old] -= 1
        if netref.startswith("base:"):
            counts[netref[5:]] = counts.get(netref[5:], 0) + 1
    for name, pin, netref in patch.connects:
        if netref.startswith("base:"):
            counts[netref[5:]] = counts.get(netref[5:], 0) + 1
    removed = []
    seen = set()
    stack = sorted({base.driver[base.pins[name][pin]][0] for name, pin, _ in patch.rewires
                    if base.pins[name].get(pin) in base.driver}, reverse=True)
    while stack:
        name = stack.pop()
        if not name or name in seen or name in kept or not removable(name) or not unloaded(name):
            continue
        seen.add(name)
        removed.append(name)
        master = master_of(base, name)
        for pin, net in base.pins[name].items():
            if pin in master.outputs:
                continue
            counts[net] -= 1
            if counts[net] == 0 and net in base.driver:
                stack.append(base.driver[net][0])
    diodes = []
    for name in removed:
        master = master_of(base, name)
        for pin in master.outputs:
            net = base.pins[name].get(pin)
            for load, _ in base.loads.get(net, []):
                if is_antenna(master_of(base, load)):
                    diodes.append(load)
    return removed, sorted(set(diodes))


def prune(patch, base, masters):
    """Dead base cells, and the patch made consistent with them: a correction whose loads all went to a later
    correction downstream leaves its own cells driving nothing, which go too, and so on until nothing changes."""
    while True:
        removed, diodes = dead_cells(base, patch)
        gone = set(removed)
        patch.rewires = [rewire for rewire in patch.rewires if rewire[0] not in gone]
        read = defaultdict(int)
        outputs = {}
        cell_masters = {name: masters[master] for name, master, _ in patch.cells}
        for name, pin, netref in patch.connects:
            master = cell_masters.get(name)
            if master is not None and pin in master.outputs:
                outputs[name] = netref
            else:
                read[netref] += 1
        for _, _, netref in patch.rewires:
            read[netref] += 1
        idle = {name for name, netref in outputs.items() if not read[netref]}
        if not idle:
            break
        nets = {outputs[name][4:] for name in idle}
        patch.cells = [cell for cell in patch.cells if cell[0] not in idle]
        patch.connects = [connect for connect in patch.connects if connect[0] not in idle]
        patch.nets = [net for net in patch.nets if net not in nets]
    patch.reused = {netref[5:] for _, _, netref in patch.connects + patch.rewires if netref.startswith("base:")}
    return removed, diodes


# APPLY

def apply_patch(base, lines, masters):
    patched = Netlist(base.path + " (patched)")
    patched.module = base.module
    patched.inputs = list(base.inputs)
    patched.outputs = list(base.outputs)
    patched.instances = dict(base.instances)
    base_nets = set(base.driver) | set(base.loads)
    declared = set()
    created = set()
    owned = set()
    problems = []

    def own(name):
        if name not in owned:
            master, pins = patched.instances[name]
            patched.instances[name] = [master, dict(pins)]
            owned.add(name)
        return patched.instances[name]

    def net_of(netref, line):
        kind, _, net = netref.partition(":")
        if kind == "new" and net in declared:
            return net
        if kind == "base" and net in base_nets:
            return net
        problems.append(f"unknown net in '{line}'")
        return None

    for line in lines:
        if not line or line.startswith("#"):
            continue
        words = line.split()
        keyword = words[0]
        if keyword in ("cell", "register"):
            name, master = words[1], words[2]
            if name in patched.instances or master not in masters:
                problems.append(f"bad new cell in '{line}'")
                continue
            patched.instances[name] = [master, {}]
            owned.add(name)
            created.add(name)
        elif keyword == "net":
            if words[1] in base_nets:
                problems.append(f"'{line}' names a net of the base")
            declared.add(words[1])
        elif keyword in ("connect", "rewire"):
            name, pin, netref = words[1:4]
            if name not in patched.instances or (keyword == "connect") != (name in created):
                problems.append(f"'{line}' names a cell it cannot edit")
                continue
            net = net_of(netref, line)
            if net is None:
                continue
            pins = own(name)[1]
            master = masters.get(own(name)[0])
            if master and (pin in master.inputs or pin in master.outputs):
                pins[pin] = [net]
            elif keyword == "rewire" or pin != "SCE":
                problems.append(f"'{line}': {own(name)[0]} has no pin {pin}")
        elif keyword == "remove":
            if words[1] not in patched.instances:
                problems.append(f"'{line}' removes a cell that is not there")
            else:
                del patched.instances[words[1]]
        else:
            problems.append(f"unknown line '{line}'")
    if problems:
        fail("patch does not apply: " + "; ".join(problems[:5]))
    build(patched, masters)
    for name in sorted(created):
        master = master_of(patched, name)
        missing = [pin for pin in master.inputs if pin not in patched.pins[name]]
        if missing:
            problems.append(f"{name} ({master.name}) has open inputs {','.join(missing)}")
        if is_tie(master):
            loads = patched.functional_loads(patched.pins[name][master.outputs[0]])
            if len(loads) > TIE_LOADS:
                problems.append(f"{name} drives {len(loads)} loads")
    for net in sorted(declared):
        if net not in patched.driver:
            problems.append(f"new net {net} has no driver")
        elif not patched.functional_loads(net):
            problems.append(f"new net {net} drives nothing")
    for net, loads in patched.loads.items():
        if net not in patched.driver and net not in CONSTANT_NETS and patched.functional_loads(net):
            problems.append(f"net {net} has loads and no driver")
    return patched, problems


# FAULTS
# A planted fault shows that the self-check catches a broken patch.

def plant_fault(lines, fault, masters, base):
    cells = {words[1]: masters[words[2]] for words in (line.split() for line in lines) if words[0] == "cell"}
    connects = [(index, line.split()) for index, line in enumerate(lines) if line.startswith("connect eco_")]
    if fault == "drop-connection":
        for index, words in connects:
            if words[1] in cells and words[2] in cells[words[1]].inputs:
                return lines[:index] + lines[index + 1:], f"dropped '{lines[index]}'"
    if fault == "wrong-net":
        base_nets = sorted({words[3] for _, words in connects if words[3].startswith("base:")})
        for index, words in connects:
            if words[3].startswith("base:"):
                other = base_nets[(base_nets.index(words[3]) + 1) % len(base_nets)]
                line = " ".join(words[:3] + [other])
                return lines[:index] + [line] + lines[index + 1:], f"'{lines[index]}' made '{line}'"
    if fault == "swap-master":
        for index, line in enumerate(lines):
            words = line.split()
            if words[0] == "cell" and not words[1].startswith("eco_tie_"):
                master = masters[words[2]]
                for other in sorted(masters):
                    twin = masters[other]
                    if (other != master.name and twin.kind == "combinational" and twin.inputs == master.inputs
                            and twin.outputs == master.outputs and twin.functions != master.functions):
                        words[2] = other
                        return lines[:index] + [" ".join(words)] + lines[index + 1:], \
                            f"{words[1]} made {other} instead of {master.name}"
    if fault == "overload":
        # A new register's input moves to a full net of the same buffer tree: the same function and no loop, so
        # that only the load count is wrong.
        registers = {line.split()[1] for line in lines if line.startswith("register ")}
        for index, line in enumerate(lines):
            words = line.split()
            if words[0] != "connect" or words[1] not in registers or not words[3].startswith("base:"):
                continue
            for other in buffer_class(base, words[3][5:]):
                if len(base.functional.get(other, [])) >= LOAD_LIMIT and other not in base.excluded:
                    line = " ".join(words[:3] + ["base:" + other])
                    return lines[:index] + [line] + lines[index + 1:], f"'{lines[index]}' made '{line}'"
    fail(f"cannot plant fault {fault}")


# REPORT

def family(name):
    return re.sub(r"\[\d+\]", "[*]", REGISTER_SUFFIX.sub("", name))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def summary_lines(patch, design, check, points, loads):
    lines = [f"ECO patch summary, {design}", ""]
    masters = defaultdict(int)
    for _, master, _ in patch.cells:
        masters[master] += 1
    lines.append(f"new cells: {len(patch.cells)}")
    for master in sorted(masters):
        lines.append(f"  {master:<22} {masters[master]}")
    registers = defaultdict(int)
    for name, _ in patch.registers:
        registers[family(name)] += 1
    lines.append(f"new registers: {len(patch.registers)}")
    for name in sorted(registers):
        lines.append(f"  {name:<52} {registers[name]}")
    moved = sum(point["loads"] for point in points)
    forms = defaultdict(int)
    for point in points:
        forms[form_of(point)] += 1
    lines.append(f"rectification points: {len(points)}, {moved} load pins moved")
    for form in sorted(forms, key=lambda form: (form.startswith("copy"), form)):
        lines.append(f"  {form:<52} {forms[form]:>4}")
    lines.append(f"  {'base net':<12} {'old driver':<24} {'loads':>5} {'roots':>5} {'cells':>5}  form, new function")
    for point in points:
        driver = f"{point['driver']} ({point['master'].replace('sg13g2_', '')})"
        lines.append(f"  {point['target']:<12} {driver:<24} {point['loads']:>5} {len(point['roots']):>5} "
                     f"{point['cells']:>5}  {form_of(point)}, {point['meaning']}")
    roots = [(name, pin) for name, pin, _ in patch.rewires if (name, pin) in patch.root_pins]
    groups = defaultdict(list)
    for name, pin in roots:
        groups[family(name)].append((name, pin))
    lines.append(f"rewired pins: {len(patch.rewires)}, of which {len(roots)} roots in {len(groups)} register "
                 f"families")
    for name in sorted(groups):
        pins = sorted({pin for _, pin in groups[name]})
        lines.append(f"  {name:<52} {len(groups[name]):>4}  {','.join(pins)}")
    lines.append(f"reused base nets: {len(patch.reused)}")
    reasons = defaultdict(int)
    for _, reason in patch.removes:
        reasons[reason] += 1
    lines.append(f"removed cells: {len(patch.removes)}"
                 + "".join(f", {count} {reason}" for reason, count in sorted(reasons.items())))
    lines.append(f"loads: at most {loads[0]} on a base net that the patch connects to ({loads[1]}), at most "
                 f"{loads[2]} on any base net, at most {loads[3]} on a new net; the limit is {LOAD_LIMIT}")
    lines.append(check)
    return lines


def form_of(point):
    if not point.get("gate"):
        return "copy of the new cone"
    operands = len(point["gate"][1])
    return f"{point['gate'][0]} on the old net and {operands} net{'s' if operands > 1 else ''}"


def listing(patch, points):
    lines = ["", "RECTIFICATION POINTS"]
    for point in points:
        made = (f"{point['gate'][0]} on {point['target']} and {', '.join(point['gate'][1])}" if point.get("gate")
                else f"a copy of the new logic of {point['new']}")
        lines.append(f"{point['target']}: {point['meaning']}, from {point['new']} of the new netlist"
                     f"{' inverted' if point['polarity'] < 0 else ''}, made as {made}; with the new registers "
                     f"at reset the prover gave {point['proof'] or '-'}")
        lines.append("  load pins: " + ", ".join(f"{name}/{pin}" for name, pin in point["pins"]))
        lines.extend(f"  {root}" for root in point["roots"])
    lines += ["", "REWIRED PINS"]
    groups = defaultdict(list)
    for name, pin, netref in patch.rewires:
        groups[family(name)].append(f"  {name} {pin} {netref}")
    for name in sorted(groups):
        lines.append(name)
        lines.extend(groups[name])
    return lines


# COMPARISON

def held_keys(netlists, holds):
    held = {}
    for port, bit in holds.items():
        held["port:" + port] = bit
        for netlist in netlists:
            for name, pins in netlist.pins.items():
                master = master_of(netlist, name)
                if master is not None and master.pad and port in (pins.get(pin) for pin in master.inputs):
                    for pin in master.outputs:
                        if pin in pins:
                            held[f"pin:{netlist.canonical.get(name, name)}/{pin}"] = bit
    return held


class Comparison:
    """Signatures of both netlists on shared columns. A later comparison can take the columns of an earlier one
    (vectors), so that its signatures and the earlier new-netlist signatures agree."""

    def __init__(self, new, base, seed, holds, log, vectors=None):
        self.new, self.base = new, base
        self.held = held_keys([new, base], holds)
        self.seed = seed
        self.constant = None
        if vectors is None:
            self.vectors = Vectors(seed, held=self.held)
            self.free, self.constant = refine([new, base], self.vectors, log=log)
        else:
            self.vectors = vectors
            self.free = [simulate(netlist, vectors, vectors.width) for netlist in (new, base)]
        self.holding = [simulate(netlist, self.vectors.holding(), self.vectors.width) for netlist in (new, base)]
        index = {}
        self.index = index
        self.supports = (Supports(new, index), Supports(base, index))
        self.held_supports = (Supports(new, index, self.held), Supports(base, index, self.held))
        self.sharpened = 0

    def simulate(self):
        width = self.vectors.width
        self.free = [simulate(netlist, self.vectors, width) for netlist in (self.new, self.base)]
        self.holding = [simulate(netlist, self.vectors.holding(), width) for netlist in (self.new, self.base)]

    def probe(self, only, limit, log):
        """The prover on every root in only whose held signatures agree, even where the supports agree too, since
        a correction can leave a root right on every column and wrong on a condition that none reaches. Every
        difference found becomes a column."""
        prover = Prover(self.new, self.base, self.seed, limit, held=self.held)
        new_signature, base_signature = self.holding
        tally = defaultdict(int)
        for image, pin in sorted(only):
            name = self.base.canonical.get(image)
            net = self.new.pins.get(name, {}).get(pin) if name else None
            base_net = self.base.pins[image].get(pin)
            if net is None or base_net is None or base_signature.get(base_net) != new_signature[net]:
                continue
            tally[prover.differ(net, base_net)] += 1
        for assignment in prover.counterexamples:
            self.vectors.add_column(assignment)
        if prover.counterexamples:
            self.simulate()
        log(f"probe of {sum(tally.values())} roots that the corrections reach: "
            f"{tally_text(tally, 'left undecided')}")
        return len(prover.counterexamples)

    def roots(self, held=True, only=None, sharpen=False):
        """With sharpen, every difference that the prover finds becomes a column and the roots are compared again,
        so that a root which only the prover told apart shows in the signatures too."""
        for _ in range(4):
            signatures = self.holding if held else self.free
            supports = self.held_supports if held else self.supports
            prover = Prover(self.new, self.base, self.seed, held=self.held if held else None)
            result = compare_roots(self.new, self.base, *signatures, *supports, prover, only)
            if not sharpen or not prover.counterexamples:
                break
            for assignment in prover.counterexamples:
                self.vectors.add_column(assignment)
            self.sharpened += len(prover.counterexamples)
            self.simulate()
        return result


def tally_text(tally, undecided="left undecided, taken as changed"):
    words = {"unsat": "proven equal", "sat": "found different", "abort": undecided}
    return ", ".join(f"{tally.get(key, 0)} {text}" for key, text in words.items())


# SELF-CHECK

def reached_roots(patched, lines):
    """Leaf input pins that the patch connects or rewires, and every one that a new cell or a rewired logic cell
    reaches through logic."""
    roots = set()
    stack = []
    for words in (line.split() for line in lines):
        if not words or words[0] not in ("connect", "rewire"):
            continue
        master = master_of(patched, words[1])
        if is_leaf(master):
            roots.add((words[1], words[2]))
        elif master is not None:
            stack += [patched.pins[words[1]][pin] for pin in master.outputs if pin in patched.pins[words[1]]]
    seen = set(stack)
    while stack:
        net = stack.pop()
        for name, pin in patched.loads.get(net, ()):
            master = master_of(patched, name) if name else None
            if is_leaf(master):
                roots.add((name, pin))
            elif master is not None and master.kind == "combinational":
                for output in master.outputs:
                    following = patched.pins[name].get(output)
                    if following and following not in seen:
                        seen.add(following)
                        stack.append(following)
    return roots


def load_findings(base, patched, lines):
    """Base nets above the fanout limit that the patch made so, and scan enables outside the base's own."""
    findings = []
    counts = {}
    for net in sorted(base.functional):
        if net in CONSTANT_NETS:
            continue
        count = len(patched.functional_loads(net)) if net in patched.loads or net in patched.driver else 0
        counts[net] = count
        if count > LOAD_LIMIT and count > len(base.functional[net]):
            findings.append(f"base net {net} has {count} loads, {len(base.functional[net])} before the patch")
    connected = set()
    for words in (line.split() for line in lines):
        if words and words[0] in ("connect", "rewire") and words[3].startswith("base:"):
            connected.add(words[3][5:])
            if words[2] == "SCE" and words[3][5:] not in base.scan_enable_nets:
                findings.append(f"{words[1]}/SCE joins {words[3][5:]}, which feeds no base scan enable")
    new_nets = [len(patched.functional_loads(words[1])) for words in (line.split() for line in lines)
                if words and words[0] == "net"]
    busiest = max(sorted(connected), key=lambda net: (counts.get(net, 0), net), default="-")
    loads = (counts.get(busiest, 0), busiest, max(counts.values(), default=0), max(new_nets, default=0))
    return findings, loads


def self_check(new, base, lines, masters, seed, holds, log):
    """Applies the patch and compares every root of the new netlist, with the held inputs as sign-off holds
    them, then every root that the patch reaches again with every input free, and counts the loads."""
    patched, problems = apply_patch(base, lines, masters)
    if problems:
        return False, [f"patched netlist: {problem}" for problem in problems], None, []
    match_instances(new, patched)
    prepare(patched)
    comparison = Comparison(new, patched, seed, holds, log)
    changed, added, tally = comparison.roots()
    log(f"self-check, held inputs: roots of equal signatures and other supports {tally_text(tally)}")
    failures = [f"{name or 'port'}/{pin} differs" for name, pin, _ in changed]
    columns = counterexamples(new, patched, comparison, changed)
    failures += [f"{name} is missing" for name in added]
    touched = reached_roots(patched, lines)
    changed, _, tally = comparison.roots(held=False, only=touched)
    log(f"self-check, free inputs: {len(touched)} roots that the patch reaches, of equal signatures and other "
        f"supports {tally_text(tally)}")
    failures += [f"{name}/{pin} differs with free inputs" for name, pin, _ in changed]
    findings, loads = load_findings(base, patched, lines)
    failures += findings
    roots = sum(len(leaf_roots(new, name)) for name in new.instances if is_leaf(master_of(new, name)))
    log(f"self-check: {roots + len(new.outputs)} roots compared at seed {seed}, {comparison.vectors.width} columns")
    return not failures, failures, loads, columns


def counterexamples(new, patched, comparison, changed, limit=8):
    """Whole leaf assignments of a few columns on which a root differs, held inputs as held."""
    new_signature, patched_signature = comparison.holding
    positions = []
    for image, pin, name in changed:
        net = new.pins[name][pin] if name else pin
        base_net = patched.pins[image].get(pin) if image else pin
        difference = new_signature.get(net, 0) ^ patched_signature.get(base_net, 0)
        for _ in range(2):
            if difference:
                low = difference & -difference
                positions.append(low.bit_length() - 1)
                difference ^= low
    positions = sorted(set(positions))[:limit]
    keys = sorted({key for _, key in new.leaves} | {key for _, key in patched.leaves})
    values = comparison.vectors.holding()
    return [{key: values(key) >> position & 1 for key in keys} for position in positions]


# CORRECTIONS

REFINEMENTS = 3
TRIAL_SEEDS = (2, 3)


def correct(new, base, comparison, rectifier, points, corrected, added, locations, library, seed):
    """The first step of the patch: a gate or a copy of the new logic at every rectification point, taking the
    point's load pins, and the new registers with their own logic."""
    # A correction that the prover tells apart from the new logic leaves its difference as a column, and the
    # corrections are searched again on the wider signatures, up to REFINEMENTS times.
    for attempt in range(REFINEMENTS + 1):
        prover = Prover(new, base, seed, 200)
        builder = Builder(new, base, *comparison.free, comparison.supports, prover, comparison.constant[0], added,
                          locations, comparison.vectors.width, corrected)
        uses = []
        for point in points:
            point.pop("gate", None)
            point["meaning"] = describe(point, comparison, rectifier.register_keys)
            source = builder.correction(point, comparison.free[1][point["target"]], prover, library)
            if source is None:
                source = builder.drive(point["new"], point["polarity"], point["target"])
            for name, pin in point["pins"]:
                uses.append((("base", name), pin, source, set(point["roots"])))
        found = builder.sketch_prover.counterexamples
        if not found or attempt == REFINEMENTS:
            break
        for assignment in found:
            comparison.vectors.add_column(assignment)
        comparison.simulate()
    assembly = Assembly(base, locations)
    for point in points:
        driver = base.driver[point["target"]][0]
        cells = point["gate"][2] if point.get("gate") else builder.cost(point["new"]) + (point["polarity"] < 0)
        point.update(loads=len(point["pins"]), driver=driver, master=base.instances[driver][0], cells=cells)
    for name in sorted(added):
        builder.register(name)
    assembly.add(builder, uses)
    return assembly, defaultdict(int, builder.tally)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch from a resynthesised netlist.")
    parser.add_argument("--new", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", action="append", metavar="PORT=0|1",
                        help="top input held while roots are compared (default test_mode=0)")
    parser.add_argument("--plant-fault", choices=("drop-connection", "wrong-net", "swap-master", "overload"),
                        help="break the patch before the self-check, which must then fail")
    arguments = parser.parse_args()
    started = time.time()

    def log(message):
        print(f"eco_patch: {message} ({time.time() - started:.1f} s)", flush=True)

    # Roots are compared with test_mode low, as sign-off compares the layout: the scan-out muxes and the scan
    # enables that scan insertion wired differ from the new netlist only in test mode.
    holds = {}
    for text in arguments.hold or ["test_mode=0"]:
        port, _, bit = text.partition("=")
        if bit not in ("0", "1"):
            fail(f"--hold {text}: expected PORT=0 or PORT=1")
        holds[port] = int(bit)

    masters = read_liberty(arguments.liberty)
    new = build(read_verilog(arguments.new), masters)
    base = build(read_verilog(arguments.base_netlist), masters)
    if new.module != base.module:
        fail(f"the new netlist is {new.module}, the base {base.module}")
    for port in holds:
        if port not in new.inputs or port not in base.inputs:
            fail(f"--hold {port}: not a top input of both netlists")
    match_instances(new, base)
    prepare(new)
    prepare(base)
    log(f"read {len(new.instances)} cells of {arguments.new} and {len(base.instances)} of {arguments.base_netlist}")
    for netlist in (new, base):
        if netlist.unknown:
            log(f"{netlist.path}: connected cells without Liberty, left out: "
                + ", ".join(f"{count} {master}" for master, count in sorted(netlist.unknown.items())))

    # SIGNATURES
    comparison = Comparison(new, base, arguments.seed, holds, log)
    changed, added, tally = comparison.roots(sharpen=True)
    log(f"{len(changed)} changed roots on base cells, {len(added)} new registers; roots of equal signatures "
        f"and other supports {tally_text(tally)}; {comparison.sharpened} columns from the prover")
    classify_base(base)
    locations = read_def_locations(arguments.base_def)

    # RECTIFICATION
    # New logic is built on the free signatures, so that it keeps the new netlist's behaviour in test mode too.
    # Each round builds the corrections and the new registers, applies them to the base in memory and probes the
    # roots that they reach; a difference found there becomes a column, and the next round searches again.
    rectifier = Rectifier(new, base, comparison, added, log)
    library = Library(masters)
    for attempt in range(2):
        for round_number in range(1, 4):
            points, corrected = rectifier.run()
            assembly, tally = correct(new, base, comparison, rectifier, points, corrected, added, locations, library,
                                      arguments.seed)
            log(f"corrections: {sum(1 for point in points if point.get('gate'))} of {len(points)} points by a gate on the "
                f"old net; gate proofs {tally_text({key[5:]: count for key, count in tally.items() if key.startswith('gate ')}, 'left undecided, not used')}")
            lines = assembly.patch.lines()
            corrected_base, problems = apply_patch(base, lines, masters)
            if problems:
                fail("the corrections do not apply: " + "; ".join(problems[:5]))
            match_instances(new, corrected_base)
            prepare(corrected_base)
            second = Comparison(new, corrected_base, arguments.seed, holds, log, vectors=comparison.vectors)
            if round_number == 3:
                break
            # A point that fixes few roots sits inside logic that the two netlists structure differently, where a
            # condition that no column reaches can still tell them apart, so its roots get a deeper search.
            few = {(root, pin) for point in points if len(point["roots"]) <= 4 for root in point["roots"]
                   for pin in leaf_roots(corrected_base, root)}
            if (not second.probe(reached_roots(corrected_base, lines), 64, log)
                    and not second.probe(few, 1024, log)):
                break
            comparison.simulate()

        # REMAINING ROOTS
        # The roots that no correction fixed get the new netlist's cones, built against the base with the corrections
        # in place, so that they read the corrected nets.
        remaining, missing, second_tally = second.roots(sharpen=True)
        if missing:
            fail(f"{len(missing)} new registers are missing from the corrected base")
        log(f"{len(remaining)} roots left after {len(points)} corrections; roots of equal signatures and other "
            f"supports {tally_text(second_tally)}; {second.sharpened} columns from the prover")
        classify_base(corrected_base)
        cones = Builder(new, corrected_base, *second.free, second.supports,
                        Prover(new, corrected_base, arguments.seed, 200), comparison.constant[0], [], locations,
                        second.vectors.width)
        uses = []
        for image, pin, name in remaining:
            if not image:
                fail(f"top output {pin} differs, which no rewire can repair")
            net = new.pins[name][pin]
            if pin in master_of(new, name).clock_pins:
                source = ("clock", second.free[0][net])
            else:
                source = cones.source(net)
            uses.append((("base", image), pin, source, {image}))
        assembly.add(cones, uses)
        for verdict, count in cones.tally.items():
            tally[verdict] += count
        log(f"reuse candidates of equal signature and support "
            f"{tally_text(tally, 'left undecided, reused only when the signature is balanced')}")
        if assembly.shortfalls:
            log(f"{len(assembly.shortfalls)} loads on full base nets: " + ", ".join(assembly.shortfalls[:5]))

        patch = assembly.patch
        removed, diodes = prune(patch, base, masters)
        patch.root_pins = {(name, pin) for name, pin, _ in patch.rewires if is_leaf(master_of(base, name))}
        patch.removes = [(name, "drives-nothing") for name in sorted(removed)]
        patch.removes += [(name, "diode-of-removed-net") for name in diodes]
        body = patch.lines()

        # TRIAL CHECKS
        # The patch is first checked on columns of two other seeds than the self-check's. A root that differs
        # there comes from a point that the columns so far could not tell from a right one (proven only with the
        # new registers at reset), so those columns go back to the rectification once and the points are searched
        # again. The self-check's own columns stay unseen by the search.
        if attempt == 1 or arguments.plant_fault:
            break
        columns = []
        for trial_seed in TRIAL_SEEDS:
            trial_seed += arguments.seed
            trial_passed, trial_failures, _, columns = self_check(new, base, body, masters, trial_seed, holds, log)
            if not trial_passed and columns:
                break
        if not columns:
            break
        for assignment in columns:
            comparison.vectors.add_column(assignment)
        comparison.simulate()
        log(f"trial check at seed {trial_seed}: {len(trial_failures)} findings; {len(columns)} of its columns added, "
            f"rectification again")

    planted = None
    if arguments.plant_fault:
        body, planted = plant_fault(body, arguments.plant_fault, masters, base)
        log(f"planted fault: {planted}")

    # SELF-CHECK
    # A patch that fails is kept beside the output as .rejected, for reading, and the output is not written.
    check_seed = arguments.seed + 1
    passed, failures, loads, _ = self_check(new, base, body, masters, check_seed, holds, log)
    vectors = comparison.vectors
    # The command line leaves out --out and --summary, so that the patch repeats byte for byte wherever it goes.
    command = [f"--new {arguments.new}", f"--base-netlist {arguments.base_netlist}",
               f"--base-def {arguments.base_def}"] + [f"--liberty {path}" for path in arguments.liberty]
    command += [f"--seed {arguments.seed}"] + [f"--hold {port}={bit}" for port, bit in holds.items()]
    header = [
        "# eco_patch.py " + " ".join(command),
        f"# new {arguments.new} sha256 {sha256(arguments.new)}",
        f"# base-netlist {arguments.base_netlist} sha256 {sha256(arguments.base_netlist)}",
        f"# base-def {arguments.base_def} sha256 {sha256(arguments.base_def)}",
    ]
    header += [f"# liberty {path} sha256 {sha256(path)}" for path in arguments.liberty]
    header += [
        f"# seed {arguments.seed}, {vectors.random_width} random and {vectors.directed} justified columns, "
        f"roots compared with {', '.join(f'{port}={bit}' for port, bit in holds.items())}, "
        f"self-check seed {check_seed}, trial check seeds "
        f"{', '.join(str(arguments.seed + offset) for offset in TRIAL_SEEDS)}",
        f"# {len(patch.cells)} cells, {len(patch.registers)} registers, {len(patch.nets)} nets, "
        f"{len(patch.connects)} connects, {len(patch.rewires)} rewires, {len(patch.removes)} removes, "
        f"{len(patch.reused)} reused base nets, {len(points)} rectification points",
    ]
    if not passed:
        with open(arguments.out + ".rejected", "w") as handle:
            handle.write("\n".join(header + body) + "\n")
        for failure in failures[:20]:
            print(f"eco_patch:   {failure}")
        fail(f"self-check at seed {check_seed}: {len(failures)} findings, the patch is not written"
             + (f" (planted fault: {planted})" if planted else ""))
    check = f"self-check: PASS, every root of the new netlist matches the patched base at seed {check_seed}"
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")
    summary = summary_lines(patch, new.module, check, points, loads)
    print("\n".join(summary))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(summary + listing(patch, points)) + "\n")
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
