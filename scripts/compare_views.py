#!/usr/bin/env python3
# ============================================================================
# compare_views.py : Liberty models of two view sets, corner by corner
# ============================================================================
"""Compare the Liberty models of two view folders corner by corner and fail
where a value moves by more than its tolerance.

Every table of every arc is compared: clock tree paths, clock-to-output and
combinational delays, output transitions, minimum period and pulse width,
setup, hold, recovery and removal. So are the pin capacitances and the
transition and capacitance limits. Where two tables have different indexes,
both are interpolated onto the union of the indexes, as a timer reads them.
A port, arc, table or attribute found in one model only, an attribute whose
text differs, and anything that cannot be read are faults as well. The
cell's own attributes, such as its area, and the library's settings other
than its units and nominal conditions are not compared.

A timing value may differ by 5.0 ps and a capacitance by 2.0 fF. A top
closed with one build's models sees the setup, hold and clock-to-output at
each pin move by the difference when it takes the other build's. The
tightest port budget, 425 ps outside the block for the stream ports at a
943 ps period, then moves by about 1%, and 5 ps stays below the 8 ps hold
uncertainty of the block's constraints, the smallest margin they carry.
Another 2.0 fF on an input slows the BUFx4_ASAP7_75t_R that drives it in
the budgets by about 3.2 ps at SS (1.6 ps/fF), which the timing tolerance
covers. The two ECO builds, one layout with 28 nets rerouted, differ by up
to 2.4 ps and 1.08 fF, so both limits leave about twice that for extraction.

Usage: compare_views.py FIRST_DIR SECOND_DIR --report REPORT.txt
"""

import argparse
import itertools
import math
import re
import sys
from pathlib import Path

TIME_TOLERANCE_PS = 5.0
CAPACITANCE_TOLERANCE_FF = 2.0

KIND_OF_TIMING = {
    "min_clock_tree_path": "clock tree path",
    "max_clock_tree_path": "clock tree path",
    "rising_edge": "clock to output",
    "falling_edge": "clock to output",
    "combinational": "combinational",
    "combinational_rise": "combinational",
    "combinational_fall": "combinational",
    "three_state_enable": "combinational",
    "three_state_disable": "combinational",
    "minimum_period": "minimum period",
    "min_pulse_width": "min pulse width",
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
    "recovery_rising": "recovery",
    "recovery_falling": "recovery",
    "removal_rising": "removal",
    "removal_falling": "removal",
}
TRANSITION_TABLES = ("rise_transition", "fall_transition")
KIND_ORDER = ("clock tree path", "clock to output", "combinational", "ways through", "output transition",
              "minimum period", "min pulse width", "setup", "hold", "recovery", "removal",
              "transition limit", "pin capacitance", "capacitance limit")
CAPACITANCE_KINDS = ("pin capacitance", "capacitance limit")

# Pin attributes compared as numbers, by kind
NUMERIC_ATTRIBUTES = {
    "capacitance": "pin capacitance",
    "rise_capacitance": "pin capacitance",
    "fall_capacitance": "pin capacitance",
    "rise_capacitance_range": "pin capacitance",
    "fall_capacitance_range": "pin capacitance",
    "max_capacitance": "capacitance limit",
    "min_capacitance": "capacitance limit",
    "max_transition": "transition limit",
    "min_transition": "transition limit",
}

# The model counts the combinational ways through a pin and gives the
# shortest of them in ps, so the count must match and the time is compared.
WAYS_THROUGH = "ways_through"

ARC_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
TIME_VARIABLES = ("input_net_transition", "related_pin_transition", "constrained_pin_transition",
                  "input_transition_time", "output_pin_transition", "related_out_pin_transition")
CAPACITANCE_VARIABLES = ("total_output_net_capacitance", "related_out_total_output_net_capacitance")
SAME_POINT = 1e-6
SHOWN_PER_KIND = 5


class LibertyError(Exception):
    pass


def tolerance_of(kind):
    return CAPACITANCE_TOLERANCE_FF if kind in CAPACITANCE_KINDS else TIME_TOLERANCE_PS


def unit_of(kind):
    return "fF" if kind in CAPACITANCE_KINDS else "ps"


def format_size(size, kind):
    return f"{size:.3f}" if kind in CAPACITANCE_KINDS else f"{size:.2f}"


# ============================================================================
# Liberty syntax
# ============================================================================
TOKEN = re.compile(r'[ \t\r\n]+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]'
                   r'|[^\s(){}:;,"\\]+', re.S)
PUNCTUATION = set("(){}:;,")


class Token(str):
    def __new__(cls, text, line, quoted):
        token = super().__new__(cls, text)
        token.line = line
        token.quoted = quoted
        return token


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens_of(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read '{text[position:position + 20].splitlines()[0]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            quoted = token.startswith('"')
            tokens.append(Token(token[1:-1] if quoted else token, line, quoted))
        line += token.count("\n")
        position = match.end()
    return tokens


def is_word(token):
    return token.quoted or token not in PUNCTUATION


def parse_liberty(path):
    tokens = tokens_of(Path(path).read_text(), path)
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def fail(token, text):
        raise LibertyError(f"{path}:{token.line}: {text}")

    def at(position):
        if position >= len(tokens):
            fail(tokens[-1], "file ends inside a statement")
        return tokens[position]

    while index < len(tokens):
        name = tokens[index]
        if name == "}" and not name.quoted:
            if len(stack) == 1:
                fail(name, "unmatched '}'")
            stack.pop()
            index += 1
            continue
        if not is_word(name):
            fail(name, f"unexpected '{name}'")
        follower = at(index + 1)

        if follower == ":" and not follower.quoted:
            value, end = at(index + 2), at(index + 3)
            if not is_word(value) or end != ";":
                fail(name, f"attribute {name} is not 'name : value ;'")
            if name in stack[-1].simple:
                fail(name, f"attribute {name} given twice")
            stack[-1].simple[str(name)] = value
            index += 4
        elif follower == "(" and not follower.quoted:
            arguments = []
            index += 2
            while not (at(index) == ")" and not at(index).quoted):
                token = at(index)
                if is_word(token):
                    arguments.append(token)
                elif token != ",":
                    fail(token, f"unexpected '{token}' in the arguments of {name}")
                index += 1
            closer = at(index + 1)
            if closer == "{" and not closer.quoted:
                group = Group(str(name), arguments, name.line)
                stack[-1].groups.append(group)
                stack.append(group)
            elif closer == ";" and not closer.quoted:
                stack[-1].complex.setdefault(str(name), []).append(arguments)
            else:
                fail(name, f"{name}(...) is followed by neither '{{' nor ';'")
            index += 2
        else:
            fail(name, f"'{name}' is followed by '{follower}'")

    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1].kind} of line {stack[-1].line} is not closed")
    return root


def numbers(text, where):
    values = []
    for word in text.replace(",", " ").split():
        try:
            value = float(word)
        except ValueError:
            raise LibertyError(f"{where}: '{word}' is not a number") from None
        if not math.isfinite(value):
            raise LibertyError(f"{where}: '{word}' is not a finite number")
        values.append(value)
    return values


# ============================================================================
# Models
# ============================================================================
class Table:
    def __init__(self, model, group, where):
        self.kind = group.kind
        if len(group.arguments) != 1:
            raise LibertyError(f"{where}: table {group.kind} names {len(group.arguments)} templates")
        name = group.arguments[0]
        template = model.templates.get(name)
        if template is None and name != "scalar":
            raise LibertyError(f"{where}: table {group.kind} uses undefined template {name}")

        self.variables = []
        self.axes = []
        for position in (1, 2, 3):
            variable = template.simple.get(f"variable_{position}") if template else None
            index = group.complex.get(f"index_{position}") or (template.complex.get(f"index_{position}")
                                                               if template else None)
            if variable is None and index is None:
                break
            if variable is None or index is None or len(index) != 1 or len(index[0]) != 1:
                raise LibertyError(f"{where}: table {group.kind} has no single index_{position} "
                                   f"with its variable")
            if position == 3:
                raise LibertyError(f"{where}: table {group.kind} has three dimensions")
            axis = numbers(index[0][0], f"{where}: {group.kind} index_{position}")
            if not axis or any(b <= a for a, b in zip(axis, axis[1:])):
                raise LibertyError(f"{where}: index_{position} of {group.kind} does not rise")
            self.variables.append(str(variable))
            self.axes.append([value * model.scale_of_variable(variable, where) for value in axis])

        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise LibertyError(f"{where}: table {group.kind} has no single values()")
        self.values = [[value * model.time_scale for value in numbers(row, f"{where}: {group.kind} values")]
                       for row in rows[0]]
        if len(self.axes) == 2:
            shape = [len(self.axes[1])] * len(self.axes[0])
        else:
            shape = [len(self.axes[0]) if self.axes else 1]
        if [len(row) for row in self.values] != shape:
            raise LibertyError(f"{where}: table {group.kind} holds rows of "
                               f"{[len(row) for row in self.values]} values, its index wants {shape}")

    def at(self, point):
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], point[0])
        column = [interpolate(self.axes[1], row, point[1]) for row in self.values]
        return interpolate(self.axes[0], column, point[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    position = 0
    while position < len(axis) - 2 and x > axis[position + 1]:
        position += 1
    x0, x1 = axis[position], axis[position + 1]
    return values[position] + (x - x0) / (x1 - x0) * (values[position + 1] - values[position])


class Arc:
    def __init__(self, model, group, pin):
        self.key = tuple(str(group.simple.get(name, "")) for name in ARC_KEYS)
        self.timing_type = group.simple.get("timing_type", "combinational")
        self.related = str(group.simple.get("related_pin", "")) or "-"
        self.where = f"{model.path}:{group.line}: {pin}"
        self.attributes = {name: str(value) for name, value in group.simple.items() if name not in ARC_KEYS}
        self.attributes.update({name: str(value) for name, value in group.complex.items()})
        self.tables = {}
        for table in group.groups:
            if table.kind in self.tables:
                raise LibertyError(f"{self.where}: two {table.kind} tables in one arc")
            self.tables[table.kind] = Table(model, table, self.where)

    def name(self):
        # The model writes the early copy of an arc with an sdf_cond.
        timing_type, sense, when, condition = self.key[1:]
        label = timing_type or "combinational"
        label += f" {sense}" if sense else ""
        label += f" when {when}" if when else ""
        return label + (" early" if condition else "")

    def kind_of(self, table):
        if table in TRANSITION_TABLES:
            return "output transition"
        return KIND_OF_TIMING.get(self.timing_type, self.timing_type)


class Port:
    def __init__(self, model, group, name):
        self.name = name
        self.group = group.kind
        self.attributes = {attribute: str(value) for attribute, value in group.simple.items()}
        self.attributes.update({attribute: [list(map(str, arguments)) for arguments in value]
                                for attribute, value in group.complex.items()})
        self.arcs = {}
        where = f"{model.path}:{group.line}: {name}"
        for member in group.groups:
            if member.kind == "pin" and group.kind == "bus":
                continue
            if member.kind != "timing":
                raise LibertyError(f"{where}: group {member.kind} is not compared")
            arc = Arc(model, member, name)
            if arc.key in self.arcs:
                raise LibertyError(f"{model.path}:{member.line}: {name} has two arcs {arc.name()} "
                                   f"from {arc.related}")
            self.arcs[arc.key] = arc

    def numbers_of(self, attribute, model):
        text = self.attributes[attribute]
        where = f"{model.path}: {self.name} {attribute}"
        if isinstance(text, list):
            if len(text) != 1:
                raise LibertyError(f"{where}: given {len(text)} times")
            text = ",".join(text[0])
        scale = model.capacitance_scale if NUMERIC_ATTRIBUTES[attribute] in CAPACITANCE_KINDS else model.time_scale
        return [value * scale for value in numbers(text, where)]


class Model:
    def __init__(self, path, design):
        self.path = path
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1 or root.simple or root.complex or len(root.groups) != 1:
            raise LibertyError(f"{path}: expected one library group and nothing else")
        library = libraries[0]

        self.time_scale = time_scale(library.simple.get("time_unit"), path)
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit) != 1:
            raise LibertyError(f"{path}: no single capacitive_load_unit")
        self.capacitance_scale = capacitance_scale(load_unit[0], path)
        self.nominal = {name: library.simple.get(name) for name in ("nom_process", "nom_temperature", "nom_voltage")}

        self.templates = {}
        for template in library.find("lu_table_template"):
            if len(template.arguments) != 1 or template.arguments[0] in self.templates:
                raise LibertyError(f"{path}:{template.line}: template without a single new name")
            self.templates[template.arguments[0]] = template

        cells = [cell for cell in library.find("cell") if cell.arguments == [design]]
        if len(cells) != 1:
            raise LibertyError(f"{path}: {len(cells)} cells named {design}")
        self.ports = {}
        for group in cells[0].groups:
            members = [group] + (group.find("pin") if group.kind == "bus" else [])
            for member in members:
                if member.kind not in ("pin", "bus", "pg_pin"):
                    raise LibertyError(f"{path}:{member.line}: group {member.kind} of the cell is not compared")
                for name in member.arguments:
                    if name in self.ports:
                        raise LibertyError(f"{path}:{member.line}: port {name} given twice")
                    self.ports[str(name)] = Port(self, member, str(name))

    def scale_of_variable(self, variable, where):
        if variable in TIME_VARIABLES:
            return self.time_scale
        if variable in CAPACITANCE_VARIABLES:
            return self.capacitance_scale
        raise LibertyError(f"{where}: table variable {variable} is not known")


def time_scale(text, path):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(ps|ns|us)\s*", text or "")
    if not match:
        raise LibertyError(f"{path}: time unit '{text}' is not known")
    return float(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def capacitance_scale(arguments, path):
    if len(arguments) != 2 or arguments[1].lower() not in ("ff", "pf"):
        raise LibertyError(f"{path}: capacitive load unit '{','.join(arguments)}' is not known")
    return numbers(arguments[0], path)[0] * {"ff": 1.0, "pf": 1e3}[arguments[1].lower()]


# ============================================================================
# Comparison
# ============================================================================
class Difference:
    def __init__(self, kind, pin, related, arc, table, point, first, second):
        self.kind = kind
        self.pin = pin
        self.related = related
        self.arc = arc
        self.table = table
        self.point = point
        self.first = first
        self.second = second
        self.size = abs(second - first)

    def where(self):
        related = f" from {self.related}" if self.related != "-" else ""
        point = f" at ({', '.join(f'{value:g}' for value in self.point)})" if self.point else ""
        return f"{self.pin}{related}, {' '.join(filter(None, (self.arc, self.table)))}{point}"

    def values(self):
        unit = unit_of(self.kind)
        digits = 3 if unit == "fF" else 2
        return f"{self.first:.{digits}f} / {self.second:.{digits}f} {unit}"


class Tally:
    def __init__(self):
        self.items = set()
        self.values = 0
        self.largest = {}


class Corner:
    def __init__(self, name):
        self.name = name
        self.tallies = {}
        self.faults = []

    def tally(self, kind):
        return self.tallies.setdefault(kind, Tally())

    def record(self, item, difference):
        tally = self.tally(difference.kind)
        tally.items.add(item)
        tally.values += 1
        largest = tally.largest.get(item)
        if largest is None or difference.size > largest.size:
            tally.largest[item] = difference

    def fault(self, text):
        self.faults.append(f"{self.name}: {text}")


def merged_axis(first, second):
    points = []
    for value in sorted(first + second):
        if not points or value - points[-1] > SAME_POINT:
            points.append(value)
    return points


def compare_tables(corner, pin, arc, kind, first, second):
    if first.variables != second.variables:
        corner.fault(f"{pin} from {arc.related}, {arc.name()} {first.kind}: indexed by "
                     f"{', '.join(first.variables) or 'nothing'} and by {', '.join(second.variables) or 'nothing'}")
        return
    same = all(len(a) == len(b) and all(abs(x - y) <= SAME_POINT for x, y in zip(a, b))
               for a, b in zip(first.axes, second.axes))
    axes = first.axes if same else [merged_axis(a, b) for a, b in zip(first.axes, second.axes)]
    for point in itertools.product(*axes):
        corner.record((pin, arc.key), Difference(kind, pin, arc.related, arc.name(), first.kind, point,
                                                 first.at(point), second.at(point)))


def compare_arcs(corner, pin, first, second, labels):
    for key in sorted(set(first.arcs) | set(second.arcs)):
        arcs = [first.arcs.get(key), second.arcs.get(key)]
        if None in arcs:
            arc = arcs[0] or arcs[1]
            corner.fault(f"arc only in the {labels[arcs[0] is None]} model: {pin} from {arc.related}, {arc.name()}")
            continue
        for name in sorted(set(arcs[0].attributes) | set(arcs[1].attributes)):
            values = [arc.attributes.get(name) for arc in arcs]
            if values[0] != values[1]:
                corner.fault(f"{pin} from {arcs[0].related}, {arcs[0].name()}: {name} is "
                             f"{values[0]} and {values[1]}")
        for table in sorted(set(arcs[0].tables) | set(arcs[1].tables)):
            if table not in arcs[0].tables or table not in arcs[1].tables:
                owner = labels[table not in arcs[0].tables]
                corner.fault(f"{pin} from {arcs[0].related}, {arcs[0].name()}: {table} only in the {owner} model")
                continue
            compare_tables(corner, pin, arcs[0], arcs[0].kind_of(table),
                           arcs[0].tables[table], arcs[1].tables[table])


def compare_attributes(corner, pin, first, second, models, labels):
    for name in sorted(set(first.attributes) | set(second.attributes)):
        if name not in first.attributes or name not in second.attributes:
            corner.fault(f"{pin}: attribute {name} only in the {labels[name not in first.attributes]} model")
            continue
        if name in NUMERIC_ATTRIBUTES and first.group == "pin":
            values = [port.numbers_of(name, model) for port, model in zip((first, second), models)]
            if len(values[0]) != len(values[1]):
                corner.fault(f"{pin}: {name} holds {len(values[0])} and {len(values[1])} numbers")
                continue
            for a, b in zip(*values):
                corner.record((pin, NUMERIC_ATTRIBUTES[name]),
                              Difference(NUMERIC_ATTRIBUTES[name], pin, "-", name, "", (), a, b))
        elif name == WAYS_THROUGH:
            words = [port.attributes[name].split() for port in (first, second)]
            if len(words[0]) != 2 or len(words[1]) != 2:
                corner.fault(f"{pin}: {name} is not 'count time'")
            elif words[0][0] != words[1][0]:
                corner.fault(f"{pin}: {name} counts {words[0][0]} and {words[1][0]}")
            else:
                times = [numbers(word[1], f"{pin} {name}")[0] * model.time_scale
                         for word, model in zip(words, models)]
                corner.record((pin, name), Difference("ways through", pin, "-", name, "", (), *times))
        elif first.attributes[name] != second.attributes[name]:
            corner.fault(f"{pin}: {name} is {first.attributes[name]} and {second.attributes[name]}")


def compare_models(corner, models, labels):
    for name in models[0].nominal:
        values = [model.nominal[name] for model in models]
        if values == [None, None]:
            continue
        if None in values or numbers(values[0], name) != numbers(values[1], name):
            corner.fault(f"{name} is {values[0]} and {values[1]}")
    for pin in sorted(set(models[0].ports) | set(models[1].ports)):
        ports = [model.ports.get(pin) for model in models]
        if None in ports:
            corner.fault(f"port {pin} only in the {labels[ports[0] is None]} model")
            continue
        if ports[0].group != ports[1].group:
            corner.fault(f"{pin} is a {ports[0].group} and a {ports[1].group}")
            continue
        try:
            compare_attributes(corner, pin, ports[0], ports[1], models, labels)
        except LibertyError as fault:
            corner.fault(f"cannot read: {fault}")
        compare_arcs(corner, pin, ports[0], ports[1], labels)

    for kind, tally in corner.tallies.items():
        for difference in tally.largest.values():
            if difference.size > tolerance_of(kind):
                corner.fault(f"{kind} differs by {format_size(difference.size, kind)} {unit_of(kind)}, more "
                             f"than {tolerance_of(kind)} {unit_of(kind)}, at {difference.where()}: "
                             f"{difference.values()}")


def compare_corner(name, folders, labels, design):
    corner = Corner(name)
    models = []
    for folder, label in zip(folders, labels):
        path = Path(folder) / f"{design}_{name}.lib"
        try:
            models.append(Model(path, design))
        except (OSError, ValueError, LibertyError) as fault:
            corner.fault(f"cannot read the {label} model: {fault}")
    if len(models) == 2:
        try:
            compare_models(corner, models, labels)
        except LibertyError as fault:
            corner.fault(f"cannot read: {fault}")
    return corner


# ============================================================================
# Report
# ============================================================================
def kinds_of(corner):
    known = [kind for kind in KIND_ORDER if kind in corner.tallies]
    return known + sorted(kind for kind in corner.tallies if kind not in KIND_ORDER)


def counted(kind, tally):
    noun = "pin" if kind in CAPACITANCE_KINDS or kind in ("transition limit", "ways through") else "arc"
    return f"{len(tally.items)} {noun}{'' if len(tally.items) == 1 else 's'}"


def ranked(tally):
    return sorted(tally.largest.values(), key=lambda difference: -difference.size)


def summary_lines(corners):
    lines = [f"{'corner':<7} {'figure':<18} {'compared':>10}  {'largest':>9}  at"]
    for corner in corners:
        for kind in kinds_of(corner):
            tally = corner.tallies[kind]
            worst = ranked(tally)[0]
            lines.append(f"{corner.name:<7} {kind:<18} {counted(kind, tally):>10}  "
                         f"{format_size(worst.size, kind):>6} {unit_of(kind)}  {worst.where()}, {worst.values()}")
    return lines


def report_lines(corners, folders):
    lines = [f"Liberty models of {folders[0]} (first) and {folders[1]} (second)",
             f"Tolerance {TIME_TOLERANCE_PS} ps for timing, {CAPACITANCE_TOLERANCE_FF} fF for capacitance",
             "", *summary_lines(corners)]
    for corner in corners:
        lines += ["", f"{corner.name}: largest differences of each figure"]
        for kind in kinds_of(corner):
            tally = corner.tallies[kind]
            lines.append(f"  {kind}: {counted(kind, tally)}, {tally.values} values")
            for difference in ranked(tally)[:SHOWN_PER_KIND]:
                lines.append(f"    {format_size(difference.size, kind):>8} {unit_of(kind)}  {difference.where()}, "
                             f"{difference.values()}")
    faults = [fault for corner in corners for fault in corner.faults]
    lines += ["", "Faults"] + [f"  {fault}" for fault in faults or ["none"]]
    return lines


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.rsplit("Usage:", 1)[0],
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("first", help="view folder of the reference build")
    parser.add_argument("second", help="view folder of the build compared with it")
    parser.add_argument("--report", required=True, help="file for the full report")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--design", default="siskin_acq")
    arguments = parser.parse_args()

    folders = (arguments.first, arguments.second)
    labels = ("first", "second")
    corners = [compare_corner(name, folders, labels, arguments.design) for name in arguments.corners]
    faults = [fault for corner in corners for fault in corner.faults]
    verdict = f"{'FAIL' if faults else 'PASS'}  {len(faults)} fault{'' if len(faults) == 1 else 's'}"

    Path(arguments.report).write_text("\n".join(report_lines(corners, folders) + ["", verdict]) + "\n")
    print(f"Liberty models of {folders[0]} and {folders[1]}, tolerance "
          f"{TIME_TOLERANCE_PS} ps and {CAPACITANCE_TOLERANCE_FF} fF")
    print("\n".join(summary_lines(corners)))
    for fault in faults:
        print(f"FAIL  {fault}")
    print(f"{verdict}, report in {arguments.report}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
