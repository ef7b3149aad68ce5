#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
import time
from collections import defaultdict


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

    def add_column(self, bits):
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
                    vectors.add_column({leaf_keys[leaf]: bit for leaf, bit in assigned.items() if leaf in leaf_keys})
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
    """Searches for leaf values on which a net of the new netlist and a net of the base differ."""

    XOR = 0b0110

    def __init__(self, new, base, seed, limit=2000, held=None):
        self.sides = [(gate_tables(new), dict(new.leaves)), (gate_tables(base), dict(base.leaves))]
        self.seed = seed
        self.limit = limit
        self.fixed = {"k:" + key: bit for key, bit in (held or {}).items()}

    def differ(self, new_net, base_net):
        gates = {}
        ends = []
        for prefix, (source, keys), root in zip(("n:", "b:"), self.sides, (new_net, base_net)):
            def rename(net):
                if net in CONSTANT_NETS:
                    return net
                if net in keys:
                    return "k:" + keys[net]
                return prefix + net
            ends.append(rename(root))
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
        gates["miter"] = (self.XOR, tuple(ends))
        justifier = Justifier(gates, f"{self.seed}:miter:{new_net}", limit=self.limit, cone_limit=2 * len(gates) + 2,
                              fixed=self.fixed)
        return justifier.solve("miter", 1)[0]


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
    def __init__(self, new, base, new_signature, base_signature, supports, prover, constant, added, locations,
                 width):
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
            if net in CONSTANT_NETS:
                continue
            if net not in base.excluded:
                self.candidates[signature].append(net)
            if net in base.clock_leaf_nets:
                self.clock_candidates[signature].append(net)
        self.sources = {}
        self.nodes = {}
        self.order = []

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
        elif master.kind == "combinational" and len(master.inputs) == 1 and master.functions[driver[1]] == "A":
            found = self.source(self.new.pins[driver[0]][master.inputs[0]])
        else:
            node = f"cell:{driver[0]}"
            found = ("node", node)
            self.sources[net] = found
            self.nodes[node] = {"master": master.name, "pin": driver[1], "inputs": []}
            self.order.append(node)
            for pin in master.inputs:
                input_net = self.new.pins[driver[0]].get(pin)
                if input_net is None:
                    continue
                self.nodes[node]["inputs"].append((pin, self.source(input_net)))
        if found is None:
            fail(f"no source for net {net} of the new netlist")
        self.sources[net] = found
        return found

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
        if is_scan_flop(self.new.masters.get(scan_twin(master.name))):
            node["inputs"].append(("SCE", ("scan_enable",)))
        return node


def scan_twin(master_name):
    return master_name.replace("sg13g2_", "sg13g2_s", 1)


FALLING_EDGE = re.compile(r"\$_[A-Z]*DFF[A-Z]*_N")

TIE_LOADS = 4
NEW_LOADS = 4


def assemble(builder, changed, added):
    new, base, locations = builder.new, builder.base, builder.locations
    uses = []
    for image, pin, name in changed:
        if not image:
            fail(f"top output {pin} differs, which no rewire can repair")
        net = new.pins[name][pin]
        if pin in master_of(new, name).clock_pins:
            uses.append((("base", image), pin, ("clock", builder.new_signature[net])))
        else:
            uses.append((("base", image), pin, builder.source(net)))
    for name in added:
        builder.register(name)
    for node_id, node in builder.nodes.items():
        for pin, source in node["inputs"]:
            if pin == "SCE" and FALLING_EDGE.search(node_id):
                continue
            uses.append((("node", node_id), pin, source))

    # SERVED ROOTS
    consumers = defaultdict(set)
    for consumer, _, source in uses:
        if source[0] == "node":
            consumers[source[1]].add(consumer)
    served = {}
    reached = {}
    for node_id in builder.nodes:
        served[node_id] = set()
        reached[node_id] = set()
    changed_flag = True
    while changed_flag:
        changed_flag = False
        for node_id in builder.nodes:
            direct = set()
            base_reached = set()
            for kind, name in consumers[node_id]:
                if kind == "base":
                    direct.add(name)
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
                changed_flag = True
    everywhere = centroid([locations.get(image) for image, _, _ in changed]) or (0.0, 0.0)
    place = {}
    for node_id in builder.nodes:
        place[node_id] = centroid([locations.get(name) for name in reached[node_id]]) or everywhere

    # NAMES
    patch = Patch()
    names = {}
    net_names = {}
    cell_order = [node_id for node_id in builder.order if node_id in builder.nodes]
    for index, node_id in enumerate(cell_order, 1):
        names[node_id] = f"eco_{index}"
    for node_id in sorted(added):
        names[node_id] = node_id

    def node_net(node_id):
        if node_id not in net_names:
            net_names[node_id] = f"eco_net_{len(net_names) + 1}"
        return net_names[node_id]

    for node_id in cell_order:
        node_net(node_id)
    for node_id in sorted(added):
        if consumers[node_id]:
            node_net(node_id)

    # A net of the base takes at most NEW_LOADS new loads while an equal net nearby still has room, so that the
    # new registers do not all land on one clock leaf, scan enable or reset buffer.
    added_loads = defaultdict(int)

    def nearest(nets, point):
        def key(net):
            driver = base.driver.get(net, ("", ""))[0]
            where = locations.get(driver)
            return (distance(where, point) if where and point else float("inf"), net)
        ranked = sorted(nets, key=key)
        chosen = next((net for net in ranked if added_loads[net] < NEW_LOADS), ranked[0])
        added_loads[chosen] += 1
        return chosen

    ties = {0: [], 1: []}
    reused = set()
    resolved = []
    for consumer, pin, source in uses:
        point = locations.get(consumer[1]) if consumer[0] == "base" else place[consumer[1]]
        kind = source[0]
        if kind == "node":
            netref = "new:" + node_net(source[1])
        elif kind == "base":
            netref = "base:" + source[1]
        elif kind == "signature":
            netref = "base:" + nearest(builder.matches[source[1]], point)
        elif kind == "clock":
            nets = builder.clock_candidates.get(source[1])
            if not nets:
                fail(f"no clock net of the base matches the clock of {consumer[1]}/{pin}")
            netref = "base:" + nearest(nets, point)
        elif kind == "scan_enable":
            if not base.scan_enable_nets:
                fail("the base has no scan enable net")
            netref = "base:" + nearest(sorted(base.scan_enable_nets), point)
        else:
            ties[source[1]].append(len(resolved))
            netref = None
        if netref and netref.startswith("base:"):
            reused.add(netref[5:])
        resolved.append([consumer, pin, netref])

    # TIES
    tie_cells = []
    for value in (0, 1):
        loads = ties[value]
        for start in range(0, len(loads), TIE_LOADS):
            index = len(tie_cells) + 1
            name = f"eco_tie_{index}"
            net = f"eco_net_{len(net_names) + index}"
            group = loads[start:start + TIE_LOADS]
            roots = set()
            for position in group:
                kind, name_ = resolved[position][0]
                resolved[position][2] = "new:" + net
                if kind == "base" or builder.nodes[name_].get("register"):
                    roots.add(name_)
                else:
                    roots |= served[name_]
            tie_cells.append((name, "sg13g2_tiehi" if value else "sg13g2_tielo", net, roots))

    # LINES
    by_consumer = defaultdict(list)
    for consumer, pin, netref in resolved:
        by_consumer[consumer].append((pin, netref))
    for node_id in cell_order:
        patch.cells.append((names[node_id], builder.nodes[node_id]["master"], serves_text(served[node_id])))
    for name, master, net, roots in tie_cells:
        patch.cells.append((name, master, serves_text(roots)))
    for node_id in sorted(added):
        patch.registers.append((node_id, builder.nodes[node_id]["master"]))
    patch.nets = [net_names[node_id] for node_id in net_names] + [net for _, _, net, _ in tie_cells]
    patch.nets.sort(key=lambda net: int(net.rsplit("_", 1)[1]))
    for node_id in cell_order:
        node = builder.nodes[node_id]
        patch.connects.append((names[node_id], node["pin"], "new:" + net_names[node_id]))
        for pin, netref in by_consumer[("node", node_id)]:
            patch.connects.append((names[node_id], pin, netref))
    for name, master, net, _ in tie_cells:
        patch.connects.append((name, "L_HI" if master.endswith("tiehi") else "L_LO", "new:" + net))
    for node_id in sorted(added):
        for pin, netref in by_consumer[("node", node_id)]:
            patch.connects.append((node_id, pin, netref))
        if node_id in net_names:
            patch.connects.append((node_id, "Q", "new:" + net_names[node_id]))
    for consumer, pin, netref in resolved:
        if consumer[0] == "base":
            patch.rewires.append((consumer[1], pin, netref))
    patch.rewires.sort()
    patch.reused = reused
    return patch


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

def plant_fault(lines, fault, masters):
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


def summary_lines(patch, design, check):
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
    groups = defaultdict(list)
    for name, pin, _ in patch.rewires:
        groups[family(name)].append((name, pin))
    lines.append(f"rewired roots: {len(patch.rewires)} in {len(groups)} register families")
    for name in sorted(groups):
        pins = sorted({pin for _, pin in groups[name]})
        lines.append(f"  {name:<52} {len(groups[name]):>4}  {','.join(pins)}")
    lines.append(f"reused base nets: {len(patch.reused)}")
    reasons = defaultdict(int)
    for _, reason in patch.removes:
        reasons[reason] += 1
    lines.append(f"removed cells: {len(patch.removes)}"
                 + "".join(f", {count} {reason}" for reason, count in sorted(reasons.items())))
    lines.append(check)
    return lines


def rewired_listing(patch):
    lines = ["", "REWIRED ROOTS"]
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
    def __init__(self, new, base, seed, holds, log):
        self.new, self.base = new, base
        self.held = held_keys([new, base], holds)
        self.vectors = Vectors(seed, held=self.held)
        self.free, self.constant = refine([new, base], self.vectors, log=log)
        width = self.vectors.width
        self.holding = [simulate(netlist, self.vectors.holding(), width) for netlist in (new, base)]
        index = {}
        self.supports = (Supports(new, index), Supports(base, index))
        self.held_supports = (Supports(new, index, self.held), Supports(base, index, self.held))
        self.seed = seed

    def roots(self, held=True, only=None):
        signatures = self.holding if held else self.free
        supports = self.held_supports if held else self.supports
        prover = Prover(self.new, self.base, self.seed, held=self.held if held else None)
        return compare_roots(self.new, self.base, *signatures, *supports, prover, only)


def tally_text(tally, undecided="left undecided, taken as changed"):
    words = {"unsat": "proven equal", "sat": "found different", "abort": undecided}
    return ", ".join(f"{tally.get(key, 0)} {text}" for key, text in words.items())


# SELF-CHECK

def self_check(new, base, lines, masters, seed, holds, log):
    """Applies the patch and compares every root of the new netlist, with the held inputs as sign-off holds
    them, then the rewired roots and the new registers' roots again with every input free."""
    patched, problems = apply_patch(base, lines, masters)
    if problems:
        return False, [f"patched netlist: {problem}" for problem in problems]
    match_instances(new, patched)
    prepare(patched)
    comparison = Comparison(new, patched, seed, holds, log)
    changed, added, tally = comparison.roots()
    log(f"self-check, held inputs: roots of equal signatures and other supports {tally_text(tally)}")
    failures = [f"{name or 'port'}/{pin} differs" for name, pin, _ in changed]
    failures += [f"{name} is missing" for name in added]
    touched = {(words[1], words[2]) for words in (line.split() for line in lines)
               if words and words[0] in ("rewire", "connect")}
    changed, _, tally = comparison.roots(held=False, only=touched)
    log(f"self-check, free inputs: roots of equal signatures and other supports {tally_text(tally)}")
    failures += [f"{name}/{pin} differs with free inputs" for name, pin, _ in changed]
    roots = sum(len(leaf_roots(new, name)) for name in new.instances if is_leaf(master_of(new, name)))
    log(f"self-check: {roots + len(new.outputs)} roots compared at seed {seed}, {comparison.vectors.width} columns")
    return not failures, failures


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
    parser.add_argument("--plant-fault", choices=("drop-connection", "wrong-net", "swap-master"),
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
    changed, added, tally = comparison.roots()
    log(f"{len(changed)} changed roots on base cells, {len(added)} new registers; roots of equal signatures "
        f"and other supports {tally_text(tally)}")

    # PATCH
    # New logic is built on the free signatures, so that it keeps the new netlist's behaviour in test mode too.
    classify_base(base)
    locations = read_def_locations(arguments.base_def)
    builder = Builder(new, base, *comparison.free, comparison.supports, Prover(new, base, arguments.seed, 200),
                      comparison.constant[0], added, locations, comparison.vectors.width)
    patch = assemble(builder, changed, added)
    log(f"reuse candidates of equal signature and support "
        f"{tally_text(builder.tally, 'left undecided, reused only when the signature is balanced')}")
    removed, diodes = dead_cells(base, patch)
    patch.removes = [(name, "drives-nothing") for name in sorted(removed)]
    patch.removes += [(name, "diode-of-removed-net") for name in diodes]
    body = patch.lines()
    planted = None
    if arguments.plant_fault:
        body, planted = plant_fault(body, arguments.plant_fault, masters)
        log(f"planted fault: {planted}")

    # SELF-CHECK
    # A patch that fails is kept beside the output as .rejected, for reading, and the output is not written.
    check_seed = arguments.seed + 1
    passed, failures = self_check(new, base, body, masters, check_seed, holds, log)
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
        f"self-check seed {check_seed}",
        f"# {len(patch.cells)} cells, {len(patch.registers)} registers, {len(patch.nets)} nets, "
        f"{len(patch.connects)} connects, {len(patch.rewires)} rewires, {len(patch.removes)} removes, "
        f"{len(patch.reused)} reused base nets",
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
    summary = summary_lines(patch, new.module, check)
    print("\n".join(summary))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(summary + rewired_listing(patch)) + "\n")
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
