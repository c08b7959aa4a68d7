#!/usr/bin/env python3
# ============================================================================
# eco_masks.py : masks and nets changed by a metal-only ECO
# ============================================================================
"""Compare the DEF of a metal-only ECO with the DEF it started from.

Usage: eco_masks.py START.def FINAL.def --lef TECH.lef [--changed NETS.txt]
                    [--report REPORT.txt]

Cells (fill too) must be identical, and only nets whose pins changed may have
new wiring. --changed names the nets that the ECO meant to change, one a
line; the nets whose pins changed must be exactly those. Exit 0 passes,
1 fails, 2 means the comparison could not run.
"""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layers and vias
# ----------------------------------------------------------------------------
def read_lef_layers(path):
    """Routing and cut layers in LEF order, and the layers of each fixed via."""
    layers, kinds, vias = [], {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "TYPE" and layer is not None:
            kinds[layer] = words[1].rstrip(";")
            if kinds[layer] in ("ROUTING", "CUT") and layer not in layers:
                layers.append(layer)
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via is not None and words[0] == "LAYER":
            vias[via].append(words[1].rstrip(";"))
        elif via is not None and words[0] == "END" and words[1:] == [via]:
            via = None
    if not layers:
        raise DefError(f"no routing or cut layer in {path}")
    return layers, kinds, order_via_layers(vias, layers)


def via_layers(name, lef_vias, def_vias):
    """Bottom metal, cut and top metal of a via, in the order of the LEF."""
    found = def_vias.get(name) or lef_vias.get(name)
    if not found:
        raise DefError(f"via {name} is defined in neither the LEF nor the DEF")
    return found


def order_via_layers(vias, layers):
    ordered = {}
    for name, found in vias.items():
        unknown = [layer for layer in found if layer not in layers]
        if unknown or len(found) != 3:
            raise DefError(f"via {name} has layers {' '.join(found)}, not metal, cut and metal")
        ordered[name] = sorted(found, key=layers.index)
    return ordered


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def statements(lines):
    """Join a section's lines into statements, each from '-' to ';'."""
    current = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and current:
            raise DefError(f"statement without ';' before: {line.strip()[:80]}")
        current.extend(words)
        if words[-1] == ";":
            if current[0] != "-":
                raise DefError(f"unparsed line: {line.strip()[:80]}")
            yield current
            current = []
    if current:
        raise DefError("section ends inside a statement")


def read_def(path):
    """Sections of a DEF: COMPONENTS, NETS and SPECIALNETS as statements,
    the others as text."""
    path = Path(path)
    if not path.is_file():
        raise DefError(f"missing DEF {path}")
    sections = {"COMPONENTS": [], "NETS": [], "SPECIALNETS": [], "VIAS": []}
    other = []
    name, body = None, []
    with path.open() as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in sections and len(words) >= 2 and words[-1] == ";":
                    name, body = words[0], []
                elif words[0] in ("PINS", "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES",
                                  "PROPERTYDEFINITIONS", "FILLS", "SLOTS", "SCANCHAINS", "STYLES"):
                    other.append(" ".join(words))
                    name, body = "OTHER:" + words[0], []
                elif words[0] == "END" and words[1:] == ["DESIGN"]:
                    other.append("END DESIGN")
                    break
                else:
                    other.append(" ".join(words))
            elif words[0] == "END" and len(words) == 2 and name.endswith(words[1]):
                if name.startswith("OTHER:"):
                    other.extend(body)
                    other.append(" ".join(words))
                else:
                    sections[name] = body
                name = None
            elif name.startswith("OTHER:"):
                body.append(" ".join(words))
            else:
                body.append(line)
    if name is not None:
        raise DefError(f"{path}: section {name} has no END")
    if not other or other[-1] != "END DESIGN":
        raise DefError(f"{path}: no END DESIGN")
    return sections, other


def def_via_layers(section):
    vias = {}
    for words in statements(section):
        name = words[1]
        if "LAYERS" in words:
            index = words.index("LAYERS")
            vias[name] = words[index + 1:index + 4]
        else:
            found = []
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] not in found:
                    found.append(words[index + 1])
            vias[name] = found
    return vias


def components(section):
    found = {}
    for words in statements(section):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            if status in words:
                index = words.index(status)
                place = tuple(words[index:index + 6]) if status != "UNPLACED" else (status,)
        found[name] = (master, place, " ".join(words[3:]))
    return found


def point(words, index, last):
    """A point ( x y [ext] ) at index; '*' repeats the last coordinate."""
    if words[index] != "(":
        raise DefError(f"expected '(' at {' '.join(words[index:index + 4])}")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(words[index:end + 1])}")
    x = last[0] if values[0] == "*" and last else int(values[0])
    y = last[1] if values[1] == "*" and last else int(values[1])
    ext = values[2] if len(values) == 3 else None
    return (x, y), ext, end + 1


def wiring(words, special, lef_vias, def_vias):
    """Pins and the wire shapes of one net statement."""
    pins, shapes = [], []
    index = 2
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        pins.append(" ".join(words[index + 1:end]))
        index = end + 1
    attributes = []
    kind = None
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+" and words[index + 1] in WIRING_KEYWORDS:
            kind = words[index + 1]
            index = route(words, index + 2, kind, special, shapes, lef_vias, def_vias)
            continue
        if word == "+" and special and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            index = special_shape(words, index + 1, kind, shapes, lef_vias, def_vias)
            continue
        attributes.append(word)
        index += 1
    return sorted(pins), " ".join(attributes), shapes


def special_shape(words, index, kind, shapes, lef_vias, def_vias):
    keyword = words[index]
    index += 1
    mask = None
    if keyword in ("RECT", "POLYGON"):
        layer = words[index]
        index += 1
        if words[index] == "+" and words[index + 1] == "MASK":
            mask, index = words[index + 2], index + 3
        points = []
        while index < len(words) and words[index] == "(":
            at, _, index = point(words, index, points[-1] if points else None)
            points.append(at)
        shapes.append((keyword.lower(), layer, tuple(points), kind, mask))
        return index
    name = words[index]
    index += 1
    if words[index] == "+" and words[index + 1] == "MASK":
        mask, index = words[index + 2], index + 3
    orient = None
    if words[index] != "(":
        orient, index = words[index], index + 1
    last = None
    while index < len(words) and words[index] == "(":
        last, _, index = point(words, index, last)
        shapes.append(("via", via_cut(name, lef_vias, def_vias), name, last, orient, kind, mask, None))
    return index


def via_cut(name, lef_vias, def_vias):
    return via_layers(name, lef_vias, def_vias)[1]


def route(words, index, kind, special, shapes, lef_vias, def_vias):
    """One ROUTED/FIXED/COVER statement with its NEW paths, as shapes."""
    layer = None
    last = None
    last_ext = None
    flags = []
    mask = None
    start = True
    while index < len(words):
        word = words[index]
        if word == ";" or (word == "+" and not special):
            return index
        if word == "+" and special:
            follower = words[index + 1]
            if follower in ("SHAPE", "STYLE"):
                flags.append(f"{follower} {words[index + 2]}")
                index += 3
                continue
            if follower == "MASK":
                mask, index = words[index + 2], index + 3
                continue
            return index
        if word == "NEW" or start:
            if word == "NEW":
                index += 1
            layer = words[index]
            index += 1
            last, last_ext, flags, mask, start = None, None, [], None, False
            if special:
                flags.append(f"width {words[index]}")
                index += 1
            continue
        if word in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if word == "TAPER":
                flags.append("TAPER")
                index += 1
            elif word == "MASK":
                mask, index = words[index + 1], index + 2
            else:
                flags.append(f"{word} {words[index + 1]}")
                index += 2
            continue
        if word == "(":
            at, ext, index = point(words, index, last)
            if last is not None:
                ends = sorted([(last, last_ext), (at, ext)])
                shapes.append(("wire", layer, ends[0], ends[1], tuple(flags), kind, mask))
            last, last_ext, mask = at, ext, None
            continue
        if word == "RECT":
            if words[index + 1] != "(" or last is None:
                raise DefError(f"bad RECT in {words[1]}")
            end = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:end])
            box = (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
            shapes.append(("rect", layer, box, kind, mask))
            index, mask = end + 1, None
            continue
        if word == "VIRTUAL":
            at, _, index = point(words, index + 1, last)
            shapes.append(("virtual", layer, last, at, kind))
            last = at
            continue
        # anything else is the name of a via at the last point
        name = word
        index += 1
        orient = None
        if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            orient, index = words[index], index + 1
        array = None
        if index < len(words) and words[index] == "DO":
            array = tuple(words[index + 1:index + 8])
            index += 8
        if last is None:
            raise DefError(f"via {name} without a point in net {words[1]}")
        shapes.append(("via", via_cut(name, lef_vias, def_vias), name, last, orient, kind, mask, array))
        layers = via_layers(name, lef_vias, def_vias)
        layer = layers[2] if layer == layers[0] else layers[0]
        mask = None
        continue
    return index


def net_statements(section):
    """Each net's statement as one line of text, by name."""
    return {words[1]: " ".join(words) for words in statements(section)}


def shape_layer(shape):
    return shape[1]


def via_metals(shape, lef_vias, def_vias):
    layers = via_layers(shape[2], lef_vias, def_vias)
    return [layers[0], layers[2]]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(start_path, final_path, lef_path, changed_path):
    layers, _, lef_vias = read_lef_layers(lef_path)
    start_sections, start_other = read_def(start_path)
    final_sections, final_other = read_def(final_path)
    faults = []

    def_vias = order_via_layers(def_via_layers(start_sections["VIAS"]), layers)
    final_vias = order_via_layers(def_via_layers(final_sections["VIAS"]), layers)
    for name, found in final_vias.items():
        if def_vias.get(name, found) != found:
            faults.append(f"via {name} is defined differently")
        def_vias.setdefault(name, found)

    # Cells, fill included
    start_cells = components(start_sections["COMPONENTS"])
    final_cells = components(final_sections["COMPONENTS"])
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    moved, resized, other_change = [], [], []
    for name in sorted(set(start_cells) & set(final_cells)):
        before, after = start_cells[name], final_cells[name]
        if before[0] != after[0]:
            resized.append(name)
        elif before[1] != after[1]:
            moved.append(name)
        elif before[2] != after[2]:
            other_change.append(name)

    # Header, pins, blockages and other sections as text
    other_counts = (Counter(start_other) - Counter(final_other)) + (Counter(final_other) - Counter(start_other))
    other_diff = sorted(other_counts)

    # Nets: a statement with the same text is the same net; others are
    # compared shape by shape, since the writer may order paths anew.
    start_nets, final_nets = {}, {}
    for special in (False, True):
        section = "SPECIALNETS" if special else "NETS"
        for name, text in net_statements(start_sections[section]).items():
            start_nets[name] = (special, text)
        for name, text in net_statements(final_sections[section]).items():
            final_nets[name] = (special, text)

    absent = (None, [], "", Counter())

    def parsed(entry):
        if entry is None:
            return absent
        special, text = entry
        return (special, *wiring(text.split(), special, lef_vias, def_vias))

    pin_changed = set()
    wiring_changed = set()
    attribute_changed = set()
    added_shapes = Counter()
    removed_shapes = Counter()
    touched_layers = set()
    enclosure_layers = set()
    net_rows = {}
    for name in sorted(set(start_nets) | set(final_nets)):
        if start_nets.get(name) == final_nets.get(name):
            continue
        before, after = parsed(start_nets.get(name)), parsed(final_nets.get(name))
        before_shapes, after_shapes = Counter(before[3]), Counter(after[3])
        if before[1] != after[1] or before[0] != after[0]:
            pin_changed.add(name)
        if before[2] != after[2]:
            attribute_changed.add(name)
        if before_shapes != after_shapes:
            wiring_changed.add(name)
        gone, new = before_shapes - after_shapes, after_shapes - before_shapes
        net_rows[name] = (len(before[1]), len(after[1]), sum(gone.values()), sum(new.values()))
        for shapes, counts in ((new, added_shapes), (gone, removed_shapes)):
            for shape, count in shapes.items():
                counts[(shape_layer(shape), shape[0] == "via")] += count
                touched_layers.add(shape_layer(shape))
                if shape[0] == "via":
                    enclosure_layers.update(via_metals(shape, lef_vias, def_vias))

    expected = None
    if changed_path:
        path = Path(changed_path)
        if not path.is_file():
            raise DefError(f"missing list of changed nets {path}")
        expected = {line.strip() for line in path.read_text().splitlines() if line.strip()}
        for name in sorted(expected - pin_changed):
            faults.append(f"net {name} is listed as changed, but its pins are the same")
        for name in sorted(pin_changed - expected):
            faults.append(f"net {name} has new pins, but is not listed as changed")

    outside = sorted((wiring_changed | attribute_changed) - pin_changed)
    for kind, names in (("added", added), ("removed", removed), ("moved", moved),
                        ("resized", resized), ("changed otherwise", other_change)):
        for name in names[:20]:
            faults.append(f"cell {name} {kind}")
    for name in outside:
        faults.append(f"net {name} changed, but its pins did not")
    for line in other_diff[:20]:
        faults.append(f"other section differs: {line[:100]}")

    # Report
    lines = [f"start {start_path}", f"final {final_path}", ""]
    lines.append("Cells, fill included")
    lines.append(f"  {'start':<24}{len(start_cells):>10}")
    lines.append(f"  {'final':<24}{len(final_cells):>10}")
    for kind, names in (("added", added), ("removed", removed), ("moved", moved),
                        ("resized", resized), ("changed otherwise", other_change)):
        lines.append(f"  {kind:<24}{len(names):>10}")
    lines.append(f"Other sections (pins, rows, tracks, blockages): {len(other_diff)} lines differ")
    lines.append("")
    lines.append("Wire shapes and vias added and removed, all nets, special nets included")
    lines.append(f"  {'layer':<8}{'wires +':>10}{'wires -':>10}{'vias +':>10}{'vias -':>10}")
    seen = set(layers)
    extra = sorted({layer for layer, _ in list(added_shapes) + list(removed_shapes)} - seen)
    for layer in layers + extra:
        row = [added_shapes[(layer, False)], removed_shapes[(layer, False)],
               added_shapes[(layer, True)], removed_shapes[(layer, True)]]
        lines.append(f"  {layer:<8}" + "".join(f"{value:>10}" for value in row))
    # A via changes the metal of its enclosures as well as its cut.
    changed_layers = [layer for layer in layers + extra if layer in touched_layers | enclosure_layers]
    enclosure_only = [layer for layer in changed_layers if layer not in touched_layers]
    unchanged_layers = [layer for layer in layers + extra if layer not in changed_layers]
    lines.append(f"layers changed    {' '.join(changed_layers) or 'none'}")
    lines.append(f"  by enclosures   {' '.join(enclosure_only) or 'none'}")
    lines.append(f"layers unchanged  {' '.join(unchanged_layers) or 'none'}")
    lines.append("")
    lines.append(f"nets               start {len(start_nets):>8}  final {len(final_nets):>8}")
    lines.append(f"nets with new pins     {len(pin_changed):>8}")
    lines.append(f"nets rewired           {len(wiring_changed):>8}")
    lines.append(f"rewired, same pins     {len(outside):>8}")
    lines.append("")
    lines.append(f"  {'net':<40}{'pins':>6}{'pins':>6}{'shapes':>8}{'shapes':>8}")
    lines.append(f"  {'':<40}{'start':>6}{'final':>6}{'removed':>8}{'added':>8}")
    for name in sorted(pin_changed | wiring_changed | attribute_changed):
        lines.append(f"  {name:<40}" + "".join(f"{value:>6}" for value in net_rows[name][:2])
                     + "".join(f"{value:>8}" for value in net_rows[name][2:]))
    lines.append("")
    for fault in faults:
        lines.append(f"fault: {fault}")
    lines.append(f"masks {'FAIL' if faults else 'PASS'}: {len(added)} added, {len(removed)} removed, "
                 f"{len(moved)} moved, {len(resized)} resized, {len(wiring_changed)} nets rewired, "
                 f"{len(outside)} outside the changed set, layers changed {' '.join(changed_layers) or 'none'}")
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description="Masks and nets changed by a metal-only ECO")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", required=True, help="technology LEF with the layers and vias")
    parser.add_argument("--changed", help="nets that the ECO meant to change, one a line")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    try:
        lines, passed = compare(args.start, args.final, args.lef, args.changed)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"eco_masks: cannot compare: {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
