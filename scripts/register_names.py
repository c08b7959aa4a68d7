#!/usr/bin/env python3
# ============================================================================
# register_names.py : register table names matched to a netlist
# ============================================================================
"""Rename the register instances of synthesis tables to a netlist's names.

Each table row holds the source register, its fate and its instance, tab
separated. A kept register whose instance is missing from the netlist takes
the netlist's instance of the same stem (the name before the first '$'),
where exactly one exists, or, for a stem given as OLD=NEW, the instance of
stem NEW. The tables are rewritten in place.
Usage: register_names.py NETLIST TABLE.. [--alias OLD=NEW]..
"""

import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)


def netlist_instances(path):
    names = set()
    for match in INSTANCE.finditer(Path(path).read_text()):
        names.add(match.group(1).lstrip("\\"))
    return names


def stem(name):
    return name.split("$", 1)[0]


def main():
    words = sys.argv[1:]
    aliases = {}
    while "--alias" in words:
        index = words.index("--alias")
        old, _, new = words[index + 1].partition("=")
        aliases[old] = new
        del words[index:index + 2]
    if len(words) < 2:
        sys.exit("usage: register_names.py NETLIST TABLE.. [--alias OLD=NEW]..")
    instances = netlist_instances(words[0])
    by_stem = defaultdict(list)
    for name in instances:
        if "$" in name:
            by_stem[stem(name)].append(name)

    renamed = {}
    for table in words[1:]:
        path = Path(table)
        lines = path.read_text().split("\n")
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if len(fields) < 3 or fields[1] != "kept" or fields[2] in instances:
                continue
            matches = by_stem.get(aliases.get(stem(fields[2]), stem(fields[2])), [])
            if len(matches) != 1:
                continue
            renamed[fields[2]] = matches[0]
            fields[2] = matches[0]
            lines[index] = "\t".join(fields)
        path.write_text("\n".join(lines))

    print(f"register names: {len(renamed)} renamed to the netlist's")
    for old, new in sorted(renamed.items()):
        print(f"  {old} -> {new}")


if __name__ == "__main__":
    main()
