#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placement picture coloured by unit
# ============================================================================
"""Draw the placed logic cells of a DEF with each unit in its own colour.

Registers, clock gates and synchronizers keep their hierarchical names, so
each belongs to the unit that its name begins with. Synthesis leaves the
logic between them unnamed. Such a cell takes the unit of the nearest named
cell that it drives, traced backwards from the named cells through data
inputs. Cells that reach only ports, clock pins or scan enables (clock and
scan_en trees, spares) count as top level. Each square bin of the picture
shows the unit with the most cell area in it.

Run with the Python that has the klayout module:
    unit_picture.py --def D.def --lef A.lef B.lef .. --png OUT.png
"""

import argparse
import sys
from collections import defaultdict, deque

import klayout.db as db
import klayout.lay as lay
import numpy

from check_floorplan import footprint, read_def, read_lef

# Legend entries: label, instances, colour
UNITS = [
    ("u_corr (acq_corr)", ["u_corr"], 0xd62728),
    ("u_fft (acq_fft)", ["u_fft"], 0x1f5fc8),
    ("u_capture (acq_capture)", ["u_capture"], 0xff8c00),
    ("u_sideband (acq_sideband)", ["u_sideband"], 0x2ca02c),
    ("u_replica_gen (acq_replica)", ["u_replica_gen"], 0x9467bd),
    ("u_peak (acq_peak)", ["u_peak"], 0x17becf),
    ("u_seq (acq_seq)", ["u_seq"], 0xe377c2),
    ("memory wrappers", ["u_snapshot", "u_spec_u0", "u_spec_u1", "u_spec_l0", "u_spec_l1",
                         "u_work0", "u_work1", "u_replica", "u_power", "u_code"], 0x8c564b),
    ("top level", [], 0x8a8a8a),
]
TOP = len(UNITS) - 1
MACRO_COLOUR = 0xe9dcc0
FRAME_COLOUR = 0x000000
BACKGROUND = 0xffffff

# Inputs that carry no data of the cell's own unit
UNTRACED_PINS = {"CLK", "clk", "SE"}

BIN_UM = 1.08
WIDTH_PX = 1200
LEGEND_COLUMNS = 3
ROW_UM = 9.0


# ============================================================================
# Units of the cells
# ============================================================================
def is_physical(master):
    return "SPACER" in master["class"] or "WELLTAP" in master["class"]


def named_unit(name):
    head = name.split(".", 1)[0]
    if "." in name:
        for index, (_, instances, _) in enumerate(UNITS):
            if head in instances:
                return index
        return TOP
    if "$" in name:
        return TOP
    return None


def assign_units(design, masters):
    components = design["components"]
    unit = {}
    for name, component in components.items():
        if is_physical(masters[component["master"]]):
            continue
        found = named_unit(name)
        if found is not None:
            unit[name] = found

    driver = {}
    inputs = defaultdict(list)
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            direction = masters[components[component]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver[net] = component
            elif direction == "INPUT" and pin not in UNTRACED_PINS:
                inputs[component].append(net)

    # Breadth first, so that a cell takes the nearest named cell's unit
    pending = deque(name for name in components if name in unit)
    while pending:
        name = pending.popleft()
        for net in inputs[name]:
            source = driver.get(net)
            if source is None or source in unit or is_physical(masters[components[source]["master"]]):
                continue
            unit[source] = unit[name]
            pending.append(source)

    for name, component in components.items():
        if name not in unit and not is_physical(masters[component["master"]]):
            unit[name] = TOP
    return unit


# ============================================================================
# Bins
# ============================================================================
def bin_areas(design, masters, unit):
    die = design["die"]
    columns = int(numpy.ceil((die[2] - die[0]) / BIN_UM))
    rows = int(numpy.ceil((die[3] - die[1]) / BIN_UM))
    areas = numpy.zeros((len(UNITS), rows, columns))
    totals = numpy.zeros(len(UNITS))
    macros = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["origin"] is None:
            sys.exit(f"unit_picture: {name} is not placed")
        box = footprint(component, masters)
        if master["class"].startswith("BLOCK"):
            macros.append(box)
            continue
        if name not in unit:
            continue
        index = unit[name]
        totals[index] += (box[2] - box[0]) * (box[3] - box[1])
        first_column, last_column = int((box[0] - die[0]) / BIN_UM), int((box[2] - die[0]) / BIN_UM)
        first_row, last_row = int((box[1] - die[1]) / BIN_UM), int((box[3] - die[1]) / BIN_UM)
        for row in range(first_row, min(last_row, rows - 1) + 1):
            low = max(box[1], die[1] + row * BIN_UM)
            high = min(box[3], die[1] + (row + 1) * BIN_UM)
            for column in range(first_column, min(last_column, columns - 1) + 1):
                left = max(box[0], die[0] + column * BIN_UM)
                right = min(box[2], die[0] + (column + 1) * BIN_UM)
                if high > low and right > left:
                    areas[index, row, column] += (high - low) * (right - left)
    return areas, totals, macros


# ============================================================================
# Drawing
# ============================================================================
def insert_text(shapes, string, x, y):
    text = db.Text(string, db.Trans(db.Point(x, y)))
    text.valign = db.VAlign.VAlignCenter
    shapes.insert(text)


def draw(design, areas, totals, macros, png, title):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    die = design["die"]

    def micro(value):
        return int(round(value / layout.dbu))

    # Bins, merged along each row
    owner = numpy.where(areas.sum(axis=0) > 0, areas.argmax(axis=0), -1)
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    for row in range(owner.shape[0]):
        column = 0
        while column < owner.shape[1]:
            index = owner[row, column]
            end = column
            while end + 1 < owner.shape[1] and owner[row, end + 1] == index:
                end += 1
            if index >= 0:
                top.shapes(layers[index]).insert(db.Box(
                    micro(die[0] + column * BIN_UM), micro(die[1] + row * BIN_UM),
                    micro(die[0] + (end + 1) * BIN_UM), micro(die[1] + (row + 1) * BIN_UM)))
            column = end + 1

    macro_layer = layout.layer(20, 0)
    frame_layer = layout.layer(21, 0)
    text_layer = layout.layer(22, 0)
    for box in macros:
        top.shapes(macro_layer).insert(db.Box(*(micro(value) for value in box)))
    top.shapes(frame_layer).insert(db.Box(*(micro(value) for value in die)))

    # Legend below the die, with each unit's share of the logic cell area
    entries = [(label, colour, layers[index], f"{100 * totals[index] / totals.sum():.1f}%")
               for index, (label, _, colour) in enumerate(UNITS)]
    entries.append(("SRAM macros", MACRO_COLOUR, macro_layer, ""))
    width = die[2] - die[0]
    column_width = width / LEGEND_COLUMNS
    legend_rows = -(-len(entries) // LEGEND_COLUMNS)
    for position, (label, _, layer, share) in enumerate(entries):
        x = die[0] + (position % LEGEND_COLUMNS) * column_width
        y = die[1] - (position // LEGEND_COLUMNS + 1) * ROW_UM - 2.0
        top.shapes(layer).insert(db.Box(micro(x), micro(y), micro(x + 6.0), micro(y + 5.0)))
        text = f"{label}  {share}" if share else label
        insert_text(top.shapes(text_layer), text, micro(x + 9.0), micro(y + 2.5))
    insert_text(top.shapes(text_layer), title, micro(die[0]), micro(die[3] + 6.0))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    colours = {layer: colour for layer, (_, _, colour) in zip(layers, UNITS)}
    colours[macro_layer] = MACRO_COLOUR
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        layer = layout.layer(properties.source_layer, properties.source_datatype)
        if layer == frame_layer:
            properties.dither_pattern = 1
            properties.frame_color = FRAME_COLOUR
        elif layer == text_layer:
            properties.frame_color = BACKGROUND
            properties.text_color = FRAME_COLOUR
        else:
            properties.fill_color = colours[layer]
            properties.frame_color = FRAME_COLOUR if layer == macro_layer else colours[layer]
            properties.dither_pattern = 0
        properties.width = 1
        view.set_layer_properties(iterator, properties)
        iterator.next()
    for key, value in (("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"), ("text-font", "0"),
                       ("text-color", "#000000"), ("apply-text-trans", "false")):
        view.set_config(key, value)

    low = die[1] - legend_rows * ROW_UM - 6.0
    high = die[3] + 12.0
    margin = 4.0
    box = db.DBox(die[0] - margin, low, die[2] + margin, high)
    height_px = int(round(WIDTH_PX * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(png, WIDTH_PX, height_px)
    return height_px


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    unit = assign_units(design, masters)
    areas, totals, macros = bin_areas(design, masters, unit)
    title = arguments.title or f"siskin_acq cells by unit, {arguments.def_file}"
    height_px = draw(design, areas, totals, macros, arguments.png, title)

    print(f"{'unit':<30} {'cells':>8} {'area_um2':>10} {'share':>7}")
    counts = defaultdict(int)
    for index in unit.values():
        counts[index] += 1
    for index, (label, _, _) in enumerate(UNITS):
        print(f"{label:<30} {counts[index]:>8} {totals[index]:>10.1f} {100 * totals[index] / totals.sum():>6.1f}%")
    print(f"picture {arguments.png}, {WIDTH_PX} x {height_px} px, {len(macros)} macros")


if __name__ == "__main__":
    main()
