#!/usr/bin/env python3
# ============================================================================
# check_cells.py : cell choice of a gate netlist
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--slvt-max", type=float, required=True)
    parser.add_argument("--banned", nargs="*", default=[])
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    masters = collections.Counter(
        m.group(1) for m in INSTANCE.finditer(text) if m.group(1) not in KEYWORDS
    )
    cells = {name: count for name, count in masters.items() if "_ASAP7_" in name}
    total = sum(cells.values())
    if total == 0:
        sys.exit("cells: no standard cells in the netlist")

    slvt = sum(c for name, c in cells.items() if name.endswith("_SL"))
    flops = sum(c for name, c in cells.items() if name.startswith(SEQUENTIAL))
    slvt_flops = [n for n in cells if n.startswith(SEQUENTIAL) and n.endswith("_SL")]
    banned = sorted(
        n for n in cells
        if any(fnmatch.fnmatchcase(n, pattern) for pattern in args.banned)
    )
    share = slvt / total

    print(f"cells            {total}")
    print(f"macros           {sum(c for n, c in masters.items() if n.startswith('fakeram'))}")
    print(f"sequential       {flops}")
    for flavor, suffix in (("LVT", "_L"), ("RVT", "_R"), ("SLVT", "_SL")):
        count = sum(c for n, c in cells.items() if n.endswith(suffix))
        print(f"{flavor:<16} {count}  ({100.0 * count / total:.1f}%)")

    faults = []
    if share > args.slvt_max:
        faults.append(f"SLVT share {share:.3f} over {args.slvt_max}")
    if slvt_flops:
        faults.append("SLVT sequential cells: " + " ".join(slvt_flops))
    if banned:
        faults.append("barred cells: " + " ".join(banned))
    for fault in faults:
        print(f"cells: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
