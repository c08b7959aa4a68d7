#!/usr/bin/env python3
# ============================================================================
# pin_order.py : pins of a DEF by edge, layer and order
# ============================================================================
"""Write every pin of a DEF as CSV: edge, order along the edge, name,
direction, layer, centre and shape size in um.

Signal pins are ordered from south to north on the west and east edges and
from west to east on the others. Each supply strap counts as a pin on the
face of the block, ordered from west to east.
Usage: pin_order.py DESIGN.def > PINS.csv
"""

import csv
import re
import sys
from pathlib import Path

EDGE_ORDER = ["west", "east", "south", "north", "face"]


def pins_section(text):
    found = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not found:
        sys.exit("pin_order: no PINS section")
    return int(found.group(1)), found.group(2)


def edge_of(x, y, die):
    tolerance = 0.5
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return None


def read_pins(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / scale for value in die.groups())
    count, section = pins_section(text)

    rows = []
    statements = [s for s in section.split(";") if s.split()[:1] == ["-"]]
    if len(statements) != count:
        sys.exit(f"pin_order: PINS declares {count} pins, {len(statements)} read")
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1).lower()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place or place.group(3) != "N":
            sys.exit(f"pin_order: {name} is not placed unrotated")
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not shapes:
            sys.exit(f"pin_order: {name} has no shape")
        special = "+ SPECIAL" in statement
        for layer, *corners in shapes:
            x0, y0, x1, y1 = (int(value) / scale for value in corners)
            centre = (origin[0] + (x0 + x1) / 2, origin[1] + (y0 + y1) / 2)
            edge = "face" if special else edge_of(*origin, die)
            if edge is None:
                sys.exit(f"pin_order: {name} stands on no edge")
            rows.append({"edge": edge, "pin": name, "direction": direction, "layer": layer,
                         "x_um": centre[0], "y_um": centre[1],
                         "width_um": x1 - x0, "height_um": y1 - y0})
    return rows


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py DESIGN.def")
    rows = read_pins(sys.argv[1])

    ordered = []
    for edge in EDGE_ORDER:
        along = "y_um" if edge in ("west", "east") else "x_um"
        members = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row[along], bit_key(row["pin"])))
        for order, row in enumerate(members, start=1):
            ordered.append(dict(row, order=order))

    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um", "width_um", "height_um"])
    for row in ordered:
        writer.writerow([row["edge"], row["order"], row["pin"], row["direction"], row["layer"],
                         f"{row['x_um']:.3f}", f"{row['y_um']:.3f}",
                         f"{row['width_um']:.3f}", f"{row['height_um']:.3f}"])


if __name__ == "__main__":
    main()
