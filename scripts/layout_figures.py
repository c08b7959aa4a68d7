#!/usr/bin/env python3
# ============================================================================
# layout_figures.py : size, utilization, pins and cells of a layout
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import build_drivers, build_pin_index, output_net, read_def, read_lef, read_make_settings

ASPECT_RANGE = (3.5, 4.5)
HOLD_PREFIX = "hold"
BUFFERS = ("BUF", "HB", "INV", "CKINV")
CLOCK_PINS = ("CLK", "clk")


# ============================================================================
# Figures
# ============================================================================
def kind_of(master):
    if master["class"].startswith("BLOCK"):
        return "macro"
    if "SPACER" in master["class"]:
        return "fill"
    if "WELLTAP" in master["class"]:
        return "tap"
    return "logic"


def core_box(design):
    levels = sorted({row[1] for row in design["rows"]})
    height = levels[1] - levels[0]
    return (min(row[0] for row in design["rows"]), levels[0],
            max(row[2] for row in design["rows"]), levels[-1] + height)


def edge_of(place, die):
    x, y = place
    if abs(y - die[1]) < 0.5:
        return "south"
    if abs(y - die[3]) < 0.5:
        return "north"
    if abs(x - die[0]) < 0.5:
        return "west"
    if abs(x - die[2]) < 0.5:
        return "east"
    return "inside"


def clock_buffers(design):
    """Buffers and inverters between a clock port and the clock pins."""
    build_pin_index(design)
    found = set()
    pending = {net for net, connections in design["nets"].items()
               if any(pin in CLOCK_PINS and component != "PIN" for component, pin in connections)}
    seen = set()
    while pending:
        net = pending.pop()
        seen.add(net)
        component, master = design["drivers"].get(net, (None, ""))
        if master.startswith(BUFFERS):
            found.add(component)
            source = output_net(design, component, "A")
        elif master.startswith("ICG"):
            source = output_net(design, component, "CLK")
        else:
            continue
        if source and source not in seen:
            pending.add(source)
    return found


def compact(names):
    """Pin names with each bus written once, as name[high:low]."""
    buses = defaultdict(list)
    singles = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            singles.append(name)
    words = singles + [f"{bus}[{max(bits)}:{min(bits)}]" for bus, bits in buses.items()]
    return sorted(words)


def pin_sides(design, settings):
    wanted = {"west": settings["WEST_PINS"].split(), "east": settings["EAST_PINS"].split()}
    sides = defaultdict(list)
    faults = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        bus = re.sub(r"\[\d+\]$", "", name)
        groups = [side for side, patterns in wanted.items()
                  if any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(bus, p) for p in patterns)]
        edge = edge_of(pin["place"], design["die"]) if pin["place"] else "unplaced"
        sides[edge].append(name)
        if groups != [edge]:
            faults.append(f"{name} on the {edge} edge, planned {' and '.join(groups) or 'nowhere'}")
    return {edge: compact(names) for edge, names in sides.items()}, faults


def figures(design, masters, settings):
    die = design["die"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    count = Counter()
    area = Counter()
    slvt_count = 0
    slvt_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        kind = kind_of(master)
        size = master["size"][0] * master["size"][1]
        count[kind] += 1
        area[kind] += size
        if kind == "logic" and component["master"].endswith("_SL"):
            slvt_count += 1
            slvt_area += size

    # Tree buffers by their place in the clock nets, others by the prefix
    # that the layout tool gives their names
    build_drivers(design, masters)
    tree = clock_buffers(design)
    families = Counter()
    for name, component in design["components"].items():
        if component["master"].startswith(BUFFERS) and name not in tree:
            families[re.match(r"\D*", name).group(0).rstrip("_.") or "synthesis"] += 1
    hold = sum(n for family, n in families.items() if family.startswith(HOLD_PREFIX))

    sides, pin_faults = pin_sides(design, settings)
    used = area["logic"] + area["tap"] + area["macro"]
    return {
        "die_um": [round(die[2] - die[0], 3), round(die[3] - die[1], 3)],
        "core_um": [round(core[2] - core[0], 3), round(core[3] - core[1], 3)],
        "core_aspect": round((core[2] - core[0]) / (core[3] - core[1]), 3),
        "core_area_um2": round(core_area, 1),
        "utilization": round(used / core_area, 4),
        "utilization_with_fill": round((used + area["fill"]) / core_area, 4),
        "cell_density_beside_macros": round((area["logic"] + area["tap"]) / (core_area - area["macro"]), 4),
        "instances": sum(count.values()),
        "count": dict(count),
        "area_um2": {kind: round(value, 1) for kind, value in area.items()},
        "slvt_share_count": round(slvt_count / count["logic"], 4),
        "slvt_share_area": round(slvt_area / area["logic"], 4),
        "tree_buffers": len(tree),
        "hold_buffers": hold,
        "buffer_families": dict(families.most_common()),
        "pin_sides": sides,
        "pin_faults": pin_faults,
    }


def limits(result, settings):
    faults = []
    low = float(settings["PLACED_UTIL_MIN"])
    high = float(settings["PLACED_UTIL_MAX"])
    if not low <= result["utilization"] <= high:
        faults.append(f"utilization {result['utilization']:.3f} outside {low} to {high}")
    slvt_max = float(settings["SLVT_MAX_SHARE"])
    if result["slvt_share_count"] > slvt_max:
        faults.append(f"SLVT share {result['slvt_share_count']:.3f} over {slvt_max}")
    if not ASPECT_RANGE[0] <= result["core_aspect"] <= ASPECT_RANGE[1]:
        faults.append(f"core aspect {result['core_aspect']:.2f} outside {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    return faults + result["pin_faults"]


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.config] + args.lef:
        if not Path(path).is_file():
            sys.exit(f"layout_figures: missing {path}")
    settings = read_make_settings(args.config)
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - set(masters))
    if unknown:
        sys.exit("layout_figures: masters without LEF: " + " ".join(unknown))

    result = figures(design, masters, settings)
    result["def"] = args.def_file
    result["faults"] = limits(result, settings)

    rows = [
        ("die", f"{result['die_um'][0]:.2f} x {result['die_um'][1]:.2f} um"),
        ("core", f"{result['core_um'][0]:.2f} x {result['core_um'][1]:.2f} um, "
                 f"aspect {result['core_aspect']:.2f}:1"),
        ("utilization", f"{100 * result['utilization']:.1f}% of the core (cells, taps and macros, "
                        f"without fill), {100 * result['utilization_with_fill']:.1f}% with fill"),
        ("cell density", f"{100 * result['cell_density_beside_macros']:.1f}% of the core beside the macros"),
        ("instances", f"{result['instances']}: " + ", ".join(f"{n} {k}" for k, n in sorted(result["count"].items()))),
        ("SLVT share", f"{100 * result['slvt_share_count']:.1f}% of logic cells, "
                       f"{100 * result['slvt_share_area']:.1f}% of their area"),
        ("tree buffers", str(result["tree_buffers"])),
        ("hold buffers", str(result["hold_buffers"])),
        ("other buffers", ", ".join(f"{name} {n}" for name, n in result["buffer_families"].items())),
    ]
    rows += [(f"{edge} pins", " ".join(names)) for edge, names in sorted(result["pin_sides"].items())]
    for label, value in rows:
        print(f"{label:<14} {value}")
    for fault in result["faults"]:
        print(f"FAIL  {fault}")

    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    print(f"layout_figures: {'FAIL' if result['faults'] else 'PASS'}, written to {args.json}")
    sys.exit(1 if result["faults"] else 0)


if __name__ == "__main__":
    main()
