#!/usr/bin/env python3
# ============================================================================
# kit_update.py : kit release 1.1 views from the installed kit
# ============================================================================

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

from banned_cells import BANNED, is_banned

CELL = re.compile(r'^(\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{)[ \t]*$', re.M)
STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)
LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)\s*$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)\s*$")
RULES_TABLE = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
RULES_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def fail(message):
    print(f"kit: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if path.suffix == ".gz":
        return gzip.decompress(path.read_bytes()).decode()
    return path.read_text()


def factors(words):
    """Layer name to capacitance factor, from M1:1.10 words."""
    table = {}
    for word in words:
        layer, _, value = word.partition(":")
        if not re.fullmatch(r"M\d+", layer) or not value:
            fail(f"bad factor {word}, expected LAYER:FACTOR")
        table[layer] = float(value)
    return table


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def bar_cells(text, name):
    """The Liberty text with every banned cell marked dont_use."""
    cells = list(CELL.finditer(text))
    if not cells:
        fail(f"{name} holds no cell group")
    barred = []
    unbarred_state = []
    pieces = []
    last = 0
    for index, match in enumerate(cells):
        body_end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
        body = text[match.end():body_end]
        master = match.group(2)
        if is_banned(master):
            if re.search(r"^\s*dont_use\s*:", body, re.M):
                fail(f"{master} in {name} already carries dont_use")
            pieces.append(text[last:match.end()])
            pieces.append("\n    dont_use : true;")
            last = match.end()
            barred.append(master)
        elif master.endswith("_SL") and STATE.search(body):
            unbarred_state.append(master)
    pieces.append(text[last:])
    # Every SLVT cell that holds state is barred, so a pattern that misses
    # one stops the build here rather than in a netlist check later.
    if unbarred_state:
        fail(f"{name}: SLVT cells with state not barred: {' '.join(unbarred_state)}")
    return "".join(pieces), barred


def update_liberty(sources, out_dir):
    total = 0
    for source in sources:
        target = out_dir / source.name.removesuffix(".gz")
        text, barred = bar_cells(read_text(source), source.name)
        note = "/* Kit release 1.1: banned cells marked dont_use by scripts/kit_update.py */\n"
        target.write_text(note + text)
        total += len(barred)
        print(f"liberty  {target.name:<48} {len(barred):3d} barred")
    return total


# ----------------------------------------------------------------------------
# Layer RC
# ----------------------------------------------------------------------------
def update_layer_rc(source, target, layer_factors):
    lines = [
        "# Kit release 1.1 layer RC, written by scripts/kit_update.py from the",
        f"# platform's {source.name}: capacitance scaled by layer, resistance and vias",
        "# as installed.",
    ]
    changed = set()
    # The estimate for unrouted wires takes the largest factor, so that
    # placement and repair never see less capacitance than the routed layers.
    estimate = max(layer_factors.values())
    for line in source.read_text().splitlines():
        layer_match = LAYER_RC.match(line)
        wire_match = WIRE_RC.match(line)
        if layer_match and layer_match.group(2) in layer_factors:
            layer = layer_match.group(2)
            before = float(layer_match.group(3))
            after = before * layer_factors[layer]
            line = f"{layer_match.group(1)}{after:.5E}"
            changed.add(layer)
            print(f"layer_rc {layer:<4} capacitance {before:.5E} -> {after:.5E} fF/um (x{layer_factors[layer]:.2f})")
        elif wire_match:
            before = float(wire_match.group(3))
            line = f"{wire_match.group(1)}{before * estimate:.5E}"
        lines.append(line)
    missing = sorted(set(layer_factors) - changed)
    if missing:
        fail(f"{source} has no set_layer_rc for {' '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------------
def scaled(value, factor):
    number = float(value)
    return value if number == 0.0 else f"{number * factor:.6g}"


def update_rules(source, target, layer_factors):
    """Coupling and fringe columns of each layer's tables times its factor.

    A table belongs to the wire's own layer, whichever layers lie above or
    below it (Metal 3 OVER 1 UNDER 4 is an M3 wire), so its entries take that
    layer's factor. Resistance tables (RESOVER) and the resistance column stay.
    """
    by_level = {int(layer[1:]): factor for layer, factor in layer_factors.items()}
    factor = None
    level = None
    in_table = False
    rows = {}
    sample = {}
    lines = []
    for line in source.read_text().splitlines():
        header = RULES_TABLE.match(line)
        if header:
            level = int(header.group(1))
            factor = None if header.group(2) == "RESOVER" else by_level.get(level)
        elif line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and factor is not None:
            row = RULES_ROW.match(line.strip())
            if not row:
                fail(f"unread row in {source}: {line}")
            distance, coupling, fringe, resistance = row.groups()
            new = f"{distance} {scaled(coupling, factor)} {scaled(fringe, factor)} {resistance}"
            rows[level] = rows.get(level, 0) + 1
            if level not in sample and float(coupling) > 0:
                sample[level] = (line, new)
            line = new
        lines.append(line)
    missing = sorted(set(by_level) - set(rows))
    if missing:
        fail(f"{source} has no capacitance tables for levels {missing}")
    target.write_text("\n".join(lines) + "\n")
    for level in sorted(rows):
        print(f"rules    M{level:<3} {rows[level]:4d} rows x{by_level[level]:.2f}   "
              f"{sample[level][0]}  ->  {sample[level][1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--libs", type=Path, nargs="+", required=True, help="cell Liberty, every corner")
    parser.add_argument("--macro-libs", type=Path, nargs="*", default=[], help="copied as installed")
    parser.add_argument("--layer-rc", type=Path, required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rules", type=Path, required=True, help="the platform's extraction rules")
    parser.add_argument("--factors", nargs="+", required=True, help="LAYER:FACTOR of capacitance")
    args = parser.parse_args()

    for path in [*args.libs, *args.macro_libs, args.layer_rc, args.rules]:
        if not path.is_file():
            fail(f"missing input {path}")
    layer_factors = factors(args.factors)

    lib_dir = args.out / "lib"
    if lib_dir.exists():
        shutil.rmtree(lib_dir)
    lib_dir.mkdir(parents=True)

    barred = update_liberty(args.libs, lib_dir)
    for macro in args.macro_libs:
        shutil.copyfile(macro, lib_dir / macro.name)
        print(f"liberty  {macro.name:<48} as installed")
    print(f"liberty  {len(args.libs)} files, {barred} cell views barred, patterns: {' '.join(BANNED)}")

    update_layer_rc(args.layer_rc, args.out / "setRC.tcl", layer_factors)
    update_rules(args.rules, args.out / args.rules.name, layer_factors)


if __name__ == "__main__":
    main()
