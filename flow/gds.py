#!/usr/bin/env python3
# ============================================================================
# gds.py : GDS of a routed DEF with the cells' layouts
# ============================================================================
"""Stream DEF and cell layouts into one GDS.

Run as: klayout -zz -rd def=F.def -rd gds=F.gds -rd lefs="A.lef B.lef"
        -rd cells="A.gds B.gds" -rd boxes="MACRO.." -rd lyt=T.lyt -r flow/gds.py
Macros named in boxes have no layout and stay empty cells. KLayout returns
0 after sys.exit, so every fault is raised as an exception.
"""

import pya


class StreamError(Exception):
    pass


names = {key: globals().get(key) for key in ("def", "gds", "lefs", "cells", "boxes", "lyt")}
missing = [key for key, value in names.items() if value is None]
if missing:
    raise StreamError(f"gds: missing -rd {', '.join(missing)}")
boxes = set(names["boxes"].split())

# The technology gives the layer map. Its own LEF list counts from the DEF's
# folder, so the LEF files are named here in full.
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = names["lefs"].split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = names["cells"].split()

layout = pya.Layout()
layout.read(names["def"], options)

# Every standard cell must come from its layout, not from its LEF outline.
top = layout.top_cell()
abstracts = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name not in boxes and (cell.is_ghost_cell() or cell.bbox().empty()):
        abstracts.append(cell.name)
if abstracts:
    raise StreamError(f"gds: {len(abstracts)} cells without a layout, such as {abstracts[:5]}")

layout.write(names["gds"])
print(f"gds: {names['gds']} with {top.child_instances()} instances in {top.name}")
