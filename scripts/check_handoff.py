#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : abstract, pin order and timing models of the block
# ============================================================================
"""Check the integration views of a routed build against the floorplan
settings, and print the corners' clock latency, clock-to-output, setup and
hold of a few ports.

Usage: check_handoff.py --config flow/config.mk --lef B.lef --pins B_pins.csv
                        --liberty SS=B_SS.lib TT=B_TT.lib FF=B_FF.lib
"""

import argparse
import bisect
import csv
import fnmatch
import re
import sys
from pathlib import Path

from check_floorplan import Report, read_make_settings

CLOCKS = ("clk", "fe_clk")
CORNER_ORDER = ("FF", "TT", "SS")
EDGE_TOLERANCE_UM = 0.5

# Table points of every printed and compared figure
SLEW_PS = 20.0
LOAD_FF = 10.0

SHOWN_OUTPUTS = ("m_axis_tvalid", "s_axis_tready", "scan_out[0]")
SHOWN_INPUTS = ("s_axis_tvalid", "m_axis_tready", "fe_data[0]", "scan_in[15]")


# ============================================================================
# LEF
# ============================================================================
def read_lef(path):
    """Macros of a LEF with size, class and the shapes of each pin."""
    macros = {}
    macro = pin = None
    in_port = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            macro = None
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1].lower()
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) == 1:
            in_port = False
        elif words[0] == "END":
            pin = None
    return macros


def edge_of_box(box, size):
    x0, y0, x1, y1 = box
    if x0 <= EDGE_TOLERANCE_UM:
        return "west"
    if x1 >= size[0] - EDGE_TOLERANCE_UM:
        return "east"
    if y0 <= EDGE_TOLERANCE_UM:
        return "south"
    if y1 >= size[1] - EDGE_TOLERANCE_UM:
        return "north"
    return "inside"


def planned_edge(name, settings):
    bus = name.split("[", 1)[0]
    for edge, key in (("west", "WEST_PINS"), ("east", "EAST_PINS")):
        if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(bus, p) for p in settings[key].split()):
            return edge
    return None


def check_lef(report, macros, design, settings):
    report.check("lef", list(macros) == [design], f"macros {', '.join(macros) or 'none'}, expected {design}")
    macro = macros.get(design)
    if macro is None:
        return {}
    report.check("lef", macro["class"] == "BLOCK", f"class {macro['class']}")

    width = float(settings["CORE_WIDTH"]) + 2 * float(settings["CORE_MARGIN"])
    height = float(settings["CORE_HEIGHT"]) + 2 * float(settings["CORE_MARGIN"])
    size = macro["size"] or (0.0, 0.0)
    report.check("lef", abs(size[0] - width) < 0.01 and abs(size[1] - height) < 0.01,
                 f"size {size[0]:.3f} x {size[1]:.3f} um, die {width:.3f} x {height:.3f} um")

    pin_layers = set(settings["PIN_LAYERS"].split())
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("power", "ground")}
    misplaced = []
    for name, pin in sorted(signals.items()):
        edges = {edge_of_box(box, size) for _, box in pin["shapes"]}
        layers = {layer for layer, _ in pin["shapes"]}
        if not pin["shapes"] or edges != {planned_edge(name, settings)} or not layers <= pin_layers:
            misplaced.append(f"{name} ({'/'.join(sorted(edges))}, {'/'.join(sorted(layers))})")
    report.check("lef", not misplaced and signals,
                 f"{len(signals)} signal pins on their planned edges and on {'/'.join(sorted(pin_layers))}"
                 + (f"; off: {', '.join(misplaced[:8])}" if misplaced else ""))

    supply_layer = settings["SUPPLY_PIN_LAYER"]
    for net, use in (("VDD", "power"), ("VSS", "ground")):
        pin = macro["pins"].get(net)
        shapes = pin["shapes"] if pin else []
        layers = {layer for layer, _ in shapes}
        spans = [box[3] - box[1] for _, box in shapes]
        ok = bool(pin) and pin["use"] == use and layers == {supply_layer} and len(shapes) >= 2 \
            and min(spans) >= float(settings["CORE_HEIGHT"]) - 0.1
        report.check("lef", ok, f"{net}: use {pin['use'] if pin else 'none'}, {len(shapes)} straps on "
                     f"{'/'.join(sorted(layers)) or 'no layer'}")
    return signals


# ============================================================================
# Pin order
# ============================================================================
def check_pins(report, path, signals, settings):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    pin_rows = [row for row in rows if row["edge"] != "face"]
    names = {row["pin"] for row in pin_rows}
    report.check("pins", names == set(signals),
                 f"{len(names)} signal pins in the pin order, {len(signals)} in the abstract")
    wrong = [row["pin"] for row in pin_rows if row["edge"] != planned_edge(row["pin"], settings)]
    report.check("pins", not wrong, "every pin on its planned edge" + (f"; off: {', '.join(wrong[:8])}" if wrong else ""))
    for edge in ("west", "east"):
        members = [row for row in pin_rows if row["edge"] == edge]
        orders = [int(row["order"]) for row in members]
        ascending = [float(row["y_um"]) for row in sorted(members, key=lambda row: int(row["order"]))]
        report.check("pins", sorted(orders) == list(range(1, len(members) + 1)) and ascending == sorted(ascending),
                     f"{edge}: {len(members)} pins numbered from south to north")
    supply = [row for row in rows if row["edge"] == "face"]
    report.check("pins", supply and {row["layer"] for row in supply} == {settings["SUPPLY_PIN_LAYER"]},
                 f"{len(supply)} supply straps on {settings['SUPPLY_PIN_LAYER']}")


# ============================================================================
# Liberty
# ============================================================================
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def walk(self, kind):
        for group in self.groups:
            if group.kind == kind:
                yield group
            yield from group.walk(kind)


def tokens_of(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"liberty: cannot read at character {position}")
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        found.append(token[1:-1] if token.startswith('"') else token)
    return found


def parse_liberty(path):
    tokens = tokens_of(Path(path).read_text())
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        name = token
        if tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[name] = " ".join(tokens[index + 2:end])
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [t for t in tokens[index + 2:end] if t != ","]
            if tokens[end + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"liberty: unexpected '{token}' after '{name}'")
    if len(stack) != 1:
        raise ValueError("liberty: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, library, group):
        template = library.templates.get(group.arguments[0]) if group.arguments else None
        self.values = [numbers(row) for row in group.attributes["values"]]
        self.axes = []
        self.variables = []
        if template is not None:
            for position in (1, 2):
                if f"index_{position}" in template.attributes:
                    self.axes.append(numbers(template.attributes[f"index_{position}"][0]))
                    self.variables.append(template.attributes[f"variable_{position}"])
        for position in range(1, len(self.axes) + 1):
            if f"index_{position}" in group.attributes:
                self.axes[position - 1] = numbers(group.attributes[f"index_{position}"][0])

    def at(self, **point):
        coordinates = [point[variable] for variable in self.variables]
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    x0, x1 = axis[position], axis[position + 1]
    share = (x - x0) / (x1 - x0)
    return values[position] + share * (values[position + 1] - values[position])


class Library:
    def __init__(self, path, design):
        root = parse_liberty(path)
        libraries = root.find("library")
        if len(libraries) != 1:
            raise ValueError(f"liberty: {len(libraries)} libraries in {path}")
        library = libraries[0]
        self.name = library.arguments[0]
        self.time_unit = library.attributes.get("time_unit", "")
        self.voltage = library.attributes.get("nom_voltage", "")
        self.templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
        cells = [cell for cell in library.find("cell") if cell.arguments[0] == design]
        if len(cells) != 1:
            raise ValueError(f"liberty: no cell {design} in {path}")
        self.pins = {pin.arguments[0]: pin for pin in cells[0].walk("pin")}

    def arcs(self, pin, timing_type, late=True):
        """Timing groups of a pin; the early copies carry an sdf_cond."""
        found = []
        for timing in self.pins[pin].find("timing"):
            if timing.attributes.get("timing_type", "combinational") != timing_type:
                continue
            if timing_type in ("rising_edge", "falling_edge") and ("sdf_cond" in timing.attributes) == late:
                continue
            found.append(timing)
        return found

    def worst(self, pin, timing_type, tables, late=True):
        values = []
        for timing in self.arcs(pin, timing_type, late):
            for group in timing.groups:
                if group.kind in tables:
                    values.append(Table(self, group).at(
                        related_pin_transition=SLEW_PS, constrained_pin_transition=SLEW_PS,
                        input_net_transition=SLEW_PS, total_output_net_capacitance=LOAD_FF))
        if not values:
            return None
        return max(values) if late else min(values)

    def latency(self, clock, late=True):
        kind = "max_clock_tree_path" if late else "min_clock_tree_path"
        return self.worst(clock, kind, ("cell_rise",), late)

    def clock_to_output(self, pin):
        return self.worst(pin, "rising_edge", ("cell_rise", "cell_fall"))

    def setup(self, pin):
        return self.worst(pin, "setup_rising", ("rise_constraint", "fall_constraint"))

    def hold(self, pin):
        return self.worst(pin, "hold_rising", ("rise_constraint", "fall_constraint"))


def check_library(report, corner, library, signals):
    report.check("liberty", library.time_unit == "1ps", f"{corner}: {library.name}, time unit {library.time_unit}")
    report.check("liberty", set(library.pins) == set(signals),
                 f"{corner}: {len(library.pins)} ports, {len(signals)} pins in the abstract")
    unclocked = []
    for name, pin in sorted(library.pins.items()):
        related = {timing.attributes.get("related_pin") for timing in pin.find("timing")}
        if name in CLOCKS:
            kinds = {timing.attributes.get("timing_type") for timing in pin.find("timing")}
            if pin.attributes.get("clock") != "true" or \
                    not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                unclocked.append(name)
        elif not related & set(CLOCKS):
            unclocked.append(name)
    report.check("liberty", not unclocked,
                 f"{corner}: every port has arcs to {' or '.join(CLOCKS)}"
                 + (f"; none at {', '.join(unclocked[:8])}" if unclocked else ""))


def check_corners(report, libraries):
    present = [corner for corner in CORNER_ORDER if corner in libraries]
    if len(present) < 2:
        report.check("corners", False, "fewer than two corners to compare")
        return

    def ordered(figure):
        values = [figure(libraries[corner]) for corner in present]
        return None not in values and all(a < b for a, b in zip(values, values[1:])), values

    for clock in CLOCKS:
        ok, values = ordered(lambda library: library.latency(clock))
        report.check("corners", ok, f"{clock} latency rises from {' to '.join(present)}: "
                     + " / ".join(format_ps(v) for v in values))
    outputs = [name for name, pin in libraries[present[0]].pins.items()
               if pin.attributes.get("direction") == "output"]
    slower = [name for name in outputs if not ordered(lambda library: library.clock_to_output(name))[0]]
    report.check("corners", outputs and not slower,
                 f"clock-to-output rises from {' to '.join(present)} at {len(outputs) - len(slower)} of "
                 f"{len(outputs)} outputs" + (f"; not at {', '.join(slower[:8])}" if slower else ""))


def format_ps(value):
    return "none" if value is None else f"{value:.1f}"


def print_figures(libraries):
    corners = [corner for corner in CORNER_ORDER if corner in libraries]
    print(f"\nFigures in ps at {SLEW_PS:.0f} ps transition and {LOAD_FF:.0f} fF, late arcs unless noted")
    header = f"{'figure':<36}" + "".join(f"{corner:>10}" for corner in corners)
    print(header)
    print("-" * len(header))

    def line(label, figure):
        print(f"{label:<36}" + "".join(f"{format_ps(figure(libraries[c])):>10}" for c in corners))

    for clock in CLOCKS:
        line(f"{clock} latency, min", lambda library: library.latency(clock, late=False))
        line(f"{clock} latency, max", lambda library: library.latency(clock))
    for name in SHOWN_OUTPUTS:
        line(f"{name} clock-to-output", lambda library: library.clock_to_output(name))
    for name in SHOWN_INPUTS:
        line(f"{name} setup", lambda library: library.setup(name))
        line(f"{name} hold", lambda library: library.hold(name))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--design", default="siskin_acq")
    arguments = parser.parse_args()

    settings = read_make_settings(arguments.config)
    report = Report()
    signals = check_lef(report, read_lef(arguments.lef), arguments.design, settings)
    check_pins(report, arguments.pins, signals, settings)

    libraries = {}
    for item in arguments.liberty:
        corner, _, path = item.partition("=")
        try:
            libraries[corner] = Library(path, arguments.design)
        except (OSError, ValueError, KeyError, IndexError) as fault:
            report.check("liberty", False, f"{corner}: {fault}")
            continue
        check_library(report, corner, libraries[corner], signals)
    check_corners(report, libraries)
    if libraries:
        print_figures(libraries)

    print(f"\n{'FAIL' if report.faults else 'PASS'}  {report.faults} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
