#!/usr/bin/env python3
# ============================================================================
# eco3_cones.py : changed register cones of the mended synthesis, as patch
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

import eco_patch as ep

PREFIX = "eco3_"
TAP_CELL = "BUFx2_ASAP7_75t_R"


def plain_name(name):
    return re.sub(r"[^\w]", "_", name)


# ============================================================================
# Cones
# ============================================================================
class Cones:
    """The new netlist's gates between the changed registers and start nets proven equal."""

    def __init__(self, start, new, start_values, new_values, args):
        self.start, self.new, self.args = start, new, args
        self.new_values = new_values
        self.gates, self.mapped, self.inputs = [], {}, {}
        self.refuted = 0
        self.by_value = {}
        self.count = start_values.shape[1] * 64

        # Clock nets, nets that only scan pins read and the ports' own nets
        # are never read.
        excluded = {net for net, driver in start.driver.items() if driver[0] == "port"}
        for net, sinks in start.loads.items():
            pins = [sink[1] for sink in sinks if sink[0] != "port"]
            if any(pin in ("CLK", "GCLK") for pin in pins) or (pins and all(pin in ("SI", "SE") for pin in pins)) \
                    or len(pins) < len(sinks):
                excluded.add(net)
        for net in range(len(start.net_names)):
            if net in excluded or (net not in start.driver and net not in start.sources):
                continue
            if self.switches(start_values[net]):
                self.by_value.setdefault(start_values[net].tobytes(), net)

    def switches(self, value):
        ones = ep.popcount(value)
        return min(ones, self.count - ones) >= self.args.min_ones

    def realize(self, net):
        """Name of a start net equal to the new netlist's NET, or of the cone gate that drives it."""
        if net in self.mapped:
            return self.mapped[net]
        value = self.new_values[net]
        match = None
        if self.switches(value) and (self.args.reuse_internal or net in self.new.sources):
            match = self.by_value.get(value.tobytes())
        # Equal values on the vectors are only a hint: the start net is read
        # once the solver proves it equal.
        if match is not None and ep.prove_equal(self.start, match, self.new, net, self.args.solver,
                                                self.args.sat_timeout)[0] not in ("identical", "proven"):
            self.refuted += 1
            match = None
        if match is not None:
            name = self.start.net_names[match]
            self.inputs[name] = match
            self.mapped[net] = ("start", name)
            return self.mapped[net]
        if net not in self.new.entry_of:
            source = self.new.sources.get(net, ("no driver",))[0]
            raise ep.PatchError(f"{self.new.net_names[net]} ({source}) has no equal in the start netlist")
        _, _, _, index = self.new.entry_of[net]
        master, name, connections = self.new.netlist.instances[index]
        cell = self.new.cells[master]
        self.mapped[net] = ("cone", plain_name(self.new.net_names[net]))
        inputs = {pin: self.realize(self.new.net_ids[connections[pin][0]]) for pin in cell.inputs}
        for pin in cell.outputs:
            if connections.get(pin) and self.new.net_ids[connections[pin][0]] != net:
                raise ep.PatchError(f"{name} has a second output in use")
        output = next(pin for pin in cell.outputs if connections.get(pin))
        self.gates.append((name, master, inputs, output, self.mapped[net]))
        return self.mapped[net]


# ============================================================================
# Outputs
# ============================================================================
def verilog_expression(tree, names):
    code = ep.tree_code(tree, names)
    return code.replace("ONES", "1'b1").replace("ZERO", "1'b0")


def write_cone_rtl(cones, targets, cells, path, map_path):
    """The cones as a module of plain logic, for synthesis against their boundary times."""
    inputs = sorted(cones.inputs)
    port = {name: f"in_{index}" for index, name in enumerate(inputs)}

    def signal(item):
        return port[item[1]] if item[0] == "start" else f"w_{item[1]}"

    lines = ["module eco3_cone ("]
    ports = [f"  input  wire {port[name]}" for name in inputs]
    ports += [f"  output wire out_{index}" for index in range(len(targets))]
    lines.append(",\n".join(ports))
    lines.append(");")
    for _, _, _, _, item in cones.gates:
        lines.append(f"  wire {signal(item)};")
    for _, master, pins, output, item in cones.gates:
        names = {pin: signal(source) for pin, source in pins.items()}
        lines.append(f"  assign {signal(item)} = {verilog_expression(cells[master].functions[output], names)};")
    for index, (_, _, item) in enumerate(targets):
        lines.append(f"  assign out_{index} = {signal(item)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    ports = {"inputs": {port[name]: name for name in inputs},
             "outputs": {f"out_{index}": [register, pin] for index, (register, pin, _) in enumerate(targets)}}
    Path(map_path).write_text(json.dumps(ports, indent=1) + "\n")
    return ports


def taps(lines, start, name, cache):
    """A buffer of its own on a start net, so that new loads leave its start paths as they were."""
    if name not in cache:
        driver = start.driver[start.net_ids[name]]
        near = start.netlist.instances[driver[0]][1]
        tap = f"{PREFIX}tap_{plain_name(name)}"
        tapped = f"{PREFIX}tapped_{plain_name(name)}"
        lines += [f"net     {tapped}", f"cell    {tap} {TAP_CELL} near {near}",
                  f"connect {tap} A {name}", f"connect {tap} Y {tapped}"]
        cache[name] = tapped
    return cache[name]


def cone_patch(start, netlist_path, map_path):
    """Patch lines that place a synthesized cone module between its start nets and registers."""
    cone = ep.Netlist(netlist_path)
    boundary = json.loads(Path(map_path).read_text())
    lines, cache = [], {}
    drivers = {}
    for master, name, connections in cone.instances:
        for pin, bits in connections.items():
            if pin in ("Y", "H", "L"):
                drivers[bits[0]] = name

    def net_of(bit):
        if bit in boundary["inputs"]:
            return taps(lines, start, boundary["inputs"][bit], cache)
        if bit not in drivers:
            raise ep.PatchError(f"{netlist_path}: {bit} has no driver")
        return f"{PREFIX}n_{plain_name(bit)}"

    placed = {port: register for port, (register, _) in boundary["outputs"].items()}
    for master, name, connections in cone.instances:
        output = next(bits[0] for pin, bits in connections.items() if pin in ("Y", "H", "L"))
        lines.append(f"net     {net_of(output)}")
    for master, name, connections in cone.instances:
        instance = f"{PREFIX}c_{plain_name(name)}"
        near = next(iter(boundary["outputs"].values()))[0]
        for pin, bits in connections.items():
            if bits[0] in placed:
                near = placed[bits[0]]
        lines.append(f"cell    {instance} {master} near {near}")
        for pin, bits in connections.items():
            lines.append(f"connect {instance} {pin} {net_of(bits[0])}")
    for port, (register, pin) in boundary["outputs"].items():
        lines.append(f"connect {register} {pin} {net_of(port)}")
    return lines


def extract(args):
    start_netlist, new_netlist = ep.Netlist(args.start), ep.Netlist(args.new)
    aliases = dict(alias.split("=", 1) for alias in args.alias)
    for instance in new_netlist.instances:
        key = ep.register_key(instance[1])
        if key in aliases:
            instance[1] = aliases[key] + instance[1][len(key):]
    used = {instance[0] for netlist in (start_netlist, new_netlist) for instance in netlist.instances}
    cells = ep.read_liberty(args.liberty, used)
    start, new = ep.Model(start_netlist, cells), ep.Model(new_netlist, cells)

    # Changed registers: random vectors, hashing, a SAT sweep and SAT, as
    # the spare patch finder compares them
    finder = ep.Finder(args, log=lambda text: None)
    finder.start, finder.new = start, new
    finder.compare()
    changed = finder.changed
    outside = [key for key in changed if not any(re.fullmatch(pattern.replace("*", ".*"), key)
                                                 for pattern in args.expect)]
    if outside:
        raise ep.PatchError(f"{len(outside)} changed registers outside the expected ones: {outside[:5]}")
    stimulus = ep.Stimulus(ep.WORDS, args.seed, finder.directed)
    start_values, new_values = ep.simulate(start, stimulus), ep.simulate(new, stimulus)

    cones = Cones(start, new, start_values, new_values, args)
    targets = []
    for key in changed:
        index = start.registers[key][0]
        master, name, _ = start.netlist.instances[index]
        targets.append((name, cells[master].data_pin, cones.realize(new.registers[key][1])))
    ports = write_cone_rtl(cones, targets, cells, args.rtl, args.map)
    Path(args.boundary).write_text("".join(f"input {port} {name}\n" for port, name in ports["inputs"].items()) +
                                   "".join(f"output {port} {name} {pin}\n"
                                           for port, (name, pin) in ports["outputs"].items()))
    print(f"eco3_cones: {len(changed)} registers changed, {len(cones.gates)} gates in their cones over "
          f"{len(cones.inputs)} start nets, {cones.refuted} equal on vectors alone and not read")


def patch(args):
    start_netlist = ep.Netlist(args.start)
    cells = ep.read_liberty(args.liberty, {instance[0] for instance in start_netlist.instances})
    lines = cone_patch(ep.Model(start_netlist, cells), args.netlist, args.map)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco3_cones: {sum(line.startswith('cell') for line in lines)} cells placed from {args.netlist}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("extract", help="the cones as a module of plain logic, and their boundary")
    second = commands.add_parser("patch", help="patch lines of the synthesized module")
    for command in (first, second):
        command.add_argument("--start", required=True, help="start netlist after the hand-made patch")
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--map", required=True, help="the module's ports: start nets and registers")
    first.add_argument("--new", required=True, help="synthesized netlist of the mended RTL")
    first.add_argument("--alias", action="append", default=[], metavar="NEW=START",
                       help="register of the new netlist that the start netlist holds under another name")
    first.add_argument("--expect", nargs="+", required=True, help="registers whose data may change")
    first.add_argument("--reuse-internal", action="store_true",
                       help="read start nets inside the cones too, not only register outputs and ports")
    first.add_argument("--rtl", required=True)
    first.add_argument("--boundary", required=True, help="start nets and register pins to time")
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--min-ones", type=int, default=64)
    first.add_argument("--solver", default="z3")
    first.add_argument("--sat-timeout", type=float, default=30.0)
    first.add_argument("--sweeper", default="yosys-abc", help="ABC binary for the SAT sweep")
    first.add_argument("--sweep-timeout", type=float, default=600.0)
    second.add_argument("--netlist", required=True, help="the module after synthesis")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    (extract if args.command == "extract" else patch)(args)


if __name__ == "__main__":
    try:
        main()
    except ep.PatchError as error:
        sys.exit(f"eco3_cones: {error}")
