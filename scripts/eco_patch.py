#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional ECO patch mapped onto spare gates
# ============================================================================

import argparse
import gzip
import hashlib
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
ZERO = np.uint64(0)
WORDS = 64
PROOF_WORDS = 1600
DIRECTED_WORDS = 8
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+|tie)$")
SPARE_LOW = "spare_{group}_low"
NEW_NET = "eco2_net_{index}"
GROUP_SPAN = 15.0
GRID_SIZE = 4096
REALIZATIONS = 4
ENTRY_CANDIDATES = 40


class PatchError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
CELL_HEADER = re.compile(r"\bcell\s*\(\s*\"?([\w$.\[\]]+)\"?\s*\)")
CELL_TOKEN = re.compile(
    r"\b(pin|bus|ff|latch|statetable|test_cell|timing)\s*\(([^)]*)\)"
    r"|\b(direction|function|next_state|data_in|clocked_on|enable|clear|preset|capacitance"
    r"|max_transition|clock_gating_integrated_cell|clock_gate_clock_pin|clock_gate_test_pin"
    r"|clock)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;")
TABLE = re.compile(
    r"\b(cell_rise|cell_fall|rise_transition|fall_transition)\s*\([^)]*\)\s*\{\s*"
    r"index_1\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*index_2\s*\(\s*\"([^\"]*)\"\s*\)\s*;\s*"
    r"values\s*\(([^)]*)\)")


def parse_function(text):
    """Liberty boolean expression as a tree of ('var'|'const'|'not'|'and'|'or'|'xor', ...)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = take()
        if token == "(":
            node = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {text!r}")
        elif token == "!":
            return ("not", postfix())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"cannot read function {text!r}")
        return node

    def postfix():
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor_term():
        node = postfix()
        while peek() == "^":
            take()
            node = ("xor", node, postfix())
        return node

    def and_term():
        nodes = [xor_term()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            nodes.append(xor_term())
        return nodes[0] if len(nodes) == 1 else ("and", nodes)

    def expression():
        nodes = [and_term()]
        while peek() in ("+", "|"):
            take()
            nodes.append(and_term())
        return nodes[0] if len(nodes) == 1 else ("or", nodes)

    tree = expression()
    if position != len(tokens):
        raise PatchError(f"trailing tokens in function {text!r}")
    return tree


def tree_variables(tree, found=None):
    found = [] if found is None else found
    kind = tree[0]
    if kind == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif kind == "not":
        tree_variables(tree[1], found)
    elif kind == "xor":
        tree_variables(tree[1], found)
        tree_variables(tree[2], found)
    elif kind in ("and", "or"):
        for node in tree[1]:
            tree_variables(node, found)
    return found


def tree_code(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "ONES" if tree[1] else "ZERO"
    if kind == "not":
        return f"(~{tree_code(tree[1], names)})"
    if kind == "xor":
        return f"({tree_code(tree[1], names)} ^ {tree_code(tree[2], names)})"
    operator = " & " if kind == "and" else " | "
    return "(" + operator.join(tree_code(node, names) for node in tree[1]) + ")"


def compile_tree(tree, pins):
    names = {pin: f"p{index}" for index, pin in enumerate(pins)}
    code = f"lambda {', '.join(names[pin] for pin in pins)}: {tree_code(tree, names)}"
    return eval(code, {"ONES": ONES, "ZERO": ZERO})


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    if kind == "xor":
        return evaluate_tree(tree[1], values) ^ evaluate_tree(tree[2], values)
    results = [evaluate_tree(node, values) for node in tree[1]]
    return int(all(results)) if kind == "and" else int(any(results))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.capacitance = {}
        self.max_transition = {}
        self.clock_pins = set()
        self.test_pins = set()
        self.async_pins = set()
        self.state = None
        self.next_state = None
        self.data_pin = None
        self.polarity = {}
        self.icg = False
        self.tables = {}
        self.compiled = {}

    @property
    def sequential(self):
        return self.next_state is not None

    @property
    def blackbox(self):
        return not self.sequential and not self.icg and any(p not in self.functions for p in self.outputs)

    def arity(self):
        return len(self.inputs)

    def finish(self):
        if not self.sequential and not self.icg:
            for pin in self.outputs:
                if pin in self.functions:
                    self.compiled[pin] = compile_tree(self.functions[pin], self.inputs)
            return
        if not self.sequential:
            return
        variables = tree_variables(self.next_state)
        self.data_pin = "D" if "D" in variables else variables[0]
        self.test_pins |= {v for v in variables if v != self.data_pin}
        for pin in self.outputs:
            seen = []
            for value in (0, 1):
                inputs = {v: 0 for v in variables}
                inputs[self.data_pin] = value
                first = evaluate_tree(self.next_state, inputs)
                seen.append(evaluate_tree(self.functions[pin], {self.state[0]: first, self.state[1]: 1 - first}))
            if seen == [0, 1]:
                self.polarity[pin] = 1
            elif seen == [1, 0]:
                self.polarity[pin] = -1
            else:
                raise PatchError(f"{self.name}/{pin} does not follow its data pin")


def open_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


def read_liberty(paths, wanted, timing_cells=()):
    """Cells named in WANTED from the given Liberty files; the first file to define a cell wins."""
    cells = {}
    for path in paths:
        text = open_text(path)
        headers = list(CELL_HEADER.finditer(text))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[name] = read_cell(name, text[header.end():end], name in timing_cells)
    return cells


def read_cell(name, chunk, with_timing):
    cell = Cell(name)
    group, pin = None, None
    for match in CELL_TOKEN.finditer(chunk):
        if match.group(1):
            group, argument = match.group(1), match.group(2).replace('"', "").strip()
            if group == "test_cell":
                break
            if group in ("pin", "bus"):
                pin = argument
            elif group in ("ff", "latch"):
                cell.state = [part.strip() for part in argument.split(",")]
                pin = None
            elif group == "statetable":
                cell.icg = True
                pin = None
            continue
        key, value = match.group(3), match.group(4).strip().strip('"').strip()
        if key == "clock_gating_integrated_cell":
            cell.icg = True
        elif group in ("ff", "latch"):
            if key in ("next_state", "data_in"):
                cell.next_state = parse_function(value)
            elif key in ("clocked_on", "enable"):
                cell.clock_pins |= set(tree_variables(parse_function(value)))
            elif key in ("clear", "preset"):
                cell.async_pins |= set(tree_variables(parse_function(value)))
        elif pin is not None and group in ("pin", "bus", "timing"):
            if key == "direction" and group != "timing":
                if value == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif value == "output" and pin not in cell.outputs:
                    cell.outputs.append(pin)
            elif key == "function" and pin not in cell.functions:
                cell.functions[pin] = parse_function(value)
            elif key == "capacitance" and group != "timing" and pin not in cell.capacitance:
                cell.capacitance[pin] = float(value)
            elif key == "max_transition" and pin not in cell.max_transition:
                cell.max_transition[pin] = float(value)
            elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                cell.clock_pins.add(pin)
            elif key == "clock_gate_test_pin" and value == "true":
                cell.test_pins.add(pin)
    if with_timing:
        for match in TABLE.finditer(chunk):
            index_1 = [float(v) for v in match.group(2).split(",")]
            index_2 = [float(v) for v in match.group(3).split(",")]
            values = [float(v) for v in re.findall(r"[-+0-9.eE]+", match.group(4).replace("\\", " "))]
            table = np.array(values).reshape(len(index_1), len(index_2))
            cell.tables.setdefault(match.group(1), []).append((index_1, index_2, table))
    cell.finish()
    return cell


def table_lookup(table, slew, load):
    """Bilinear interpolation, linear outside the table."""
    index_1, index_2, values = table

    def bracket(axis, x):
        i = max(0, min(len(axis) - 2, int(np.searchsorted(axis, x)) - 1))
        return i, (x - axis[i]) / (axis[i + 1] - axis[i])

    i, u = bracket(index_1, slew)
    j, v = bracket(index_2, load)
    low = values[i, j] * (1 - v) + values[i, j + 1] * v
    high = values[i + 1, j] * (1 - v) + values[i + 1, j + 1] * v
    return float(low * (1 - u) + high * u)


def cell_timing(cell, slew, load):
    """Worst delay and output transition over every arc of a single-output cell."""
    delay = max(table_lookup(t, slew, load) for k in ("cell_rise", "cell_fall") for t in cell.tables.get(k, []))
    transition = max(table_lookup(t, slew, load)
                     for k in ("rise_transition", "fall_transition") for t in cell.tables.get(k, []))
    return delay, transition


# ============================================================================
# Verilog netlist
# ============================================================================
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)


class Netlist:
    """One flat gate-level module: ports as bits and instances as [master, name, {pin: [nets]}]."""

    def __init__(self, path=None, text=None):
        self.path = str(path)
        self.inputs, self.outputs = [], []
        self.buses = {}
        self.escaped = set()
        self.instances = []
        if path is not None or text is not None:
            self.read(text if text is not None else Path(path).read_text())

    def name(self, token):
        token = token.strip()
        if token.startswith("\\"):
            plain = token[1:].strip()
            self.escaped.add(plain)
            return plain
        return token

    def bits(self, token):
        token = token.strip()
        if not token:
            return []
        if token.startswith("{"):
            return [bit for part in token[1:-1].split(",") for bit in self.bits(part)]
        constant = re.match(r"^\d*'[bB]([01]+)$", token)
        if constant:
            return [f"1'b{bit}" for bit in constant.group(1)]
        select = re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]$", token)
        if select:
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{i}]" for i in range(high, low + step, step)]
        name = self.name(token)
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        for statement in text.split(";"):
            statement = statement.replace("endmodule", "").strip()
            if not statement or statement.startswith("module"):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                for name in (self.name(n) for n in declaration.group(5).split(",") if n.strip()):
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.buses[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    else:
                        bits = [name]
                    if declaration.group(1) == "input":
                        self.inputs.extend(bits)
                    elif declaration.group(1) == "output":
                        self.outputs.extend(bits)
                    elif declaration.group(1) == "inout":
                        raise PatchError(f"{self.path}: inout port {name} is not supported")
                continue
            if statement.startswith("assign"):
                raise PatchError(f"{self.path}: assign statements are not supported")
            match = INSTANCE.match(statement)
            if not match:
                raise PatchError(f"{self.path}: cannot read statement {statement[:80]!r}")
            connections = {pin: self.bits(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances.append([match.group(1), self.name(match.group(2)), connections])

    def def_name(self, name):
        """Name as DEF writes it: brackets of an escaped name carry a backslash."""
        if name in self.escaped:
            return re.sub(r"([\[\]])", r"\\\1", name)
        return name


# ============================================================================
# DEF placement
# ============================================================================
def read_def_locations(path):
    """Origins of components and first placement of pins, in microns."""
    components, pins = {}, {}
    units = 1000.0
    section, pin, record = None, None, []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS"):
                section = "components"
            elif stripped.startswith("PINS"):
                section = "pins"
            elif stripped.startswith(("END COMPONENTS", "END PINS")):
                if section == "pins":
                    break
                section = None
            elif section == "components":
                record.append(stripped)
                if stripped.endswith(";"):
                    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)",
                                     " ".join(record))
                    record = []
                    if match:
                        name = match.group(1).replace("\\", "")
                        components[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
            elif section == "pins":
                if stripped.startswith("- "):
                    pin = stripped.split()[1].replace("\\", "")
                placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)", stripped)
                if placed and pin and pin not in pins:
                    pins[pin] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return components, pins


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Length of a rectilinear minimum spanning tree (Prim)."""
    if len(points) < 2:
        return 0.0
    reached, rest, length = [points[0]], list(points[1:]), 0.0
    while rest:
        distance, index = min((min(manhattan(p, q) for q in reached), i) for i, p in enumerate(rest))
        length += distance
        reached.append(rest.pop(index))
    return length


# ============================================================================
# Logic model
# ============================================================================
def register_key(name):
    return name.split("$", 1)[0]


class Model:
    """Nets, drivers and free sources of one netlist, with its combinational outputs in order.

    Register outputs, input ports, macro and clock-gate outputs are free sources, keyed by
    name so that both netlists draw the same values.
    """

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.net_ids = {}
        self.net_names = []
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.registers = {}
        self.build()
        self.order()

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def build(self):
        for bit in self.netlist.inputs:
            net = self.net(bit)
            self.driver[net] = ("port", bit)
            self.sources[net] = (f"port:{bit}", 1)
        for bit in self.netlist.outputs:
            self.loads.setdefault(self.net(bit), []).append(("port", bit))
        for index, (master, name, connections) in enumerate(self.netlist.instances):
            if not connections:
                continue
            cell = self.cells.get(master)
            if cell is None:
                raise PatchError(f"{self.netlist.path}: no Liberty cell {master} for {name}")
            for pin, bits in connections.items():
                if pin in cell.outputs:
                    for position, bit in enumerate(bits):
                        net = self.net(bit)
                        if net in self.driver:
                            raise PatchError(f"{self.netlist.path}: net {bit} has two drivers")
                        self.driver[net] = (index, pin)
                        if cell.sequential:
                            self.sources[net] = (f"reg:{register_key(name)}", cell.polarity[pin])
                        elif cell.icg:
                            self.sources[net] = (f"icg:{name}/{pin}", 1)
                        elif cell.blackbox:
                            self.sources[net] = (f"box:{name}/{pin}[{len(bits) - 1 - position}]", 1)
                elif pin in cell.inputs:
                    for bit in bits:
                        self.loads.setdefault(self.net(bit), []).append((index, pin))
                else:
                    raise PatchError(f"{self.netlist.path}: {master} has no pin {pin} ({name})")
            if cell.sequential:
                key = register_key(name)
                if key in self.registers:
                    raise PatchError(f"{self.netlist.path}: two registers named {key}")
                data = connections.get(cell.data_pin, [])
                self.registers[key] = (index, self.net(data[0]) if data else None)
        for net, name in enumerate(self.net_names):
            if net in self.driver:
                continue
            if name.startswith("1'b"):
                self.sources[net] = (None, int(name[3] == "1"))
            elif net in self.loads:
                self.sources[net] = (f"undriven:{name}", 1)

    def order(self):
        """Combinational outputs in topological order."""
        pending, users, ready = {}, {}, []
        for index, (master, name, connections) in enumerate(self.netlist.instances):
            if not connections:
                continue
            cell = self.cells[master]
            if cell.sequential or cell.icg or cell.blackbox:
                continue
            if any(not connections.get(pin) for pin in cell.inputs):
                raise PatchError(f"{self.netlist.path}: {name} has an open input")
            inputs = tuple(self.net(connections[pin][0]) for pin in cell.inputs)
            for pin in cell.outputs:
                if not connections.get(pin):
                    continue
                entry = (self.net(connections[pin][0]), cell.compiled[pin], inputs, index)
                waiting = {net for net in inputs if net not in self.sources}
                pending[entry[0]] = [entry, len(waiting)]
                if not waiting:
                    ready.append(entry)
                for net in waiting:
                    users.setdefault(net, []).append(entry[0])
        self.evaluations = []
        while ready:
            entry = ready.pop()
            self.evaluations.append(entry)
            for user in users.get(entry[0], ()):
                pending[user][1] -= 1
                if pending[user][1] == 0:
                    ready.append(pending[user][0])
        if len(self.evaluations) != len(pending):
            raise PatchError(f"{self.netlist.path}: combinational loop or undriven logic "
                             f"({len(pending) - len(self.evaluations)} outputs left)")
        self.position = {entry[0]: number for number, entry in enumerate(self.evaluations)}
        self.entry_of = {entry[0]: entry for entry in self.evaluations}

    def cone(self, roots):
        """Combinational entries feeding ROOTS in evaluation order, and the sources met."""
        seen, stack, entries, sources = set(), list(roots), [], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.entry_of:
                entry = self.entry_of[net]
                entries.append(entry)
                stack.extend(entry[2])
            elif net in self.sources:
                sources.add(net)
            else:
                raise PatchError(f"{self.netlist.path}: net {self.net_names[net]} has no driver")
        entries.sort(key=lambda entry: self.position[entry[0]])
        return entries, sources


class Stimulus:
    """Random words per source key, then words near each directed vector (1 bit in 16 flipped)."""

    def __init__(self, words, seed, directed=()):
        self.words, self.seed, self.directed = words, seed, list(directed)
        self.cache = {}

    @property
    def count(self):
        return self.words + DIRECTED_WORDS * len(self.directed)

    def random(self, key, words, salt=""):
        digest = hashlib.blake2b(f"{self.seed}:{salt}:{key}".encode(), digest_size=8).digest()
        return np.random.default_rng(int.from_bytes(digest, "little")).integers(
            0, 2**64, size=words, dtype=np.uint64)

    def values(self, key):
        if key not in self.cache:
            parts = [self.random(key, self.words)]
            for number, vector in enumerate(self.directed):
                if key not in vector:
                    parts.append(self.random(key, DIRECTED_WORDS, f"d{number}"))
                    continue
                flips = self.random(key, DIRECTED_WORDS, f"f{number}")
                for round_ in range(3):
                    flips &= self.random(key, DIRECTED_WORDS, f"f{number}.{round_}")
                # The first vector of each set is the directed vector itself.
                flips[0] &= ~np.uint64(1)
                parts.append((ONES if vector[key] else ZERO) ^ flips)
            self.cache[key] = np.concatenate(parts)
        return self.cache[key]


def simulate(model, stimulus, entries=None, sources=None):
    """Bit-parallel values of every net, or of one cone, from keyed sources."""
    words = stimulus.count
    if entries is None:
        values = np.zeros((len(model.net_names), words), dtype=np.uint64)
        entries, sources = model.evaluations, model.sources.keys()
    else:
        values = {}
    for net in sources:
        key, polarity = model.sources[net]
        if key is None:
            values[net] = np.full(words, ONES if polarity else ZERO, dtype=np.uint64)
        else:
            value = stimulus.values(key)
            values[net] = value if polarity == 1 else ~value
    for output, function, inputs, _ in entries:
        values[output] = function(*[values[net] for net in inputs])
    return values


def canonical(signature):
    """Signature bytes with the first vector at 0, and whether it was complemented."""
    if int(signature[0]) & 1:
        return (~signature).tobytes(), True
    return signature.tobytes(), False


def popcount(signature):
    return int(np.unpackbits(signature.view(np.uint8)).sum())


# ============================================================================
# SAT
# ============================================================================
class Formula:
    """Structurally hashed Tseitin encoding; free sources share one variable per key.

    Variable 1 is constant true. Buffers and inverters cost no variable, and AND nodes
    over the same literals are one node, so identical logic in both netlists meets.
    """

    def __init__(self):
        self.count = 1
        self.definitions = {}
        self.nodes = {}
        self.keys = {}
        self.literals = {}

    def variable(self):
        self.count += 1
        return self.count

    def key(self, key):
        if key not in self.keys:
            self.keys[key] = self.variable()
        return self.keys[key]

    def conjunction(self, parts):
        parts = set(parts)
        if -1 in parts or any(-part in parts for part in parts):
            return -1
        parts.discard(1)
        if not parts:
            return 1
        if len(parts) == 1:
            return parts.pop()
        node = ("and", tuple(sorted(parts)))
        if node not in self.nodes:
            output = self.variable()
            clauses = [[-output, part] for part in node[1]] + [[output] + [-part for part in node[1]]]
            self.definitions[output] = (clauses, [abs(part) for part in node[1]])
            self.nodes[node] = output
        return self.nodes[node]

    def xor(self, a, b):
        if a == b:
            return -1
        if a == -b:
            return 1
        if abs(a) == 1 or abs(b) == 1:
            constant, other = (a, b) if abs(a) == 1 else (b, a)
            return other if constant == -1 else -other
        sign = (1 if a > 0 else -1) * (1 if b > 0 else -1)
        a, b = sorted((abs(a), abs(b)))
        node = ("xor", a, b)
        if node not in self.nodes:
            output = self.variable()
            clauses = [[-output, a, b], [-output, -a, -b], [output, -a, b], [output, a, -b]]
            self.definitions[output] = (clauses, [a, b])
            self.nodes[node] = output
        return self.nodes[node] * sign

    def tree(self, tree, pins):
        kind = tree[0]
        if kind == "var":
            return pins[tree[1]]
        if kind == "const":
            return 1 if tree[1] else -1
        if kind == "not":
            return -self.tree(tree[1], pins)
        if kind == "xor":
            return self.xor(self.tree(tree[1], pins), self.tree(tree[2], pins))
        parts = [self.tree(node, pins) for node in tree[1]]
        if kind == "and":
            return self.conjunction(parts)
        return -self.conjunction([-part for part in parts])

    def encode(self, model, nets=None):
        """Literals of NETS of MODEL (every net by default), cones included."""
        tag = id(model)
        if nets is None:
            entries, sources = model.evaluations, model.sources.keys()
        else:
            entries, sources = model.cone(nets)
        for source in sources:
            if (tag, source) not in self.literals:
                key, polarity = model.sources[source]
                literal = (1 if polarity else -1) if key is None else self.key(key) * polarity
                self.literals[(tag, source)] = literal
        for output, _, inputs, index in entries:
            if (tag, output) in self.literals:
                continue
            master, _, connections = model.netlist.instances[index]
            cell = model.cells[master]
            pin = next(p for p in cell.outputs if connections.get(p) and model.net_ids[connections[p][0]] == output)
            pins = {name: self.literals[(tag, net)] for name, net in zip(cell.inputs, inputs)}
            self.literals[(tag, output)] = self.tree(cell.functions[pin], pins)
        if nets is not None:
            return [self.literals[(tag, net)] for net in nets]
        return None

    def literal(self, model, net):
        return self.literals[(id(model), net)]

    def solve(self, roots, extra, solver, timeout):
        """('unsat'|'sat'|'unknown', model) over the cones of ROOTS with the EXTRA clauses."""
        seen, stack, clauses = {1}, [abs(r) for r in roots], [[1]]
        while stack:
            variable = stack.pop()
            if variable in seen:
                continue
            seen.add(variable)
            if variable in self.definitions:
                definition, children = self.definitions[variable]
                clauses.extend(definition)
                stack.extend(children)
        clauses.extend(extra)
        with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
            handle.write(f"p cnf {self.count} {len(clauses)}\n")
            handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in clauses))
            path = handle.name
        try:
            result = subprocess.run([solver, "-dimacs", f"-T:{int(timeout)}", path],
                                    capture_output=True, text=True, timeout=timeout + 30)
        finally:
            os.unlink(path)
        lines = [line.strip() for line in result.stdout.splitlines()]
        if "s UNSATISFIABLE" in lines or "unsat" in lines:
            return "unsat", None
        if "s SATISFIABLE" in lines or "sat" in lines:
            values = {}
            for line in lines:
                if line.startswith("v "):
                    for number in line.split()[1:]:
                        if int(number):
                            values[abs(int(number))] = int(number) > 0
            return "sat", values
        if "timeout" in result.stdout or "unknown" in result.stdout or result.returncode != 0:
            return "unknown", None
        raise PatchError(f"SAT solver gave no answer: {result.stdout[-200:]} {result.stderr[-200:]}")

    def write_blif(self, path, outputs):
        """The cones of OUTPUTS as a BLIF model; inputs are the source-key variables."""
        node_of = {variable: node for node, variable in self.nodes.items()}
        seen, stack = set(), [abs(o) for o in outputs]
        while stack:
            variable = stack.pop()
            if variable in seen:
                continue
            seen.add(variable)
            if variable in self.definitions:
                stack.extend(self.definitions[variable][1])
        inputs = sorted(v for v in seen if v != 1 and v not in node_of)
        lines = [".model miter", ".inputs " + " ".join(f"v{v}" for v in inputs),
                 ".outputs " + " ".join(f"o{i}" for i in range(len(outputs))), ".names v1", "1"]
        for variable in sorted(v for v in seen if v in node_of):
            node = node_of[variable]
            if node[0] == "and":
                lines.append(".names " + " ".join(f"v{abs(p)}" for p in node[1]) + f" v{variable}")
                lines.append("".join("1" if p > 0 else "0" for p in node[1]) + " 1")
            else:
                lines += [f".names v{node[1]} v{node[2]} v{variable}", "10 1", "01 1"]
        for index, literal in enumerate(outputs):
            lines += [f".names v{abs(literal)} o{index}", f"{1 if literal > 0 else 0} 1"]
        lines.append(".end")
        Path(path).write_text("\n".join(lines) + "\n")

    def vector(self, values):
        """Source keys and their values in a solver model."""
        return {key: int(values.get(variable, False)) for key, variable in self.keys.items()}


def sweep(formula, outputs, program, timeout):
    """Indices of OUTPUTS that a SAT sweep (ABC's &fraig) does not reduce to constant 0."""
    with tempfile.TemporaryDirectory() as folder:
        source, result = Path(folder) / "miter.blif", Path(folder) / "swept.blif"
        formula.write_blif(source, outputs)
        script = f"read_blif {source}; strash; &get; &fraig; &put; write_blif {result}"
        run = subprocess.run([program, "-c", script], capture_output=True, text=True, timeout=timeout)
        if run.returncode != 0 or not result.is_file():
            raise PatchError(f"sweep failed: {run.stdout[-300:]} {run.stderr[-300:]}")
        text = result.read_text().replace("\\\n", " ")
    names = re.search(r"^\.outputs\s+(.*)$", text, re.M).group(1).split()
    if len(names) != len(outputs):
        raise PatchError(f"sweep returned {len(names)} outputs for {len(outputs)}")
    table = {}
    for block in re.split(r"\n(?=\.names)", text):
        if block.startswith(".names"):
            rows = block.strip().split("\n")
            table[rows[0].split()[-1]] = (rows[0].split()[1:-1], [r.strip() for r in rows[1:] if not r.startswith(".")])

    def zero(name, inverted=False):
        inputs, rows = table.get(name, (None, None))
        if inputs == []:
            value = bool(rows) and rows[0] == "1"
            return value == inverted
        if inputs is not None and len(inputs) == 1 and rows in (["1 1"], ["0 1"]):
            return zero(inputs[0], inverted != (rows == ["0 1"]))
        return False

    return [index for index, name in enumerate(names) if not zero(name)]


def prove_equal(model_a, net_a, model_b, net_b, solver, timeout, inverted=False):
    """'identical' (one node after hashing), 'proven' (miter unsatisfiable), 'refuted' or 'unknown'."""
    formula = Formula()
    a = formula.encode(model_a, [net_a])[0]
    b = formula.encode(model_b, [net_b])[0]
    if inverted:
        b = -b
    if a == b:
        return "identical", None
    difference = formula.xor(a, b)
    if difference == 1:
        return "refuted", formula.vector({})
    result, values = formula.solve([difference], [[difference]], solver, timeout)
    if result == "unsat":
        return "proven", None
    if result == "sat":
        return "refuted", formula.vector(values)
    return "unknown", None


def vectors_equal(model_a, net_a, model_b, net_b, inverted, stimulus):
    """Equality on the stimulus, and how many vectors set the first net."""
    values_a = simulate(model_a, stimulus, *model_a.cone([net_a]))[net_a]
    values_b = simulate(model_b, stimulus, *model_b.cone([net_b]))[net_b]
    if inverted:
        values_b = ~values_b
    return bool(np.array_equal(values_a, values_b)), popcount(values_a)


# ============================================================================
# Exact synthesis on the spare gate kinds
# ============================================================================
def variable_tables(count):
    size = 1 << count
    tables = []
    for variable in range(count):
        bits = 0
        for minterm in range(size):
            if (minterm >> variable) & 1:
                bits |= 1 << minterm
        tables.append(np.uint64(bits))
    return tables, (np.uint64((1 << size) - 1) if size < 64 else ONES)


def is_buffer_cell(cell):
    if len(cell.inputs) != 1 or len(cell.outputs) != 1 or cell.outputs[0] not in cell.compiled:
        return False
    tables, mask = variable_tables(1)
    return (cell.compiled[cell.outputs[0]](*tables) & mask) == tables[0]


class GateKind:
    def __init__(self, cell):
        self.cell = cell
        self.name = cell.name
        self.output = cell.outputs[0]
        self.function = cell.compiled[self.output]
        self.symmetric = self.symmetric_pairs()
        self.tuples = {}

    def symmetric_pairs(self):
        tables, mask = variable_tables(self.cell.arity())
        base = self.function(*tables) & mask
        pairs = []
        for i, j in itertools.combinations(range(self.cell.arity()), 2):
            swapped = list(tables)
            swapped[i], swapped[j] = swapped[j], swapped[i]
            if (self.function(*swapped) & mask) == base:
                pairs.append((i, j))
        return pairs

    def index_tuples(self, count):
        if count not in self.tuples:
            rows = [t for t in itertools.product(range(count), repeat=self.cell.arity())
                    if all(t[i] <= t[j] for i, j in self.symmetric)]
            self.tuples[count] = np.array(rows, dtype=np.int64).reshape(-1, self.cell.arity())
        return self.tuples[count]


def satisfies(tables, target):
    on, care = target
    return ((tables ^ on) & care) == 0


def gates_over(kinds, signals, mask):
    """Every gate of every kind over SIGNALS: (kind, input index rows, output tables)."""
    array = np.array(signals, dtype=np.uint64)
    for kind in kinds:
        tuples = kind.index_tuples(len(signals))
        tables = kind.function(*[array[tuples[:, pin]] for pin in range(tuples.shape[1])]) & mask
        yield kind, tuples, tables


def exact_synthesis(literals, targets, kinds, max_gates, mask, extra=0, limit=2000):
    """Sets of gate output tables that meet the targets (on, care) within their care sets, by
    size: the smallest size and EXTRA sizes above it.

    Signal 0 is the tied-low net and signals 1.. are the LITERALS; gate outputs follow.
    """
    solutions, seen = [], set()

    def search(signals, gates, budget):
        if len(solutions) >= limit:
            return
        unmet = [t for t in targets if not satisfies(np.array(signals, dtype=np.uint64), t).any()]
        if not unmet:
            signature = tuple(sorted(gates))
            if len(gates) == budget and signature not in seen:
                seen.add(signature)
                solutions.append(signature)
            return
        left = budget - len(gates)
        if left < len(unmet) or left <= 0:
            return
        known = {int(s) for s in signals}
        candidates = set()
        for kind, tuples, tables in gates_over(kinds, signals, mask):
            keep = np.ones(len(tables), dtype=bool)
            if left == len(unmet):
                keep[:] = False
                for target in unmet:
                    keep |= satisfies(tables, target)
            candidates |= {int(t) for t in np.unique(tables[keep])} - known
        for table in sorted(candidates):
            search(signals + [np.uint64(table)], gates + [table], budget)

    found = {}
    for budget in range(0, max_gates + 1):
        solutions, seen = [], set()
        search([ZERO] + list(literals), [], budget)
        if solutions:
            found[budget] = solutions
        if found and budget >= min(found) + extra:
            break
    return found


def realizations(tables, literals, kinds, mask):
    """Per gate of a table set, the (kind, inputs) that give its table from the literals and the
    other gates, fewest connected pins first."""
    signals = [ZERO] + list(literals) + [np.uint64(t) for t in tables]
    base = len(literals) + 1
    options = [[] for _ in tables]
    for kind, tuples, outputs in gates_over(kinds, signals, mask):
        for position, table in enumerate(tables):
            for row in np.nonzero(outputs == np.uint64(table))[0]:
                inputs = tuple(int(i) for i in tuples[row])
                if base + position in inputs:
                    continue
                used = [i for i in inputs if i != 0]
                options[position].append(((len(used), len(used) - len(set(used)), len(inputs)), kind, inputs))
    # Pin orders of one kind over the same signals give the same table here, so one is kept.
    for position, option in enumerate(options):
        option.sort(key=lambda item: (item[0], item[1].name, item[2]))
        seen, kept = set(), []
        for rank, kind, inputs in option:
            if (kind.name, tuple(sorted(inputs))) not in seen:
                seen.add((kind.name, tuple(sorted(inputs))))
                kept.append((rank, kind, inputs))
        options[position] = kept
    return options


# ============================================================================
# Patch finder
# ============================================================================
class Finder:
    def __init__(self, args, log=print):
        self.args = args
        self.log = log
        self.timer = time.time()
        self.entry = {}
        self.directed = []

    def step(self, text):
        self.log(f"[{time.time() - self.timer:6.1f} s] {text}")

    # ------------------------------------------------------------------------
    # Inputs
    # ------------------------------------------------------------------------
    def load(self):
        args = self.args
        self.start_netlist = Netlist(args.start)
        self.new_netlist = Netlist(args.new)
        self.step(f"netlists read: {len(self.start_netlist.instances)} and "
                  f"{len(self.new_netlist.instances)} instances")
        used = {i[0] for n in (self.start_netlist, self.new_netlist) for i in n.instances if i[2]}
        self.spares = self.find_spares()
        spare_masters = {spare["master"] for group in self.spares.values() for spare in group["gates"]}
        self.cells = read_liberty(args.liberty, used | spare_masters, used | spare_masters)
        missing = sorted(used - set(self.cells))
        if missing:
            raise PatchError(f"no Liberty cell for {', '.join(missing[:5])}")
        self.step(f"Liberty read: {len(self.cells)} cells")
        self.start = Model(self.start_netlist, self.cells)
        self.new = Model(self.new_netlist, self.cells)
        self.step(f"models built: {len(self.start.evaluations)} and {len(self.new.evaluations)} "
                  f"combinational outputs")
        self.components, self.pins = read_def_locations(args.def_file)
        self.step(f"DEF read: {len(self.components)} components")
        for group in self.spares.values():
            for spare in group["gates"]:
                spare["location"] = self.components.get(spare["name"])
                if spare["location"] is None:
                    raise PatchError(f"spare {spare['name']} is not placed in the DEF")
        self.scan_ports = {bit for bit in self.start_netlist.outputs
                           if bit.split("[")[0] in args.scan_ports or bit in args.scan_ports}

    def find_spares(self):
        """Unused spare gates by group: every input on the group's low net, the output open."""
        groups = {}
        for master, name, connections in self.start_netlist.instances:
            match = SPARE_NAME.match(name)
            if not match or match.group(2) == "tie":
                continue
            group = groups.setdefault(int(match.group(1)), {"gates": []})
            low = SPARE_LOW.format(group=match.group(1))
            nets = [bit for bits in connections.values() for bit in bits]
            if nets and all(net == low for net in nets):
                group["gates"].append({"name": name, "master": master, "low": low})
        return groups

    # ------------------------------------------------------------------------
    # Changed registers
    # ------------------------------------------------------------------------
    def compare(self):
        """Registers whose data function changed: random vectors first, then SAT on the rest."""
        start_keys, new_keys = set(self.start.registers), set(self.new.registers)
        self.unpaired = (sorted(start_keys - new_keys), sorted(new_keys - start_keys))
        if self.unpaired[1]:
            raise PatchError(f"registers only in the new netlist (no spare flip-flop): {self.unpaired[1][:5]}")
        pairs = sorted(start_keys & new_keys)
        for key in pairs:
            if self.start.registers[key][1] is None or self.new.registers[key][1] is None:
                raise PatchError(f"register {key} has an open data pin")
        stimulus = Stimulus(WORDS, self.args.seed)
        start_values = simulate(self.start, stimulus)
        new_values = simulate(self.new, stimulus)
        by_vectors = [key for key in pairs if not np.array_equal(start_values[self.start.registers[key][1]],
                                                                 new_values[self.new.registers[key][1]])]
        self.step(f"{stimulus.count * 64} random vectors: {len(pairs)} registers paired, "
                  f"{len(by_vectors)} data functions differ")

        formula = Formula()
        formula.encode(self.start)
        formula.encode(self.new)
        identical, pending = 0, []
        for key in pairs:
            if key in by_vectors:
                continue
            a = formula.literal(self.start, self.start.registers[key][1])
            b = formula.literal(self.new, self.new.registers[key][1])
            if a == b:
                identical += 1
            else:
                pending.append((key, formula.xor(a, b)))
        self.step(f"both netlists hashed: {identical} data functions identical, {len(pending)} to sweep")
        swept = 0
        if pending:
            left = sweep(formula, [difference for _, difference in pending], self.args.sweeper,
                         self.args.sweep_timeout)
            swept = len(pending) - len(left)
            pending = [pending[index] for index in left]
        self.step(f"SAT sweep: {swept} data functions proven equal, {len(pending)} left to the solver")
        proven, unresolved, by_solver = 0, [], []
        batches = [pending] if pending else []
        while batches:
            batch = batches.pop()
            roots = [difference for _, difference in batch]
            result, values = formula.solve(roots, [roots], self.args.solver, self.args.sat_timeout)
            if result == "unsat":
                proven += len(batch)
            elif result == "sat":
                holds = [(key, d) for key, d in batch if values.get(abs(d), False) == (d > 0)]
                if not holds:
                    raise PatchError("solver model sets no difference")
                vector = formula.vector(values)
                for key, _ in holds:
                    self.confirm_difference(key, vector)
                    by_solver.append(key)
                self.directed.append(vector)
                rest = [item for item in batch if item not in holds]
                if rest:
                    batches.append(rest)
            elif len(batch) == 1:
                unresolved.append(batch[0][0])
            else:
                batches += [batch[:len(batch) // 2], batch[len(batch) // 2:]]
        self.changed = sorted(by_vectors + by_solver)
        self.comparison = {"pairs": len(pairs), "vectors": stimulus.count * 64, "by_vectors": by_vectors,
                           "identical": identical, "swept": swept, "proven": proven,
                           "by_solver": sorted(by_solver),
                           "unresolved": unresolved}
        self.step(f"solver: {proven} proven equal, {len(by_solver)} differ, {len(unresolved)} unresolved")
        if unresolved:
            raise PatchError(f"{len(unresolved)} registers neither proven equal nor different: {unresolved[:5]}")

    def confirm_difference(self, key, vector):
        """The solver's vector, simulated on both netlists, must set the two data pins apart."""
        stimulus = Stimulus(0, self.args.seed, [vector])
        start_net, new_net = self.start.registers[key][1], self.new.registers[key][1]
        start_value = simulate(self.start, stimulus, *self.start.cone([start_net]))[start_net]
        new_value = simulate(self.new, stimulus, *self.new.cone([new_net]))[new_net]
        if not int((start_value[0] ^ new_value[0]) & np.uint64(1)):
            raise PatchError(f"solver vector for {key} does not differ in simulation")

    # ------------------------------------------------------------------------
    # Start nets that a patch may use
    # ------------------------------------------------------------------------
    def classify_start_nets(self):
        """Clock nets, scan-only nets and the spares' own nets, which no patch may read."""
        model = self.start
        clock, scan, spare = set(), set(), set()
        for net, sinks in model.loads.items():
            kinds = []
            for sink in sinks:
                if sink[0] == "port":
                    kinds.append("scan" if sink[1] in self.scan_ports else "data")
                    continue
                master, name, _ = model.netlist.instances[sink[0]]
                cell = self.cells[master]
                if SPARE_NAME.match(name):
                    kinds.append("spare")
                elif sink[1] in cell.clock_pins:
                    kinds.append("clock")
                elif sink[1] in cell.test_pins:
                    kinds.append("scan")
                else:
                    kinds.append("data")
            if "clock" in kinds:
                clock.add(net)
            if "scan" in kinds and all(kind in ("scan", "spare") for kind in kinds):
                scan.add(net)
            if kinds and all(kind == "spare" for kind in kinds):
                spare.add(net)
        for net, driver in model.driver.items():
            if driver[0] == "port":
                continue
            master, name, _ = model.netlist.instances[driver[0]]
            if SPARE_NAME.match(name):
                spare.add(net)
            elif self.cells[master].icg:
                clock.add(net)

        # Buffers and inverters of the clock and scan-enable trees
        for marked in (clock, scan):
            for output, _, inputs, _ in reversed(model.evaluations):
                if len(inputs) != 1 or output not in marked or inputs[0] in marked:
                    continue
                if all(self.single_output(model, sink) in marked for sink in model.loads.get(inputs[0], [])):
                    marked.add(inputs[0])
        self.excluded = {"clock": clock, "scan": scan, "spare": spare}
        self.step(f"start nets left out: clock {len(clock)}, scan-only {len(scan)}, spare {len(spare)}")

    def single_output(self, model, sink):
        """Output net of a one-input combinational sink, else None."""
        if sink[0] == "port":
            return None
        master, _, connections = model.netlist.instances[sink[0]]
        cell = self.cells[master]
        if len(cell.inputs) != 1 or cell.sequential or cell.icg or cell.blackbox:
            return None
        bits = connections.get(cell.outputs[0])
        return model.net_ids.get(bits[0]) if bits else None

    def signatures(self):
        """Random and directed vectors on both netlists, and usable start nets grouped by value."""
        self.stimulus = Stimulus(WORDS, self.args.seed, self.directed)
        self.start_values = simulate(self.start, self.stimulus)
        self.new_values = simulate(self.new, self.stimulus)
        self.vector_count = self.stimulus.count * 64
        excluded = self.excluded["clock"] | self.excluded["scan"] | self.excluded["spare"]
        model = self.start
        self.classes = {}
        for net in range(len(model.net_names)):
            if net in excluded or (net not in model.driver and net not in model.sources):
                continue
            if not model.loads.get(net) and net not in model.sources:
                continue
            ones = popcount(self.start_values[net])
            if min(ones, self.vector_count - ones) < self.args.min_ones:
                continue
            key, inverted = canonical(self.start_values[net])
            self.classes.setdefault(key, []).append((net, inverted))
        self.step(f"{self.vector_count} vectors ({len(self.directed)} directed sets): "
                  f"{sum(len(v) for v in self.classes.values())} start nets usable in {len(self.classes)} classes")

    # ------------------------------------------------------------------------
    # Cuts and support
    # ------------------------------------------------------------------------
    def frontier(self, key):
        """Nets of the register's new data cone that equal a start net, nearest the pin."""
        found, seen, stack = {}, set(), [self.target_net(key)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            signature_key, _ = canonical(self.new_values[net])
            if signature_key in self.classes:
                found.setdefault(signature_key, net)
                continue
            if net in self.new.sources:
                if self.new.sources[net][0] is None:
                    continue
                raise PatchError(f"{self.new.net_names[net]} feeds {key} but has no start-netlist equal")
            stack.extend(self.new.entry_of[net][2])
        return found

    def target_net(self, key):
        """New-netlist net whose function the patch must build for a changed register."""
        return self.entry[key]["new_net"] if key in self.entry else self.new.registers[key][1]

    def old_net(self, key):
        """Start net that the patch's output replaces for a changed register."""
        return self.entry[key]["start_net"] if key in self.entry else self.start.registers[key][1]

    def find_entry(self, key):
        """Start net through which the change reaches a register whose new data function has
        no small support.

        The start net N of the register's data cone is replaced by a net X of the new cone that
        has no start-netlist equal (new logic), or by its complement. The X of the smallest cone,
        then the last N in evaluation order, nearest the register, whose substitution gives the
        new data function on every vector is taken, so the patch builds X and N's loads move
        to it.
        """
        new_data, old_data = self.new.registers[key][1], self.start.registers[key][1]
        target = self.new_values[new_data]
        new_entries, _ = self.new.cone([new_data])
        sizes = {}
        for output, _, _, _ in new_entries:
            if canonical(self.new_values[output])[0] not in self.classes:
                sizes[output] = len(self.new.cone([output])[0])
        changed_nets = sorted(sizes, key=lambda net: (sizes[net], net))[:ENTRY_CANDIDATES]
        entries, sources = self.start.cone([old_data])
        excluded = self.excluded["clock"] | self.excluded["scan"] | self.excluded["spare"]
        base = {source: self.start_values[source] for source in sources}
        for output, _, _, _ in entries:
            base[output] = self.start_values[output]
        for changed in changed_nets:
            for position in reversed(range(len(entries))):
                net = entries[position][0]
                if net in excluded or net == old_data:
                    continue
                for inverted in (False, True):
                    values = dict(base)
                    values[net] = ~self.new_values[changed] if inverted else self.new_values[changed]
                    for output, function, inputs, _ in entries[position + 1:]:
                        values[output] = function(*[values[i] for i in inputs])
                    if np.array_equal(values[old_data], target):
                        self.entry[key] = {"start_net": net, "new_net": changed, "inverted": inverted}
                        self.step(f"{key}: the change enters at start net {self.start.net_names[net]}, "
                                  f"which takes {'the complement of ' if inverted else ''}new net "
                                  f"{self.new.net_names[changed]}")
                        return True
        return False

    def entry_fanout(self):
        """Start nets driven through the loads of an entry net, which the patch may not read,
        since they come to depend on its output."""
        if getattr(self, "fanout_cache", None) is None or self.fanout_cache[0] != len(self.entry):
            users = {}
            for output, _, inputs, _ in self.start.evaluations:
                for net in inputs:
                    users.setdefault(net, []).append(output)
            found, stack = set(), [record["start_net"] for record in self.entry.values()]
            while stack:
                for output in users.get(stack.pop(), []):
                    if output not in found:
                        found.add(output)
                        stack.append(output)
            self.fanout_cache = (len(self.entry), found)
        return self.fanout_cache[1]

    def support(self):
        """Smallest sets of start-net classes on which each new data function depends."""
        while True:
            try:
                self.support_once()
                return
            except PatchError as error:
                missing = getattr(error, "register", None)
                if missing is None or missing in self.entry or not self.find_entry(missing):
                    raise

    def support_once(self):
        pool = {}
        for key in self.changed:
            for signature_key, net in self.frontier(key).items():
                pool.setdefault(signature_key, {"new_net": net, "origin": "cut"})
        for key in self.changed:
            old = self.old_net(key)
            signature_key, _ = canonical(self.start_values[old])
            if signature_key not in self.classes:
                raise PatchError(f"old data net of {key} is not usable")
            origin = f"old value at {self.start.net_names[old]} for {key}" if key in self.entry else f"old data of {key}"
            pool.setdefault(signature_key, {"new_net": None, "origin": origin})
        keys = sorted(pool, key=lambda k: (pool[k]["new_net"] is None, k))
        bits = np.array([np.unpackbits(np.frombuffer(k, dtype=np.uint8), bitorder="little") for k in keys],
                        dtype=np.int64)
        supports = {}
        for register in self.changed:
            data = self.data_bits(register)
            supports[register] = []
            for size in range(0, self.args.max_support + 1):
                for subset in itertools.combinations(range(len(keys)), size):
                    index = np.zeros(len(data), dtype=np.int64)
                    for position, member in enumerate(subset):
                        index |= bits[member] << position
                    count = np.bincount(index, minlength=1 << size)
                    ones = np.bincount(index, weights=data, minlength=1 << size)
                    if np.all((ones == 0) | (ones == count)):
                        supports[register].append(subset)
                if supports[register]:
                    break
            if not supports[register]:
                error = PatchError(f"no support of {self.args.max_support} start nets or fewer for {register}")
                error.register = register
                raise error
        self.pool, self.pool_keys, self.pool_bits, self.supports = pool, keys, bits, supports
        for register in self.changed:
            self.step(f"{register}: {len(supports[register])} smallest support(s) of "
                      f"{len(supports[register][0])} nets, from {len(keys)} candidates")

    def data_bits(self, register):
        values = self.new_values[self.target_net(register)]
        if register in self.entry and self.entry[register]["inverted"]:
            values = ~values
        return np.unpackbits(values.view(np.uint8), bitorder="little").astype(np.int64)

    def targets(self, union):
        """Truth tables of the new data functions over the union of supports; unseen rows are free."""
        index = np.zeros(self.pool_bits.shape[1], dtype=np.int64)
        for position, member in enumerate(union):
            index |= self.pool_bits[member] << position
        targets = []
        for register in self.changed:
            count = np.bincount(index, minlength=1 << len(union))
            ones = np.bincount(index, weights=self.data_bits(register), minlength=1 << len(union))
            on = sum(1 << m for m in range(len(count)) if count[m] and ones[m])
            care = sum(1 << m for m in range(len(count)) if count[m])
            targets.append((np.uint64(on), np.uint64(care)))
        return targets

    def synthesize(self):
        """Fewest spare-kind gates over literals that exist as start nets, and lists one gate longer."""
        kinds = {}
        for group in self.spares.values():
            for spare in group["gates"]:
                cell = self.cells[spare["master"]]
                if len(cell.outputs) == 1 and cell.outputs[0] in cell.compiled and not is_buffer_cell(cell):
                    kinds.setdefault(spare["master"], GateKind(cell))
        best = None
        for choice in itertools.product(*[self.supports[r] for r in self.changed]):
            union = tuple(sorted(set(member for subset in choice for member in subset)))
            if len(union) > 6:
                continue
            tables, mask = variable_tables(len(union))
            literals, meaning = [], []
            for position, member in enumerate(union):
                for inverted in (False, True):
                    if any(inv == inverted for _, inv in self.classes[self.pool_keys[member]]):
                        literals.append((~tables[position] & mask) if inverted else tables[position])
                        meaning.append((member, inverted))
            targets = self.targets(union)
            found = exact_synthesis(literals, targets, list(kinds.values()), self.args.max_gates, mask,
                                    self.args.extra_gates)
            if found and (best is None or (min(found), len(union)) < (min(best[3]), len(best[0]))):
                best = (union, meaning, targets, found, literals, mask)
        if best is None:
            raise PatchError(f"no patch of {self.args.max_gates} spare gates or fewer")
        self.union, self.meaning, self.target_tables, self.solution_sets, self.literals, self.mask = best
        self.kinds = list(kinds.values())
        self.step("gate lists over " + f"{len(self.union)} start nets: " +
                  ", ".join(f"{len(lists)} of {size} gates" for size, lists in sorted(self.solution_sets.items())))

    # ------------------------------------------------------------------------
    # Spare choice
    # ------------------------------------------------------------------------
    def net_location(self, net):
        driver = self.start.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.pins.get(driver[1])
        return self.components.get(self.start_netlist.instances[driver[0]][1])

    def candidates(self, member, inverted):
        downstream = self.entry_fanout()
        nets = [net for net, inv in self.classes[self.pool_keys[member]] if inv == inverted and net not in downstream]
        return [(net, self.net_location(net)) for net in nets if self.net_location(net) is not None]

    def circuits(self, solutions):
        """Acyclic realizations of each table set, gates in order, every gate used; the fewest
        connected pins per gate first, one pin more where that gives none."""
        literal_count = len(self.meaning)
        base = literal_count + 1
        for tables in solutions:
            options = realizations(tables, self.literals, self.kinds, self.mask)
            for slack in (0, 1):
                found = False
                choices = []
                for option in options:
                    if not option:
                        break
                    least = option[0][0][0]
                    choices.append([(kind, inputs) for rank, kind, inputs in option
                                    if rank[0] <= least + slack][:REALIZATIONS])
                else:
                    for realization in itertools.product(*choices):
                        circuit = self.ordered(tables, realization, base)
                        if circuit is not None:
                            found = True
                            yield circuit
                if found:
                    break

    def ordered(self, tables, realization, base):
        """Gates in dependency order with their inputs renumbered, or None (cycle, unused gate)."""
        order, placed = [], set()
        while len(order) < len(tables):
            ready = [p for p in range(len(tables)) if p not in placed and
                     all(i < base or i - base in placed for i in realization[p][1])]
            if not ready:
                return None
            order.append(ready[0])
            placed.add(ready[0])
        number = {old: new for new, old in enumerate(order)}
        circuit = []
        for old in order:
            kind, inputs = realization[old]
            circuit.append((np.uint64(tables[old]), kind,
                            tuple(i if i < base else base + number[i - base] for i in inputs)))
        read = {i for _, _, inputs in circuit for i in inputs}
        drives = set(self.outputs_of(circuit).values())
        if all(base + position in read or position in drives for position in range(len(circuit))):
            return circuit
        return None

    def outputs_of(self, circuit):
        """Gate whose output becomes each changed register's new data."""
        drives = {}
        for register, target in zip(self.changed, self.target_tables):
            matches = [p for p, (table, _, _) in enumerate(circuit) if satisfies(np.array([table]), target)[0]]
            if not matches:
                raise PatchError(f"{register} would take a start net as is; this case is not handled")
            drives[register] = matches[-1]
        return drives

    # ------------------------------------------------------------------------
    # Electrical estimates
    # ------------------------------------------------------------------------
    def wire_rc(self):
        text = Path(self.args.layer_rc).read_text()
        match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
        if not match:
            raise PatchError(f"{self.args.layer_rc}: no signal wire RC")
        return float(match.group(1)), float(match.group(2))

    def transition_limit(self):
        limits = [value for group in self.spares.values() for spare in group["gates"]
                  for value in self.cells[spare["master"]].max_transition.values()]
        return min(limits, default=self.args.max_transition) * (1 - self.args.slew_margin / 100)

    def driver_cell(self, net):
        driver = self.start.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        cell = self.cells[self.start_netlist.instances[driver[0]][0]]
        return cell if cell.tables else None

    def existing_load(self, net):
        """Pin capacitance and half-perimeter wire of a start net as it stands."""
        points, capacitance = [self.net_location(net)], 0.0
        for sink in self.start.loads.get(net, []):
            if sink[0] == "port":
                points.append(self.pins.get(sink[1]))
                capacitance += self.args.port_load
            else:
                master, name, _ = self.start_netlist.instances[sink[0]]
                points.append(self.components.get(name))
                capacitance += self.cells[master].capacitance.get(sink[1], 0.0)
        points = [point for point in points if point is not None]
        wire = (max(x for x, _ in points) - min(x for x, _ in points)
                + max(y for _, y in points) - min(y for _, y in points))
        return wire, capacitance

    def allowance(self, net):
        """Wire (um) a start net can take on before its driver's transition passes the limit.

        A net already past the limit may keep, but not worsen, its transition.
        """
        if net not in self.allowances:
            cell = self.driver_cell(net)
            if cell is None:
                self.allowances[net] = float("inf")
                return self.allowances[net]
            _, capacitance = self.rc
            wire, pins = self.existing_load(net)
            load = capacitance * wire + pins
            before = cell_timing(cell, self.args.input_slew, load)[1]
            threshold = max(self.limit, before)
            low, high = load, load + 2000.0
            for _ in range(40):
                middle = (low + high) / 2
                if cell_timing(cell, self.args.input_slew, middle)[1] <= threshold:
                    low = middle
                else:
                    high = middle
            self.allowances[net] = max((low - load) / capacitance, self.floors.get(net, 0.0))
            self.before[net] = (cell.name, wire, load, before)
        return self.allowances[net]

    def stage(self, cell, driver, sinks, slew):
        """Delay and transition at the farthest sink: Liberty tables for the cell, a rectilinear
        spanning tree for the load, and the Elmore delay of the straight wire to that sink."""
        resistance, capacitance = self.rc
        length = spanning_length([driver] + [where for where, _ in sinks])
        load = capacitance * length + sum(pin for _, pin in sinks)
        delay, transition = cell_timing(cell, slew, load)
        where, pin = max(sinks, key=lambda s: manhattan(driver, s[0]))
        reach = manhattan(driver, where)
        wire = resistance * reach * (capacitance * reach / 2 + pin)
        return delay + wire, float(np.hypot(transition, 2.2 * wire)), length

    # ------------------------------------------------------------------------
    # Spare choice
    # ------------------------------------------------------------------------
    def place(self):
        """Spare instances for the gates.

        No start net may gain more wire than its driver takes within the transition limit. An
        old data net of a changed register may always reach the Nth nearest spare group, N
        being the number of changed registers, because a patch reads it in a spare group and
        the registers may need one group each. Then fewest gates, fewest pins tied low, and
        least Manhattan wire, where wire added to a start net counts twice because the net's
        other loads are already timed.
        """
        self.flops = {register: self.sink_pins(register)[0][0] for register in self.changed}
        self.rc = self.wire_rc()
        self.limit = self.transition_limit()
        self.allowances, self.before, self.nearest_cache = {}, {}, {}
        literal_count = len(self.meaning)
        self.literal_nets = {s: self.candidates(*self.meaning[s - 1]) for s in range(1, literal_count + 1)}
        old_data = {canonical(self.start_values[self.old_net(r)])[0] for r in self.changed}
        self.floors = {}
        for signal, candidates in self.literal_nets.items():
            if self.pool_keys[self.meaning[signal - 1][0]] in old_data:
                for net, where in candidates:
                    reach = sorted(min(manhattan(where, spare["location"]) for spare in group["gates"])
                                   for group in self.spares.values() if group["gates"])
                    self.floors[net] = reach[min(len(self.changed), len(reach)) - 1] + GROUP_SPAN
        groups = sorted(self.spares)
        free = {}
        for group in groups:
            for spare in self.spares[group]["gates"]:
                free.setdefault((group, spare["master"]), []).append(spare)
        best, tried = None, 0
        for budget, solutions in sorted(self.solution_sets.items()):
            circuits = sorted(((sum(1 for _, _, inputs in c for i in inputs if i == 0), n, c)
                               for n, c in enumerate(self.circuits(solutions))), key=lambda item: item[:2])
            for tied, _, circuit in circuits:
                # A placement that passes every allowance settles all longer or more tied lists.
                if best is not None and best[0][0] == 0 and (budget, tied) > best[0][1:3]:
                    break
                tried += 1
                bound = best[0][3] if best is not None and best[0][:3] == (0, budget, tied) else None
                found = self.place_circuit(circuit, groups, free, bound)
                if found is None:
                    continue
                score = (found[0][0], budget, tied) + found[0][1:]
                if best is None or score < best[0]:
                    best = (score, circuit) + found[1:]
        if best is None:
            raise PatchError("no assignment of spare instances fits the patch")
        score, circuit, pick, drives = best
        nets, _ = self.connect(circuit, pick)
        self.placement = (score, circuit, pick, nets, drives)
        self.step(f"{tried} gate lists placed; chosen: {', '.join(s['name'] for _, s in pick)} "
                  f"({score[1]} gates, {score[2]} pins tied low, {score[4]:.0f} um of wire of which "
                  f"{score[3] - score[4]:.0f} um on start nets, {score[0]} start net(s) over their allowance)")

    def place_circuit(self, circuit, groups, free, bound=None):
        """Best groups for one gate list, over a grid of the likeliest groups for each gate (those
        nearest its start nets and flops)."""
        literal_count = len(self.meaning)
        _, capacitance = self.rc
        drives = self.outputs_of(circuit)
        size = len(circuit)

        # Per gate: its own wire to start nets and flops in every group
        columns, locations, own, own_added, uses = [], [], [], [], {}
        floor = 0.0
        for position, (table, kind, inputs) in enumerate(circuit):
            where = [free[(g, kind.name)][0]["location"] if (g, kind.name) in free else None for g in groups]
            cost = np.array([np.inf if here is None else
                             sum(manhattan(here, self.flops[r]) for r, gate in drives.items() if gate == position)
                             for here in where])
            extension = np.zeros(len(groups))
            reach = []
            for signal in sorted({s for s in inputs if 0 < s <= literal_count}):
                pins = sum(kind.cell.capacitance.get(pin, 0.0) for pin, s in zip(kind.cell.inputs, inputs)
                           if s == signal) / capacitance
                chosen = [self.nearest(signal, here) if here else (None, None) for here in where]
                distance = np.array([manhattan(c[1], here) if here else np.inf for c, here in zip(chosen, where)])
                extension = extension + distance
                reach.append((signal, [c[0] for c in chosen], distance + pins))
            weighted = cost + 2 * extension
            if bound is not None:
                floor = floor + weighted.min() if position else weighted.min()
                if floor > bound:
                    return None
            # The grid holds about GRID_SIZE placements whatever the number of gates.
            width = max(self.args.groups_per_gate, int(GRID_SIZE ** (1 / size)))
            keep = np.argsort(weighted, kind="stable")[:width]
            keep = keep[np.isfinite((cost + extension)[keep])]
            columns.append(keep)
            locations.append([where[c] for c in keep])
            own.append((cost + extension)[keep])
            own_added.append(extension[keep])
            for signal, nets, distance in reach:
                uses.setdefault(signal, []).append((position, [nets[c] for c in keep], distance[keep]))
        grid = tuple(len(c) for c in columns)
        if 0 in grid:
            return None

        def along(values, position):
            shape = [1] * size
            shape[position] = grid[position]
            return np.asarray(values).reshape(shape)

        total, added, over = np.zeros(grid), np.zeros(grid), np.zeros(grid, dtype=np.int64)
        for position in range(size):
            total = total + along(own[position], position)
            added = added + along(own_added[position], position)
        for signal, entries in uses.items():
            for net in {net for _, nets, _ in entries for net in nets if net is not None}:
                length = np.zeros(grid)
                for position, nets, distance in entries:
                    length = length + along(np.where(np.array([n == net for n in nets]), distance, 0.0), position)
                over = over + (length > self.allowance(net))
        for position, (table, kind, inputs) in enumerate(circuit):
            for source in sorted({s - literal_count - 1 for s in inputs if s > literal_count}):
                pair = np.array([[manhattan(a, b) for b in locations[position]] for a in locations[source]])
                shape = [1] * size
                shape[source], shape[position] = grid[source], grid[position]
                total = total + pair.reshape(shape)
        for p, q in itertools.combinations(range(size), 2):
            if circuit[p][1].name == circuit[q][1].name:
                same = np.array([[groups[a] == groups[b] and len(free[(groups[a], circuit[p][1].name)]) < 2
                                  for b in columns[q]] for a in columns[p]])
                shape = [1] * size
                shape[p], shape[q] = grid[p], grid[q]
                total = np.where(same.reshape(shape), np.inf, total)
        weighted = np.round(total.ravel() + added.ravel(), 1)
        order = np.lexsort((total.ravel(), weighted, over.ravel()))
        for flat in order[:self.args.placements]:
            if not np.isfinite(total.ravel()[flat]):
                continue
            taken, pick = {}, []
            for position, index in enumerate(np.unravel_index(flat, grid)):
                group = groups[columns[position][index]]
                key = (group, circuit[position][1].name)
                taken[key] = taken.get(key, 0) + 1
                if taken[key] > len(free[key]):
                    break
                pick.append((group, free[key][taken[key] - 1]))
            else:
                score = (int(over.ravel()[flat]), float(weighted[flat]),
                         round(float(total.ravel()[flat]), 1), tuple(sorted(s["name"] for _, s in pick)))
                return score, pick, drives
        return None

    def nearest(self, signal, here):
        key = (signal, here)
        if key not in self.nearest_cache:
            self.nearest_cache[key] = min(self.literal_nets[signal], key=lambda c: (manhattan(c[1], here), c[0]))
        return self.nearest_cache[key]

    def connect(self, circuit, pick):
        """Start net for each literal pin (driver nearest the gate), and the wire each start net gains."""
        literal_count = len(self.meaning)
        _, capacitance = self.rc
        nets, extensions = [], {}
        for (table, kind, inputs), (group, spare) in zip(circuit, pick):
            here, chosen, reached = spare["location"], [], set()
            for pin, signal in zip(kind.cell.inputs, inputs):
                if signal == 0:
                    chosen.append(("low", None))
                elif signal <= literal_count:
                    net, where = self.nearest(signal, here)
                    chosen.append(("start", net))
                    length = kind.cell.capacitance.get(pin, 0.0) / capacitance
                    if net not in reached:
                        length += manhattan(where, here)
                        reached.add(net)
                    extensions[net] = extensions.get(net, 0.0) + length
                else:
                    chosen.append(("gate", signal - literal_count - 1))
            nets.append(chosen)
        return nets, extensions

    # ------------------------------------------------------------------------
    # Buffers on long patch nets
    # ------------------------------------------------------------------------
    def sinks_of(self, position, circuit, pick, drives):
        sinks = []
        for later, (_, kind, inputs) in enumerate(circuit):
            for pin, signal in zip(kind.cell.inputs, inputs):
                if signal == len(self.meaning) + 1 + position:
                    sinks.append((pick[later][1]["location"], kind.cell.capacitance.get(pin, 0.0)))
        for register, gate in drives.items():
            if gate == position:
                sinks += [(where, capacitance) for where, capacitance, _, _ in self.sink_pins(register)]
        return sinks

    def sink_pins(self, register):
        """Pins that move to the patch's output for a changed register: its data pin, or every
        load of its entry net, with place, pin capacitance, instance and pin names."""
        if register not in self.entry:
            master, name, _ = self.start_netlist.instances[self.start.registers[register][0]]
            cell = self.cells[master]
            return [(self.components[name], cell.capacitance.get(cell.data_pin, 0.0), name, cell.data_pin)]
        pins = []
        for sink in self.start.loads.get(self.entry[register]["start_net"], []):
            if sink[0] == "port":
                raise PatchError(f"entry net of {register} drives port {sink[1]}")
            master, name, _ = self.start_netlist.instances[sink[0]]
            pins.append((self.components[name], self.cells[master].capacitance.get(sink[1], 0.0), name, sink[1]))
        return pins

    def chain(self, cell, here, sinks, spares):
        """Delay, worst transition and length of a patch net driven from HERE through SPARES,
        a list of buffers in order, to its SINKS."""
        delay, worst, length, slew = 0.0, 0.0, 0.0, self.args.input_slew
        for spare in spares:
            buffer_cell = self.cells[spare["master"]]
            step = self.stage(cell, here, [(spare["location"], buffer_cell.capacitance.get(buffer_cell.inputs[0], 0.0))],
                              slew)
            delay, worst, length, slew = delay + step[0], max(worst, step[1]), length + step[2], step[1]
            cell, here = buffer_cell, spare["location"]
        step = self.stage(cell, here, sinks, slew)
        return delay + step[0], max(worst, step[1]), length + step[2]

    def buffer(self):
        """Spare buffers after each patch gate whose output transition would pass the limit: one
        at a time, each where it gives the least delay, up to the set number per net."""
        score, circuit, pick, nets, drives = self.placement
        used = {spare["name"] for _, spare in pick}
        buffers = [(group, spare) for group, record in sorted(self.spares.items()) for spare in record["gates"]
                   if is_buffer_cell(self.cells[spare["master"]])]
        self.buffering, self.new_net_study = {}, []
        for position in range(len(circuit)):
            sinks = self.sinks_of(position, circuit, pick, drives)
            here = pick[position][1]["location"]
            cell = circuit[position][1].cell
            direct = self.chain(cell, here, sinks, [])
            chosen, result = [], direct
            while result[1] > self.limit and len(chosen) < self.args.buffers_per_net:
                trials = []
                for group, spare in buffers:
                    if spare["name"] in used:
                        continue
                    trial = self.chain(cell, here, sinks, chosen + [spare])
                    trials.append(((trial[1] > self.limit, trial[0]), spare, trial))
                if not trials:
                    break
                _, spare, trial = min(trials, key=lambda item: (item[0], item[1]["name"]))
                if trial[1] >= result[1]:
                    break
                chosen.append(spare)
                used.add(spare["name"])
                result = trial
            if chosen:
                self.buffering[position] = chosen
            self.new_net_study.append({"gate": pick[position][1]["name"], "direct": direct,
                                       "buffers": chosen, "buffered": result if chosen else None})
        text = ", ".join(f"{pick[p][1]['name']} through {' and '.join(s['name'] for s in chain)}"
                         for p, chain in self.buffering.items())
        self.step(f"buffers: {text or 'none'}")

    def patch_delays(self):
        """Estimated delay through the patch, start nets to each changed data pin."""
        score, circuit, pick, nets, drives = self.placement
        base = len(self.meaning) + 1
        net_delay = [(study["buffered"] or study["direct"])[0] for study in self.new_net_study]
        ready = []
        for position, (_, _, inputs) in enumerate(circuit):
            ready.append(max([ready[i - base] for i in inputs if i >= base], default=0.0) + net_delay[position])
        return {register: ready[gate] for register, gate in drives.items()}

    # ------------------------------------------------------------------------
    # Patch as nets and instances
    # ------------------------------------------------------------------------
    def build_patch(self):
        score, circuit, pick, nets, drives = self.placement
        outputs = [NEW_NET.format(index=position) for position in range(len(circuit))]
        new_nets = list(outputs)
        chains = {}
        for position in sorted(self.buffering):
            chains[position] = []
            for _ in self.buffering[position]:
                chains[position].append(NEW_NET.format(index=len(new_nets)))
                new_nets.append(chains[position][-1])

        def driven(position):
            return chains[position][-1] if position in chains else outputs[position]

        gates = []
        for position, ((table, kind, inputs), (group, spare), chosen) in enumerate(zip(circuit, pick, nets)):
            connections = {}
            for pin, (what, value) in zip(kind.cell.inputs, chosen):
                if what == "low":
                    connections[pin] = spare["low"]
                elif what == "start":
                    connections[pin] = self.start_netlist.def_name(self.start.net_names[value])
                else:
                    connections[pin] = driven(value)
            gates.append({"instance": spare["name"], "cell": kind.name, "inputs": connections,
                          "output": {kind.output: outputs[position]}})
        for position, spares in sorted(self.buffering.items()):
            source = outputs[position]
            for spare, net in zip(spares, chains[position]):
                cell = self.cells[spare["master"]]
                gates.append({"instance": spare["name"], "cell": spare["master"],
                              "inputs": {cell.inputs[0]: source}, "output": {cell.outputs[0]: net}})
                source = net
        registers = []
        for register in self.changed:
            old = self.start_netlist.def_name(self.start.net_names[self.old_net(register)])
            for _, _, name, pin in self.sink_pins(register):
                registers.append({"name": self.start_netlist.def_name(name), "pin": pin,
                                  "old_net": old, "new_net": driven(drives[register])})
        self.patch = {"start": self.args.def_label or self.args.def_file, "changed_registers": registers,
                      "gates": gates, "new_nets": new_nets, "cuts": []}

    # ------------------------------------------------------------------------
    # Proofs
    # ------------------------------------------------------------------------
    def describe_new(self, net):
        model = self.new
        driver = model.driver[net]
        if driver[0] == "port":
            return f"port {driver[1]}"
        master, name, _ = model.netlist.instances[driver[0]]
        if net in model.sources:
            return f"{register_key(name)} {driver[1]} (new netlist net {model.net_names[net]})"
        entries, sources = model.cone([net])
        names = sorted({model.sources[s][0].split(":", 1)[1] for s in sources if model.sources[s][0]})
        shown = ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")
        return f"new netlist net {model.net_names[net]} ({master} {name}; {len(entries)} cells over {shown})"

    def proof_text(self, result, equal, ones, count):
        solver = {"identical": "one node after structural hashing", "proven": "SAT miter unsatisfiable",
                  "refuted": "SAT miter satisfiable", "unknown": "SAT miter unresolved"}[result]
        return f"{solver}; {count} vectors {'equal' if equal else 'differ'}, {ones} of them at 1"

    def prove_cuts(self):
        """Each start net the patch reads against its new-netlist equal: SAT, then vectors."""
        vectors, cuts, seen = [], [], set()
        stimulus = Stimulus(PROOF_WORDS, self.args.seed + 1, self.directed)
        for gate in self.patch["gates"]:
            for pin, net_name in gate["inputs"].items():
                if net_name in seen or net_name.startswith("spare_") or net_name in self.patch["new_nets"]:
                    continue
                seen.add(net_name)
                start_net = self.start.net_ids[net_name.replace("\\", "")]
                key, inverted = canonical(self.start_values[start_net])
                record = self.pool[key]
                if record["new_net"] is None:
                    cuts.append({"net": net_name, "equals": record["origin"] + " (no equal net in the new netlist)",
                                 "inverted": False, "proof": "start net read as is; covered by the patch proof"})
                    continue
                new_net = record["new_net"]
                flipped = inverted != canonical(self.new_values[new_net])[1]
                result, vector = prove_equal(self.start, start_net, self.new, new_net, self.args.solver,
                                             self.args.sat_timeout, flipped)
                equal, ones = vectors_equal(self.start, start_net, self.new, new_net, flipped, stimulus)
                cuts.append({"net": net_name, "equals": self.describe_new(new_net), "inverted": flipped,
                             "proof": self.proof_text(result, equal, ones, stimulus.count * 64)})
                if result == "refuted":
                    vectors.append(vector)
                elif result not in ("identical", "proven") or not equal:
                    raise PatchError(f"cut {net_name}: {cuts[-1]['proof']}")
        self.patch["cuts"] = cuts
        return vectors

    def verify(self, patch=None):
        """Patched start netlist against the new one: SAT and vectors on each changed data pin,
        then vectors on every register."""
        patch = patch or self.patch
        model = Model(patched_netlist(self.start_netlist, patch), self.cells)
        problems, proofs, vectors = [], [], []
        stimulus = Stimulus(PROOF_WORDS, self.args.seed + 2, self.directed)
        for key in self.changed:
            patched_net, new_net = model.registers[key][1], self.new.registers[key][1]
            result, vector = prove_equal(model, patched_net, self.new, new_net, self.args.solver,
                                         self.args.sat_timeout)
            equal, ones = vectors_equal(model, patched_net, self.new, new_net, False, stimulus)
            proofs.append((key, self.proof_text(result, equal, ones, stimulus.count * 64)))
            if result not in ("identical", "proven") or not equal:
                problems.append(f"{key}: patched data pin differs from the new netlist ({proofs[-1][1]})")
                if vector:
                    vectors.append(vector)
        whole = Stimulus(WORDS, self.args.seed + 3, self.directed)
        values = simulate(model, whole)
        new_values = simulate(self.new, whole)
        compared = 0
        for key in sorted(set(model.registers) & set(self.new.registers)):
            compared += 1
            if not np.array_equal(values[model.registers[key][1]], new_values[self.new.registers[key][1]]):
                problems.append(f"{key}: data differs after the patch")
        self.verification = (proofs, compared, whole.count * 64)
        return problems, vectors


def patched_netlist(netlist, patch):
    """A copy of the start netlist with the patch's gates wired and its data pins moved."""
    copy = Netlist()
    copy.path = netlist.path + " (patched)"
    copy.inputs, copy.outputs = list(netlist.inputs), list(netlist.outputs)
    copy.buses, copy.escaped = dict(netlist.buses), set(netlist.escaped)
    gates = {g["instance"].replace("\\", ""): g for g in patch["gates"]}
    registers = {}
    for record in patch["changed_registers"]:
        registers.setdefault(record["name"].replace("\\", ""), []).append(record)

    def plain(net):
        return net.replace("\\", "")

    for master, name, connections in netlist.instances:
        if name in gates:
            gate = gates.pop(name)
            if master != gate["cell"]:
                raise PatchError(f"{name} is a {master}, not a {gate['cell']}")
            pins = list(gate["inputs"].items()) + list(gate["output"].items())
            connections = {pin: [plain(net)] for pin, net in pins}
        elif name in registers:
            connections = dict(connections)
            for record in registers.pop(name):
                if connections.get(record["pin"]) != [plain(record["old_net"])]:
                    raise PatchError(f"{name}/{record['pin']} is not on {record['old_net']}")
                connections[record["pin"]] = [plain(record["new_net"])]
        copy.instances.append([master, name, connections])
    if gates or registers:
        raise PatchError(f"patch names instances missing from the netlist: {sorted(gates) + sorted(registers)}")
    return copy


# ============================================================================
# Report
# ============================================================================
def write_report(finder, path, elapsed):
    patch = finder.patch
    comparison = finder.comparison
    proofs, compared, vector_count = finder.verification
    lines = ["Functional ECO patch", "",
             f"Start netlist   {finder.args.start}",
             f"Start layout    {finder.args.def_file}",
             f"New netlist     {finder.args.new}", "",
             "Registers",
             f"  paired                            {comparison['pairs']:>7}",
             f"  start netlist only                {len(finder.unpaired[0]):>7}",
             f"  differ on {comparison['vectors']} random vectors      {len(comparison['by_vectors']):>7}",
             f"  identical after hashing           {comparison['identical']:>7}",
             f"  proven equal by the SAT sweep     {comparison['swept']:>7}",
             f"  proven equal by SAT               {comparison['proven']:>7}",
             f"  shown different by SAT            {len(comparison['by_solver']):>7}",
             f"  unresolved                        {len(comparison['unresolved']):>7}", "",
             "Changed data pins"]
    for record in patch["changed_registers"]:
        lines.append(f"  {record['name']:<34} {record['pin']}  {record['old_net']:<10} -> {record['new_net']}")
    lines += ["", f"Cuts (found on {finder.vector_count} vectors, {len(finder.directed)} directed sets)"]
    for cut in patch["cuts"]:
        lines.append(f"  {cut['net']:<10} {'= NOT ' if cut['inverted'] else '= '}{cut['equals']}")
        lines.append(f"  {'':<10} {cut['proof']}")
    lines += ["", "Gates"]
    for gate in patch["gates"]:
        where = finder.components[gate["instance"]]
        inputs = " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
        lines.append(f"  {gate['instance']:<11} {gate['cell']:<20} ({where[0]:5.1f}, {where[1]:5.1f})  "
                     f"{inputs} -> {list(gate['output'].values())[0]}")
    lines += ["", "Distances (Manhattan between cell origins, um)"]
    producers = {list(g["output"].values())[0]: g for g in patch["gates"]}
    for gate in patch["gates"]:
        where = finder.components[gate["instance"]]
        for pin, net in gate["inputs"].items():
            if net in producers:
                source, origin = finder.components[producers[net]["instance"]], producers[net]["instance"]
            elif not net.startswith("spare_"):
                source, origin = finder.net_location(finder.start.net_ids[net.replace("\\", "")]), f"{net} driver"
            else:
                continue
            lines.append(f"  {origin:<22} -> {gate['instance'] + '/' + pin:<16} {manhattan(source, where):6.1f}")
    for record in patch["changed_registers"]:
        gate = producers[record["new_net"]]
        where = finder.components[gate["instance"]]
        flop = finder.components[record["name"].replace("\\", "")]
        lines.append(f"  {gate['instance']:<22} -> {record['name']}/{record['pin']}  {manhattan(where, flop):6.1f}")
    score, circuit, pick, nets, drives = finder.placement
    _, extensions = finder.connect(circuit, pick)
    resistance, capacitance = finder.rc
    lines += ["", f"Start nets extended (SS tables, {capacitance:.3f} fF/um, transition limit "
                  f"{finder.limit:.0f} ps with the margin)",
              f"  {'net':<10} {'driver':<22} {'wire um':>8} {'added um':>9} {'before ps':>10} {'after ps':>9}"]
    for net, length in sorted(extensions.items(), key=lambda item: finder.start.net_names[item[0]]):
        finder.allowance(net)
        if net not in finder.before:
            driver = finder.start.driver.get(net, ("port",))
            label = "port" if driver[0] == "port" else finder.start_netlist.instances[driver[0]][0] + " (no table)"
            lines.append(f"  {finder.start.net_names[net]:<10} {label:<22} {'':>8} {length:9.0f}")
            continue
        cell_name, wire, load, before = finder.before[net]
        after = cell_timing(finder.cells[cell_name], finder.args.input_slew, load + capacitance * length)[1]
        flag = "  past the limit" if after > max(finder.limit, before) else ""
        lines.append(f"  {finder.start.net_names[net]:<10} {cell_name:<22} {wire:8.0f} {length:9.0f} "
                     f"{before:10.0f} {after:9.0f}{flag}")
    lines += ["", "Patch nets (delay and transition at the farthest pin)",
              f"  {'driver':<11} {'wire um':>8} {'delay ps':>9} {'trans ps':>9}  buffered"]
    for study in finder.new_net_study:
        delay, transition, length = study["direct"]
        text = "no"
        if study["buffered"]:
            through = " and ".join(spare["name"] for spare in study["buffers"])
            text = f"through {through}: {study['buffered'][0]:.0f} ps, {study['buffered'][1]:.0f} ps transition"
        lines.append(f"  {study['gate']:<11} {length:8.0f} {delay:9.0f} {transition:9.0f}  {text}")
    lines += ["", "Patch delay from the latest start net to the data pin (estimate, SS)"]
    for register, ready in finder.patch_delays().items():
        lines.append(f"  {register:<22} {ready:5.0f} ps")
    lines += ["", "Verification"]
    for key, text in proofs:
        lines.append(f"  {key:<22} {text}")
    lines.append(f"  {compared} registers compared on the patched start netlist, {vector_count} vectors")
    lines += ["", f"Run time {elapsed:.0f} s", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))


# ============================================================================
# Main
# ============================================================================
def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start netlist (routed layout)")
    parser.add_argument("--def", dest="def_file", required=True, help="start DEF (locations)")
    parser.add_argument("--def-label", help="start DEF as written into the patch")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--layer-rc", required=True, help="set_wire_rc script of the kit")
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect", nargs="*", help="registers that must be the changed ones")
    parser.add_argument("--map", help="a patch mapped by hand onto spares, proven here in place of a search")
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--solver", default="z3")
    parser.add_argument("--sat-timeout", type=float, default=120.0, help="seconds per solver call")
    parser.add_argument("--sweeper", default="yosys-abc", help="ABC binary for the SAT sweep")
    parser.add_argument("--sweep-timeout", type=float, default=600.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-ones", type=int, default=4)
    parser.add_argument("--max-support", type=int, default=4)
    parser.add_argument("--max-gates", type=int, default=4)
    parser.add_argument("--extra-gates", type=int, default=1, help="gate lists this much longer also placed")
    parser.add_argument("--placements", type=int, default=20000, help="placements tried per gate list")
    parser.add_argument("--groups-per-gate", type=int, default=6, help="fewest spare groups tried per gate")
    parser.add_argument("--buffers-per-net", type=int, default=2)
    parser.add_argument("--input-slew", type=float, default=40.0, help="ps at every driver")
    parser.add_argument("--max-transition", type=float, default=320.0, help="ps where the Liberty gives none")
    parser.add_argument("--slew-margin", type=float, default=10.0, help="percent of the limit kept in hand")
    parser.add_argument("--port-load", type=float, default=10.0, help="fF at an output port")
    return parser.parse_args(argv)


def run(argv=None, log=print):
    args = arguments(argv)
    for program in (args.solver, args.sweeper):
        if shutil.which(program) is None:
            raise PatchError(f"{program} not found")
    finder = Finder(args, log)
    finder.load()
    finder.compare()
    if args.expect is not None:
        expected = sorted(register_key(name) for name in args.expect)
        if expected != finder.changed:
            raise PatchError(f"changed registers {finder.changed}, expected {expected}")
    if not finder.changed:
        raise PatchError("no register changed")
    if args.map:
        return check_map(finder, args)
    finder.classify_start_nets()
    for attempt in range(10):
        finder.signatures()
        finder.support()
        finder.synthesize()
        finder.place()
        finder.buffer()
        finder.build_patch()
        vectors = finder.prove_cuts()
        if not vectors:
            finder.step("cuts proven")
            problems, vectors = finder.verify()
            finder.step(f"patch checked: {len(problems)} problem(s)")
            if not problems:
                break
            if not vectors:
                raise PatchError("patch check failed: " + "; ".join(problems[:5]))
        finder.directed += vectors
        finder.step(f"{len(vectors)} counterexample(s) added to the vectors, searching again")
    else:
        raise PatchError("no proven patch after ten searches")
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(finder.patch, indent=1) + "\n")
    write_report(finder, args.report, time.time() - finder.timer)
    finder.step(f"wrote {args.json} and {args.report}")
    return finder


def check_map(finder, args):
    """Prove a hand-mapped patch: spares used once each and of their own kind, every changed
    register's data pin equal to the new netlist by SAT and vectors, every other register unchanged."""
    patch = json.loads(Path(args.map).read_text())
    used = [gate["instance"] for gate in patch["gates"]]
    if len(used) != len(set(used)):
        raise PatchError("a spare is used twice")
    for name in used:
        if not SPARE_NAME.match(name) or name.endswith("_tie"):
            raise PatchError(f"{name} is not a spare gate")
    finder.stimulus = Stimulus(WORDS, args.seed, finder.directed)
    problems, _ = finder.verify(patch)
    if problems:
        raise PatchError("mapped patch fails: " + "; ".join(problems[:5]))
    patch["start"] = args.def_label or args.def_file
    finder.patch = patch
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(patch, indent=1) + "\n")
    write_map_report(finder, args.report, time.time() - finder.timer)
    finder.step(f"mapped patch proven; wrote {args.json} and {args.report}")
    return finder


def write_map_report(finder, path, elapsed):
    patch, comparison = finder.patch, finder.comparison
    proofs, compared, vector_count = finder.verification
    lines = ["Functional ECO patch, mapped by hand and proven", "",
             f"Start netlist   {finder.args.start}",
             f"Start layout    {finder.args.def_file}",
             f"New netlist     {finder.args.new}",
             f"Spare map       {finder.args.map}", "",
             "Registers",
             f"  paired                            {comparison['pairs']:>7}",
             f"  changed                           {len(finder.changed):>7}  {' '.join(finder.changed)}",
             f"  identical after hashing           {comparison['identical']:>7}",
             f"  proven equal by the SAT sweep     {comparison['swept']:>7}",
             f"  proven equal by SAT               {comparison['proven']:>7}", "",
             "Moved pins"]
    for record in patch["changed_registers"]:
        lines.append(f"  {record['name']:<34} {record['pin']}  {record['old_net']:<10} -> {record['new_net']}")
    lines += ["", "Gates"]
    for gate in patch["gates"]:
        where = finder.components[gate["instance"]]
        inputs = " ".join(f"{pin}={net}" for pin, net in gate["inputs"].items())
        lines.append(f"  {gate['instance']:<11} {gate['cell']:<20} ({where[0]:5.1f}, {where[1]:5.1f})  "
                     f"{inputs} -> {list(gate['output'].values())[0]}")
    lines += ["", "Verification"]
    lines += [f"  {key:<22} {text}" for key, text in proofs]
    lines += [f"  {compared} registers compared on the patched start netlist, {vector_count} vectors", "",
              f"Run time {elapsed:.0f} s"]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    try:
        run()
    except PatchError as error:
        sys.exit(f"eco_patch: {error}")


if __name__ == "__main__":
    main()
