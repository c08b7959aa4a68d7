#!/usr/bin/env python3
# ============================================================================
# eco2_layout_patch.py : spare-gate patch as plain lines for layout
# ============================================================================
"""Check a patch.json and write it as plain lines that a layout script reads.

Usage: eco2_layout_patch.py PATCH.json --start START.def --out PATCH.txt
                            [--move FROM:TO ..] [--buffer INSTANCE:NET[:PIN,..] ..]

Lines: 'net NAME', 'gate INSTANCE CELL', 'input INSTANCE PIN NET',
'output INSTANCE PIN NET', 'register INSTANCE PIN OLD_NET NEW_NET', 'cut NET'
and 'buffer INSTANCE NET [PIN..]'. The layout tool's Tcl has no JSON reader,
hence this step.

A move puts a gate of the patch on a spare of the same cell in another
group, whose own tie then takes the gate's tied inputs. A buffer is a spare
that the layout puts on a net of the patch where a long wire would be too
slow: it takes over the loads that the patch gave the net, or those of
them that are named, and the net's other loads stay. Its output net is named eco2_INSTANCE, so buffers can
follow one another.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path


class PatchError(Exception):
    pass


def name(value, what):
    if not isinstance(value, str) or not value or any(c.isspace() for c in value):
        raise PatchError(f"{what}: bad name {value!r}")
    return value


def pins(entry, key, what):
    found = entry.get(key)
    if not isinstance(found, dict) or not found:
        raise PatchError(f"{what}: '{key}' must map pins to nets")
    return [(name(pin, what), name(net, what)) for pin, net in found.items()]


SPARE = re.compile(r"^spare_(\d+)_(\d+)$")


def move_gates(gates, moves):
    """Gates of the patch put on other spares, as FROM:TO."""
    targets = {}
    for move in moves:
        source, _, target = move.partition(":")
        found = [SPARE.match(name(source, "move")), SPARE.match(name(target, "move"))]
        if not all(found):
            raise PatchError(f"move {move}: both ends must be spare gates")
        if found[0].group(2) != found[1].group(2):
            raise PatchError(f"move {move}: a spare of another kind")
        targets[source] = (target, found[0].group(1), found[1].group(1))
    # Moves apply together, so two gates can trade places.
    staying = {gate.get("instance") for gate in gates} - set(targets)
    chosen = [target for target, _, _ in targets.values()]
    for target in chosen:
        if target in staying or chosen.count(target) > 1:
            raise PatchError(f"move to {target}: that spare is taken")
    for gate in gates:
        if gate.get("instance") not in targets:
            continue
        target, old_group, new_group = targets.pop(gate["instance"])
        gate["instance"] = target
        gate["inputs"] = {pin: f"spare_{new_group}_low" if net == f"spare_{old_group}_low" else net
                          for pin, net in gate.get("inputs", {}).items()}
    if targets:
        raise PatchError(f"move of {', '.join(targets)}: no such gate in the patch")


def convert(patch, start, buffers, moves):
    for key in ("start", "changed_registers", "gates", "new_nets"):
        if key not in patch:
            raise PatchError(f"no '{key}'")
    if os.path.normpath(patch["start"]) != os.path.normpath(start):
        raise PatchError(f"patch starts from {patch['start']}, the layout from {start}")

    lines = []
    new_nets = [name(net, "new_nets") for net in patch["new_nets"]]
    if len(set(new_nets)) != len(new_nets):
        raise PatchError("a new net is named twice")
    lines += [f"net {net}" for net in new_nets]

    instances = set()
    driven = []
    move_gates(patch["gates"], moves)
    for gate in patch["gates"]:
        instance = name(gate.get("instance"), "gate")
        if instance in instances:
            raise PatchError(f"gate {instance} is listed twice")
        instances.add(instance)
        lines.append(f"gate {instance} {name(gate.get('cell'), instance)}")
        lines += [f"input {instance} {pin} {net}" for pin, net in pins(gate, "inputs", instance)]
        outputs = pins(gate, "output", instance)
        lines += [f"output {instance} {pin} {net}" for pin, net in outputs]
        driven += [net for _, net in outputs]
    if len(set(driven)) != len(driven):
        raise PatchError("a net is driven by two gates")

    for register in patch["changed_registers"]:
        instance = name(register.get("name"), "register")
        fields = [name(register.get(key), instance) for key in ("pin", "old_net", "new_net")]
        lines.append(f"register {instance} {' '.join(fields)}")

    for cut in patch.get("cuts", []):
        net = cut.get("net") if isinstance(cut, dict) else cut
        lines.append(f"cut {name(net, 'cuts')}")

    for buffer in buffers:
        instance, _, rest = buffer.partition(":")
        net, _, loads = rest.partition(":")
        if name(instance, "buffer") in instances:
            raise PatchError(f"buffer {instance} is a gate of the patch")
        instances.add(instance)
        loads = [name(load, instance) for load in loads.split(",") if load]
        lines.append(" ".join(["buffer", instance, name(net, instance), *loads]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare-gate patch as plain lines")
    parser.add_argument("patch")
    parser.add_argument("--start", required=True, help="DEF that the layout starts from")
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", action="append", default=[], help="gate put on another spare, FROM:TO")
    parser.add_argument("--buffer", action="append", default=[], help="spare buffer INSTANCE:NET[:PIN,..]")
    args = parser.parse_args()
    try:
        patch = json.loads(Path(args.patch).read_text())
        if not isinstance(patch, dict):
            raise PatchError("not a JSON object")
        lines = convert(patch, args.start, args.buffer, args.move)
    except (OSError, ValueError, AttributeError, PatchError) as error:
        print(f"eco2_layout_patch: {args.patch}: {error}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"eco2_layout_patch: {len(patch['gates'])} gates, {len(patch['changed_registers'])} registers, "
          f"{len(patch['new_nets'])} new nets, {len(args.move)} moved, {len(args.buffer)} buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
