#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cell count and area of each unit
# ============================================================================
"""Summarize a hierarchical cell report: for each kept module, its own cells
and area, and the instances of it; the top's own cells are the glue logic
and memory wrappers."""

import re
import sys
from pathlib import Path


def main():
    text = Path(sys.argv[1]).read_text()
    rows = []
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        name = block.split(" ===", 1)[0].strip()
        cells = re.search(r"^\s*(\d+)\s+([\d.]+)\s+cells", block, re.M)
        if cells:
            rows.append((name, int(cells.group(1)), float(cells.group(2))))
    if not rows:
        sys.exit("unit_cells: no module in the report")
    print(f"{'module':<24} {'cells':>8} {'area_um2':>10}")
    for name, count, area in rows:
        print(f"{name:<24} {count:>8} {area:>10.1f}")


if __name__ == "__main__":
    main()
