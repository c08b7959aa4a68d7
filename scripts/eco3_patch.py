#!/usr/bin/env python3
# ============================================================================
# eco3_patch.py : netlist change of the mended ECO, resolved and checked
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


class PatchError(Exception):
    pass


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", name) else f"\\{name} "


# ============================================================================
# Netlist
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.cells = {}
        for statement in self.text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(statement.strip())
            if match:
                master, name, body = match.groups()
                self.cells[plain(name)] = [master, {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}]
        self.new_nets = []
        self.pins = defaultdict(set)
        for name, (_, pins) in self.cells.items():
            for pin, net in pins.items():
                self.pins[net].add((name, pin))

    def pins_on(self, net):
        return sorted(self.pins.get(net, ()))

    def connect(self, name, pin, net):
        old = self.cells[name][1].get(pin)
        if old is not None:
            self.pins[old].discard((name, pin))
        self.cells[name][1][pin] = net
        self.pins[net].add((name, pin))

    def net_of(self, name, pin):
        if name not in self.cells:
            raise PatchError(f"no instance {name}")
        if pin not in self.cells[name][1]:
            raise PatchError(f"{name} has no connected pin {pin}")
        return self.cells[name][1][pin]

    def exists(self, net):
        if not hasattr(self, "names"):
            self.names = {plain(word) for word in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", self.text)}
        return net in self.new_nets or bool(self.pins.get(net)) or net in self.names

    def write(self, path, changed):
        """The changed netlist: changed cells written again, new ones added."""
        parts = []
        for statement in self.text.split(";"):
            words = statement.split(None, 1)
            if words and words[0] == "endmodule":
                break
            match = INSTANCE.match(statement.strip()) if words and words[0] not in KEYWORDS else None
            if match and plain(match.group(2)) in changed:
                continue
            parts.append(statement.rstrip() + ";")
        for net in self.new_nets:
            parts.append(f"\n  wire {escaped(net)};")
        for name in changed:
            master, pins = self.cells[name]
            body = ", ".join(f".{pin}({escaped(net)})" for pin, net in pins.items())
            parts.append(f"\n  {master} {escaped(name)} ({body});")
        parts.append("\nendmodule\n")
        Path(path).write_text("".join(parts))


# ============================================================================
# Patch
# ============================================================================
def reference(netlist, word):
    """A net given by name, or as =INSTANCE/PIN for the net on that pin."""
    if word.startswith("="):
        name, pin = word[1:].rsplit("/", 1)
        return netlist.net_of(plain(name), pin)
    if not netlist.exists(word):
        raise PatchError(f"no net {word}")
    return word


def resolve(netlist, patch, chains):
    """Explicit lines for the layout, and the chain record of the result."""
    lines = []
    added = {}

    def connect(name, pin, net):
        netlist.connect(name, pin, net)
        lines.append(f"connect {name} {pin} {net}")

    for number, raw in enumerate(Path(patch).read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        words = [words[0]] + [word if word.startswith("=") else plain(word) for word in words[1:]]
        try:
            kind, rest = words[0], words[1:]
            if kind == "cell":
                name, master, _, near = rest
                if name in netlist.cells:
                    raise PatchError(f"instance {name} exists already")
                netlist.net_of(near, next(iter(netlist.cells[near][1])))
                netlist.cells[name] = [master, {}]
                added[name] = master
                lines.append(f"cell {name} {master} {near}")
            elif kind == "spare":
                name, master = rest
                group = re.fullmatch(r"spare_(\d+)_\d+", name)
                if not group or name not in netlist.cells or netlist.cells[name][0] != master:
                    raise PatchError(f"{name} is no spare {master}")
                low = f"spare_{group.group(1)}_low"
                if any(net != low for net in netlist.cells[name][1].values()):
                    raise PatchError(f"spare {name} is in use")
                added[name] = master
                lines.append(f"spare {name} {master}")
            elif kind == "net":
                if netlist.exists(rest[0]):
                    raise PatchError(f"net {rest[0]} exists already")
                netlist.new_nets.append(rest[0])
                lines.append(f"net {rest[0]}")
            elif kind == "connect":
                name, pin, word = rest
                if name not in netlist.cells:
                    raise PatchError(f"no instance {name}")
                if name not in added and pin not in netlist.cells[name][1]:
                    raise PatchError(f"{name} has no connected pin {pin}")
                connect(name, pin, reference(netlist, word))
            elif kind == "loads":
                old, new = reference(netlist, rest[0]), reference(netlist, rest[1])
                moved = [(name, pin) for name, pin in netlist.pins_on(old)
                         if pin not in OUTPUT_PINS and pin != "SI"]
                if not moved:
                    raise PatchError(f"{old} has no load to move")
                for name, pin in moved:
                    connect(name, pin, new)
            elif kind == "chain":
                name, _, before = rest
                joined = chain_insert(chains, name, before)
                previous_net = netlist.net_of(before, "QN")
                followers = [(cell, pin) for cell, pin in netlist.pins_on(previous_net) if pin == "SI"]
                if len(followers) != 1 or followers[0][0] != joined:
                    raise PatchError(f"the scan input behind {before} is {followers}, the record gives {joined}")
                connect(name, "SI", previous_net)
                connect(joined, "SI", netlist.net_of(name, "QN"))
            else:
                raise PatchError(f"unknown kind {kind}")
        except (PatchError, ValueError, StopIteration, KeyError) as error:
            raise PatchError(f"{patch}:{number}: {error}") from error

    # Every new net has exactly one driver and a load; no added pin is open.
    for net in netlist.new_nets:
        pins = netlist.pins_on(net)
        drivers = [pin for pin in pins if pin[1] in OUTPUT_PINS]
        if len(drivers) != 1 or len(pins) < 2:
            raise PatchError(f"new net {net} has {len(drivers)} drivers and {len(pins)} pins")
    for name in added:
        pins = netlist.cells[name][1]
        if len(pins) < 2 or any(net.startswith("spare_") and net.endswith("_low") for net in pins.values()):
            raise PatchError(f"new or spare cell {name} is not connected in full")
    return lines


def chain_insert(chains, name, before):
    """Puts NAME behind BEFORE in its chain; returns the cell after it."""
    for chain in chains["chains"]:
        cells = [plain(cell) for cell in chain["cells"]]
        if before in cells:
            place = cells.index(before) + 1
            if place == len(cells):
                raise PatchError(f"{before} ends its chain")
            chain["cells"].insert(place, name)
            chain["length"] += 1
            chain["inversions"] += 1
            return cells[place]
    raise PatchError(f"{before} is on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--chains", required=True, help="scan chain record of the start layout")
    parser.add_argument("--out", required=True, help="explicit patch for the layout step")
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--netlist-out", help="the start netlist with the patch applied")
    args = parser.parse_args()

    netlist = Netlist(args.start)
    chains = json.loads(Path(args.chains).read_text())
    try:
        lines = resolve(netlist, args.patch, chains)
    except PatchError as error:
        sys.exit(f"eco3_patch: {error}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    Path(args.chains_out).write_text(json.dumps(chains, indent=1) + "\n")
    if args.netlist_out:
        netlist.write(args.netlist_out, sorted({line.split()[1] for line in lines if line.split()[0] in ("cell", "connect")}))
    counts = defaultdict(int)
    for line in lines:
        counts[line.split()[0]] += 1
    print(f"eco3_patch: {counts['cell']} cells, {counts['net']} nets, {counts['connect']} pins connected")


if __name__ == "__main__":
    main()
