#!/usr/bin/env python3
# ============================================================================
# banned_cells.py : cells barred by kit release 1.1
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys
from pathlib import Path

# Kit release 1.1 bars inverters and buffers below x1 drive in every flavor,
# and every SLVT flip-flop and latch. An SLVT clock gate holds a latch, so
# it is barred too.
BANNED = (
    "INVxp33_ASAP7_75t_*",
    "INVxp67_ASAP7_75t_*",
    "HB1xp67_ASAP7_75t_*",
    "HB2xp67_ASAP7_75t_*",
    "HB3xp67_ASAP7_75t_*",
    "HB4xp67_ASAP7_75t_*",
    "DFF*_ASAP7_75t_SL",
    "SDF*_ASAP7_75t_SL",
    "DHL*_ASAP7_75t_SL",
    "DLL*_ASAP7_75t_SL",
    "ICG*_ASAP7_75t_SL",
)

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
DEF_COMPONENTS = re.compile(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", re.M | re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def fail(message):
    print(f"banned: {message}", file=sys.stderr)
    sys.exit(2)


def is_banned(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in BANNED)


def instances(path):
    """(instance, master) of every cell in a DEF or a Verilog netlist."""
    text = path.read_text()
    if path.suffix == ".def":
        section = DEF_COMPONENTS.search(text)
        if not section:
            fail(f"no COMPONENTS section in {path}")
        found = DEF_COMPONENT.findall(section.group(2))
        if len(found) != int(section.group(1)):
            fail(f"{path} declares {section.group(1)} components, {len(found)} read")
        return found
    return [(m.group(2), m.group(1)) for m in VERILOG_INSTANCE.finditer(text)
            if m.group(1) not in VERILOG_KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path, nargs="?", help="DEF or Verilog netlist")
    parser.add_argument("--list", type=int, default=20, help="banned instances to print")
    parser.add_argument("--patterns", action="store_true", help="print the banned patterns only")
    args = parser.parse_args()

    if args.patterns:
        print(" ".join(BANNED))
        return
    if args.design is None:
        parser.error("a DEF or Verilog netlist is needed")

    if not args.design.is_file():
        fail(f"missing design {args.design}")
    cells = [(name, master) for name, master in instances(args.design) if "_ASAP7_" in master]
    if not cells:
        fail(f"no standard cells in {args.design}")

    banned = [(name, master) for name, master in cells if is_banned(master)]
    by_master = collections.Counter(master for _, master in banned)
    print(f"cells            {len(cells)}")
    print(f"banned           {len(banned)}")
    for master, count in sorted(by_master.items()):
        print(f"  {master:<28} {count}")
    for name, master in banned[:args.list]:
        print(f"banned: {name} ({master})")
    if banned:
        sys.exit(1)


if __name__ == "__main__":
    main()
