#!/usr/bin/env python3
# ============================================================================
# four_state.py : reset check of RTL or netlist in four states
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

from sim_models import ROOT, SimulationError, gate_models, simulate, write_file_list

BENCH = ROOT / "tests" / "four_state" / "tb_four_state.sv"
KIT_RAM = Path("verilog") / "fakeram7_256x256.v"
TIMEOUT = 600


def rtl_files(design, rtl_dir, platform):
    """The design's files, taken from rtl_dir where one is given."""
    files = []
    for name in design["files"]:
        path = Path(rtl_dir) / Path(name).name if rtl_dir else ROOT / name
        files.append(path)
    files += sorted((ROOT / "sim" / "cells").glob("*.sv"))
    files.append(Path(platform) / KIT_RAM)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--rtl-dir", help="folder holding a copy of the design's files")
    parser.add_argument("--netlist", help="run this netlist instead of the RTL")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            mode = "gate"
            defines = ["GATE_LEVEL"]
            files = gate_models(args.platform, out / "models") + [Path(args.netlist)]
        else:
            mode = "rtl"
            defines = []
            files = rtl_files(json.loads(Path(args.design).read_text()), args.rtl_dir, args.platform)
        files.append(BENCH)
        missing = [str(path) for path in files if not Path(path).is_file()]
        if missing:
            sys.exit("four_state: missing " + " ".join(missing))
        write_file_list(out / "files.f", files, defines)
        status, seconds = simulate(args.simulate, mode, out / "files.f", "tb_four_state", out / "sim.log", TIMEOUT)
    except SimulationError as error:
        sys.exit(f"four_state: {error}")

    lines = [line for line in (out / "sim.log").read_text(errors="replace").splitlines() if "FOUR-STATE" in line]
    print("\n".join(lines))
    passed = status == 0 and any(line.startswith("FOUR-STATE PASS") for line in lines)
    source = args.netlist or (args.rtl_dir or "RTL")
    print(f"four_state: {'PASS' if passed else 'FAIL'} on {source} in {seconds:.0f} s, see {out / 'sim.log'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
