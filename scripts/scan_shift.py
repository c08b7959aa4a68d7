#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift a pattern through every scan chain
# ============================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

from sim_models import ROOT, SimulationError, gate_models, simulate, write_file_list

BENCH = ROOT / "tests" / "scan" / "tb_scan_shift.sv"
PORTS = 16
EXTRA_BITS = 64
MIN_COMPARED = 32
SEED = 7
TIMEOUT = 600
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


# ============================================================================
# Netlist
# ============================================================================
def plain(name):
    """A net or instance name without Verilog or DEF escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Drivers of the nets that scan paths can run through."""
    drivers = {}
    scan_inputs = {}
    for statement in Path(path).read_text().split(";"):
        statement = statement.strip()
        if statement.startswith("assign"):
            target, source = statement[len("assign"):].split("=", 1)
            drivers[plain(target)] = ("assign", None, plain(source))
            continue
        words = statement.split(None, 1)
        if not words or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, instance, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net}
        instance = plain(instance)
        if master.startswith("SDFH") and "QN" in pins:
            drivers[pins["QN"]] = ("flop", instance, None)
            scan_inputs[instance] = pins.get("SI")
        elif master.startswith(BUFFERS + INVERTERS) and "Y" in pins:
            kind = "inverter" if master.startswith(INVERTERS) else "buffer"
            drivers[pins["Y"]] = (kind, instance, pins.get("A"))
    return drivers, scan_inputs


def trace_back(drivers, net):
    """The flop or port behind a scan net, and the inverters on the way."""
    inverters = 0
    for _ in range(100):
        kind, instance, source = drivers.get(net, (None, None, None))
        if kind == "flop":
            return instance, inverters
        if kind in ("assign", "buffer", "inverter"):
            inverters += kind == "inverter"
            net = source
            continue
        return net, inverters
    return None, inverters


def trace_chain(drivers, scan_inputs, chain):
    """Flops from scan_in to scan_out as wired, and all inverting stages."""
    cells = []
    inverting = 0
    start, inverters = trace_back(drivers, chain["scan_out"])
    while start in scan_inputs and len(cells) <= 100000:
        cells.append(start)
        inverting += inverters + 1
        start, inverters = trace_back(drivers, scan_inputs[start])
    inverting += inverters
    reached = start == chain["scan_in"]
    return list(reversed(cells)), inverting, reached, start


# ============================================================================
# Simulation
# ============================================================================
def port_bit(name):
    return int(re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name).group(1))


def write_stimulus(path, chains, cycles):
    generator = random.Random(SEED)
    patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    with path.open("w") as handle:
        for cycle in range(cycles):
            word = ["0"] * PORTS
            for chain in chains:
                word[PORTS - 1 - port_bit(chain["scan_in"])] = str(patterns[chain["index"]][cycle])
            handle.write("".join(word) + "\n")
    return patterns


def length_seen(samples, pattern, parity):
    """The delay after which scan_out repeats the pattern, or None.

    Sample c is taken after rising edge c + 1, so a chain of n flops gives
    bit c + 1 - n of the pattern there."""
    cycles = len(samples)
    for delay in range(1, cycles - MIN_COMPARED + 2):
        if all(samples[c] == str(pattern[c + 1 - delay] ^ parity) for c in range(delay - 1, cycles)):
            return delay
    return None


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, BENCH):
        if not Path(path).is_file():
            sys.exit(f"scan_shift: missing {path}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    record = json.loads(Path(args.chains).read_text())
    chains = sorted(record["chains"], key=lambda chain: chain["index"])
    ports = [port_bit(chain[end]) for chain in chains for end in ("scan_in", "scan_out")]
    if any(not 0 <= bit < PORTS for bit in ports):
        sys.exit(f"scan_shift: the record names a port beyond the {PORTS} scan ports")
    drivers, scan_inputs = read_netlist(args.netlist)
    if not scan_inputs:
        sys.exit(f"scan_shift: no scan flops in {args.netlist}")

    # Chains as wired in the netlist
    wired = {}
    chained = set()
    for chain in chains:
        cells, inverting, reached, end = trace_chain(drivers, scan_inputs, chain)
        chained.update(cells)
        recorded = [plain(name) for name in chain["cells"]]
        problems = []
        if not reached:
            problems.append(f"trace stops at {end} after {len(cells)} flops")
        elif cells != recorded:
            problems.append("order differs from the record")
        if chain["length"] != len(recorded):
            problems.append(f"record gives length {chain['length']} for {len(recorded)} cells")
        if reached and record.get("stage_inverts") and chain["inversions"] % 2 != inverting % 2:
            problems.append(f"record gives {chain['inversions']} inversions, netlist {inverting}")
        wired[chain["index"]] = (len(cells) if reached else None, inverting, problems)

    # Stimulus, file list and run
    cycles = max([chain["length"] for chain in chains] + [n or 0 for n, _, _ in wired.values()]) + EXTRA_BITS
    patterns = write_stimulus(out / "stimulus.txt", chains, cycles)
    trace = out / "trace.txt"
    trace.unlink(missing_ok=True)
    try:
        files = gate_models(args.platform, out / "models") + [Path(args.netlist), BENCH]
        plusargs = [f"stimulus={(out / 'stimulus.txt').resolve()}", f"trace={trace.resolve()}", f"cycles={cycles}"]
        write_file_list(out / "files.f", files, plusargs=plusargs)
        status, seconds = simulate(args.simulate, "gate", out / "files.f", "tb_scan_shift", out / "sim.log", TIMEOUT)
    except SimulationError as error:
        sys.exit(f"scan_shift: {error}")
    lines = trace.read_text().split() if trace.is_file() else []
    if status != 0 or len(lines) != cycles:
        sys.exit(f"scan_shift: simulation failed (exit {status}, {len(lines)} of {cycles} cycles), see {out / 'sim.log'}")

    # Report
    print(f"{'chain':>5} {'clock':<7} {'record':>7} {'netlist':>7} {'seen':>6} {'inverting':>9}  result")
    results = []
    for chain in chains:
        index = chain["index"]
        length, inverting, problems = wired[index]
        samples = [line[PORTS - 1 - port_bit(chain["scan_out"])] for line in lines]
        seen = length_seen(samples, patterns[index], inverting % 2)
        unknown = sum(1 for sample in samples[chain["length"] - 1:] if sample not in "01")
        if unknown:
            problems = problems + [f"{unknown} unknown bits after the chain length"]
        if seen is None:
            problems = problems + ["scan_out never repeats the pattern"]
        elif seen != chain["length"]:
            problems = problems + [f"pattern returns after {seen} cycles"]
        verdict = "PASS" if not problems else "FAIL"
        print(f"{index:>5} {chain['clock']:<7} {chain['length']:>7} {str(length):>7} {str(seen):>6} "
              f"{inverting:>9}  {verdict}  {'; '.join(problems)}")
        results.append({"index": index, "clock": chain["clock"], "record": chain["length"],
                        "netlist": length, "seen": seen, "inverting": inverting, "problems": problems})

    (out / "results.json").write_text(json.dumps({"netlist": str(args.netlist), "cycles": cycles,
                                                  "seconds": round(seconds, 1), "chains": results}, indent=1))
    failed = sum(1 for result in results if result["problems"])
    print(f"scan_shift: {len(results) - failed} chains pass, {failed} fail; {cycles} cycles in {seconds:.0f} s")
    unchained = len(set(scan_inputs) - chained)
    if unchained:
        print(f"scan_shift: {unchained} scan flops of the netlist lie on no chain")
    sys.exit(1 if failed or unchained else 0)


if __name__ == "__main__":
    main()
