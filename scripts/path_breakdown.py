#!/usr/bin/env python3
# ============================================================================
# path_breakdown.py : cell, wire and layer shares of reported paths
# ============================================================================
"""Splits each path of a timing report into cell and wire delay, and gives
the routed length of its nets on each layer from the DEF."""

import argparse
import re
import sys
from collections import defaultdict

PIN_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+){1,3}(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$")
NET_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[\d.]+\s+)*(\S+)\s+\(net\)$")


def read_paths(report):
    paths, current = [], None
    for line in open(report):
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].strip(), "end": "", "cells": 0.0,
                       "wires": 0.0, "nets": [], "slack": None, "stages": 0}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
            current = None
        elif "data arrival time" in line:
            current["arrival_done"] = True
        elif current.get("arrival_done"):
            continue
        elif (match := NET_LINE.match(line)):
            current["nets"].append(match.group(1))
        elif (match := PIN_LINE.match(line)):
            delay, pin, cell = float(match.group(1)), match.group(3), match.group(4)
            if cell in ("in", "out"):
                continue
            if re.search(r"/(Y|QN|Q|CON|SN|GCLK|rd_out\[\d+\])$", pin):
                current["cells"] += delay
                current["stages"] += 1
            else:
                current["wires"] += delay
    return paths


def layer_lengths(def_file, wanted):
    lengths = defaultdict(lambda: defaultdict(float))
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        if name not in wanted:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d)((?: \( [^)]*\))+)", block):
            coords = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points)
            last = None
            for x, y in coords:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last:
                    lengths[name][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    for report in args.reports:
        paths = [path for path in read_paths(report) if path["slack"] is not None]
        if not paths:
            sys.exit(f"path_breakdown: no path with a slack in {report}")
        paths = sorted(paths, key=lambda path: path["slack"])[:args.count]
        wanted = {net for path in paths for net in path["nets"]}
        lengths = layer_lengths(args.def_file, wanted)
        print(f"== {report}")
        for path in paths:
            layers = defaultdict(float)
            for net in path["nets"]:
                for layer, length in lengths[net].items():
                    layers[layer] += length
            total = sum(layers.values())
            shares = ", ".join(f"{layer} {length:.0f}" for layer, length in sorted(layers.items()))
            print(f"start   {path['start']}")
            print(f"end     {path['end']}")
            print(f"slack   {path['slack']:.1f} ps, {path['stages']} cells")
            print(f"delay   cells {path['cells']:.1f} ps, wires {path['wires']:.1f} ps")
            print(f"wire    {total:.0f} um ({shares})")
            print()


if __name__ == "__main__":
    main()
