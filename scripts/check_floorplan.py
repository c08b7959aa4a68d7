#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# ============================================================================
# Readers
# ============================================================================
def read_make_settings(path):
    """Variables of a make file as plain words; references are left as written."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Size, class and pin directions of each LEF macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def read_def(path):
    """The parts of a DEF that the checks read."""
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [],
              "rows": [], "special_layers": defaultdict(set), "wire_layers": set()}
    text = Path(path).read_text()

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(v) / scale for v in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "origin": None, "orient": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            component["status"] = place.group(1)
            component["origin"] = (int(place.group(2)) / scale, int(place.group(3)) / scale)
            component["orient"] = place.group(4)
        design["components"][words[1]] = component

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "special": "+ SPECIAL" in statement, "layers": [], "place": None}
        net = re.search(r"\+ NET (\S+)", statement)
        pin["net"] = net.group(1) if net else None
        for layer in re.finditer(r"\+ LAYER (\S+)", statement):
            pin["layers"].append(layer.group(1))
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if place:
            pin["place"] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        design["pins"][words[1]] = pin

    for statement in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in statement:
            continue
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if box:
            corners = tuple(int(v) / scale for v in box.groups())
            soft = "+ SOFT" in statement or "+ PARTIAL" in statement
            design["blockages"].append((corners, soft))

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+", 1)[0])
        design["nets"][name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["wire_layers"].add(layer)

    for statement in section("SPECIALNETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
            design["special_layers"][words[1]].add(layer)
    return design


# ============================================================================
# Geometry
# ============================================================================
def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def inside(a, b):
    return a[0] >= b[0] - 1e-6 and a[1] >= b[1] - 1e-6 and a[2] <= b[2] + 1e-6 and a[3] <= b[3] + 1e-6


# ============================================================================
# Checks
# ============================================================================
class Report:
    def __init__(self):
        self.faults = 0

    def check(self, group, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {group:<12} {text}")
        if not ok:
            self.faults += 1


def macro_of(design, masters, wrapper):
    if "macros" not in design:
        design["macros"] = [name for name, component in design["components"].items()
                            if masters[component["master"]]["class"].startswith("BLOCK")]
    for name in design["macros"]:
        if re.match(rf"{re.escape(wrapper)}[./]", name):
            return name
    return None


def check_outline(report, design, settings):
    width = float(settings["CORE_WIDTH"])
    height = float(settings["CORE_HEIGHT"])
    margin = float(settings["CORE_MARGIN"])
    levels = sorted({row[1] for row in design["rows"]})
    row_height = levels[1] - levels[0]
    core = (min(row[0] for row in design["rows"]), levels[0],
            max(row[2] for row in design["rows"]), levels[-1] + row_height)
    expected = (margin, margin, margin + width, margin + height)
    same = all(abs(a - b) < 0.06 for a, b in zip(core, expected))
    report.check("outline", same, f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um "
                 f"at ({core[0]:.2f}, {core[1]:.2f}), planned {width:.2f} x {height:.2f} um")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.check("outline", 3.6 <= aspect <= 4.4, f"aspect ratio {aspect:.2f}:1")
    return expected


def check_utilization(report, design, masters, settings, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            used["macros"] += area
        elif "WELLTAP" in master["class"] or component["master"].startswith("TAPCELL"):
            used["taps"] += area
        else:
            used["cells"] += area
    share = sum(used.values()) / core_area
    low = float(settings["PLACED_UTIL_MIN"])
    high = float(settings["PLACED_UTIL_MAX"])
    report.check("utilization", low <= share <= high,
                 f"{100 * share:.1f}% (cells {used['cells']:.0f}, taps {used['taps']:.0f}, "
                 f"macros {used['macros']:.0f} um2 of {core_area:.0f}); placed range {100 * low:.0f} to {100 * high:.0f}%")


def check_macros(report, design, masters, settings, core):
    wall = [entry.split(":") for entry in settings["MACRO_WALL"].split()]
    code_wrapper, code_orient = settings["MACRO_CODE"].split(":")
    channel = float(settings["MACRO_CHANNEL"])
    back_gap = float(settings["MACRO_BACK_GAP"])

    macros = {name: c for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    report.check("macros", len(macros) == len(wall) + 1, f"{len(macros)} macros")
    for name, component in sorted(macros.items()):
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        report.check("macros", orient in ("R0", "MY"), f"{name} stands {orient}")
        report.check("macros", component["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is {component['status']}")
        report.check("macros", inside(footprint(component, masters), core), f"{name} inside the core")
    names = sorted(macros)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            if overlap(footprint(macros[name], masters), footprint(macros[other], masters)):
                report.check("macros", False, f"{name} overlaps {other}")

    # Wall order, orientation, channels and backs
    placed = []
    for wrapper, orient in wall:
        name = macro_of(design, masters, wrapper)
        if name is None:
            report.check("macros", False, f"no macro inside {wrapper}")
            return
        box = footprint(macros[name], masters)
        actual = ORIENTATIONS.get(macros[name]["orient"], macros[name]["orient"])
        report.check("macros", actual == orient, f"{name} planned {orient}, placed {actual}")
        report.check("macros", core[3] - box[3] < 0.27, f"{name} stands against the north edge")
        placed.append((wrapper, orient, box))
    order = [item[0] for item in sorted(placed, key=lambda item: item[2][0])]
    report.check("macros", order == [w for w, _ in wall], "wall west to east: " + " ".join(order))
    for (left, left_orient, left_box), (right, right_orient, right_box) in zip(placed, placed[1:]):
        gap = right_box[0] - left_box[2]
        if left_orient == "MY" and right_orient == "R0":
            report.check("macros", abs(gap - channel) < 0.06, f"{left} and {right} face a {gap:.2f} um channel")
        else:
            report.check("macros", abs(gap - back_gap) < 0.06, f"{left} and {right} stand {gap:.2f} um back to back")

    name = macro_of(design, masters, code_wrapper)
    if name is None:
        report.check("macros", False, f"no macro inside {code_wrapper}")
        return
    box = footprint(macros[name], masters)
    actual = ORIENTATIONS.get(macros[name]["orient"], macros[name]["orient"])
    report.check("macros", actual == code_orient, f"{name} planned {code_orient}, placed {actual}")
    report.check("macros", abs(box[0] - core[0]) < 0.06 and box[2] < placed[0][2][0],
                 f"{name} at the west end")


def check_keepouts(report, design, masters, core):
    macros = [footprint(c, masters) for c in design["components"].values()
              if masters[c["master"]]["class"].startswith("BLOCK")]
    hard = [box for box, soft in design["blockages"] if not soft]

    # Gaps narrower than a tapped row between two macros side by side
    narrow = 0
    for a in macros:
        for b in macros:
            gap = b[0] - a[2]
            if 0 < gap < 14.0 and min(a[3], b[3]) - max(a[1], b[1]) > 0:
                narrow += 1
                region = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                covered = any(inside(region, box) for box in hard)
                report.check("keep-outs", covered, f"gap of {gap:.2f} um at x {a[2]:.2f} is blocked")
    report.check("keep-outs", narrow > 0, f"{narrow} narrow gaps between macros found")

    outside = 0
    on_macro = 0
    in_blockage = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            continue
        if component["origin"] is None:
            outside += 1
            continue
        box = footprint(component, masters)
        if not inside(box, core):
            outside += 1
        if any(overlap(box, macro) for macro in macros):
            on_macro += 1
        if any(overlap(box, blockage) for blockage in hard):
            in_blockage += 1
    report.check("keep-outs", outside == 0, f"{outside} cells unplaced or outside the core")
    report.check("keep-outs", on_macro == 0, f"{on_macro} cells on a macro")
    report.check("keep-outs", in_blockage == 0, f"{in_blockage} cells in a hard blockage")


def check_pins(report, design, settings):
    west = settings["WEST_PINS"].split()
    east = settings["EAST_PINS"].split()
    layers = settings["PIN_LAYERS"].split()
    die = design["die"]
    counts = defaultdict(int)
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        in_west = any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(bus, p) for p in west)
        in_east = any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(bus, p) for p in east)
        if in_west == in_east:
            report.check("pins", False, f"{name} belongs to {'both' if in_west else 'neither'} edge group")
            continue
        if pin["place"] is None:
            report.check("pins", False, f"{name} is not placed")
            continue
        x, y = pin["place"]
        if abs(y - die[1]) < 0.5 or abs(y - die[3]) < 0.5:
            edge = "south" if abs(y - die[1]) < 0.5 else "north"
        elif abs(x - die[0]) < 0.5:
            edge = "west"
        elif abs(x - die[2]) < 0.5:
            edge = "east"
        else:
            edge = "inside"
        wanted = "west" if in_west else "east"
        if edge != wanted:
            report.check("pins", False, f"{name} on the {edge} edge, planned {wanted}")
        bad_layers = [layer for layer in pin["layers"] if layer not in layers]
        if bad_layers:
            report.check("pins", False, f"{name} on {' '.join(bad_layers)}")
        counts[edge] += 1
    report.check("pins", counts["north"] + counts["south"] == 0,
                 f"west {counts['west']}, east {counts['east']}, north {counts['north']}, south {counts['south']}")


def trace_forward(design, masters, net, target, depth=12):
    """True if net reaches target (component, pin) or top pin, through buffers."""
    frontier = [net]
    for _ in range(depth):
        following = []
        for name in frontier:
            for component, pin in design["nets"].get(name, []):
                if (component, pin) == target:
                    return True
                if component == "PIN":
                    continue
                master = design["components"].get(component, {}).get("master", "")
                if master.startswith(("BUF", "HB")) and pin == "A":
                    output = output_net(design, component, "Y")
                    if output:
                        following.append(output)
        frontier = following
    return False


def build_pin_index(design):
    index = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            index[connection] = net
    for name, pin in design["pins"].items():
        if pin["net"]:
            index[("PIN", name)] = pin["net"]
    design["pin_index"] = index


def output_net(design, component, pin):
    return design["pin_index"].get((component, pin))


def clock_root(design, masters, net, depth=40):
    """The port behind a clock net, through buffers, inverters and clock gates."""
    cache = design.setdefault("clock_roots", {})
    path = []
    root = None
    for _ in range(depth):
        if net is None:
            break
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        ports = [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
        if ports:
            root = ports[0]
            break
        driver = design["drivers"].get(net)
        if driver is None:
            break
        component, master = driver
        if master.startswith("ICG"):
            net = output_net(design, component, "CLK")
        else:
            inputs = [p for p, d in masters[master]["pins"].items() if d == "INPUT"]
            if len(inputs) != 1:
                break
            net = output_net(design, component, inputs[0])
    for name in path:
        cache[name] = root
    return root


def build_drivers(design, masters):
    drivers = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            master = design["components"][component]["master"]
            if masters[master]["pins"].get(pin) == "OUTPUT":
                drivers[net] = (component, master)
    design["drivers"] = drivers


def check_chains(report, design, masters, settings, chains_path):
    chains = json.loads(Path(chains_path).read_text())["chains"]
    count = int(settings["SCAN_CHAINS"])
    fe_chain = int(settings["SCAN_FE_CHAIN"])
    no_end = settings["SCAN_NO_END_PATTERN"]
    build_pin_index(design)
    build_drivers(design, masters)

    indexes = sorted(chain["index"] for chain in chains)
    report.check("chains", indexes == list(range(count)), f"{len(chains)} chains")

    core_sizes = []
    seen = set()
    for chain in sorted(chains, key=lambda c: c["index"]):
        index = chain["index"]
        cells = chain["cells"]
        clock = "fe_clk" if index == fe_chain else "clk"
        report.check("chains", chain["clock"] == clock and len(cells) > 0,
                     f"chain {index}: {len(cells)} flip-flops on {chain['clock']}")
        report.check("chains", chain["length"] == len(cells) and chain["inversions"] == len(cells),
                     f"chain {index}: length and inversions recorded as {chain['length']}, {chain['inversions']}")
        if index != fe_chain:
            core_sizes.append(len(cells))

        missing = [c for c in cells if c not in design["components"]]
        not_scan = [c for c in cells if c in design["components"]
                    and not design["components"][c]["master"].startswith("SDFH")]
        report.check("chains", not missing and not not_scan,
                     f"chain {index}: {len(missing)} cells missing, {len(not_scan)} not scan flip-flops")
        twice = seen.intersection(cells)
        seen.update(cells)
        if twice:
            report.check("chains", False, f"chain {index}: {len(twice)} cells also in another chain")
        if missing or not_scan or not cells:
            continue

        domains = {clock_root(design, masters, output_net(design, c, "CLK")) for c in cells}
        report.check("chains", domains == {clock}, f"chain {index}: clocks {' '.join(sorted(map(str, domains)))}")
        report.check("chains", not fnmatch.fnmatchcase(cells[-1], no_end),
                     f"chain {index}: ends on {cells[-1]}")

        links = [(output_net(design, "PIN", chain["scan_in"]), (cells[0], "SI"))]
        for previous, following in zip(cells, cells[1:]):
            links.append((output_net(design, previous, "QN"), (following, "SI")))
        links.append((output_net(design, cells[-1], "QN"), ("PIN", chain["scan_out"])))
        broken = sum(1 for net, target in links if net is None or not trace_forward(design, masters, net, target))
        report.check("chains", broken == 0, f"chain {index}: {broken} broken links of {len(links)}")

    scan_cells = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    report.check("chains", scan_cells == seen,
                 f"{len(scan_cells - seen)} scan flip-flops on no chain, {len(seen - scan_cells)} listed but absent")
    if core_sizes:
        report.check("chains", max(core_sizes) - min(core_sizes) <= 1,
                     f"clk chains from {min(core_sizes)} to {max(core_sizes)} flip-flops")


def check_layers(report, design, settings):
    top = settings["MAX_ROUTING_LAYER"]
    limit = LAYER_ORDER.index(top)
    report.check("layers", limit <= LAYER_ORDER.index("M7"), f"signal routing up to {top}")
    high_wires = sorted(layer for layer in design["wire_layers"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit)
    report.check("layers", not high_wires, f"signal wires above {top}: {' '.join(high_wires) or 'none'}")
    high_pins = [name for name, pin in design["pins"].items() if not pin["special"]
                 and any(LAYER_ORDER.index(layer) > limit for layer in pin["layers"] if layer in LAYER_ORDER)]
    report.check("layers", not high_pins, f"{len(high_pins)} signal pins above {top}")
    supply_pin_layer = settings["SUPPLY_PIN_LAYER"]
    supply_pins = [pin for pin in design["pins"].values() if pin["special"]]
    report.check("layers", supply_pins and all(set(pin["layers"]) == {supply_pin_layer} for pin in supply_pins),
                 f"{len(supply_pins)} supply pins on {supply_pin_layer}")
    for net, layers in design["special_layers"].items():
        report.check("layers", {"M8", "M9"} <= layers, f"{net} grid reaches M8 and M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_make_settings(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        sys.exit("check_floorplan: masters without LEF: " + " ".join(unknown))

    report = Report()
    core = check_outline(report, design, settings)
    check_utilization(report, design, masters, settings, core)
    check_macros(report, design, masters, settings, core)
    check_keepouts(report, design, masters, core)
    check_pins(report, design, settings)
    check_chains(report, design, masters, settings, args.chains)
    check_layers(report, design, settings)

    if report.faults:
        print(f"check_floorplan: {report.faults} faults")
        sys.exit(1)
    print("check_floorplan: all targets held")


if __name__ == "__main__":
    main()
