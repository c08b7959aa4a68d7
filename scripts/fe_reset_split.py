#!/usr/bin/env python3
# ============================================================================
# fe_reset_split.py : front-end reset split across capture registers
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

from sim_models import ROOT, SimulationError, simulate, write_file_list

BENCH = ROOT / "tests" / "fe_reset_split" / "tb_fe_reset_split.sv"
KIT_RAM = Path("verilog") / "fakeram7_256x256.v"
TIMEOUT = 600

# register held at its old value at the edge where fe_rst_n falls
HELD = {"error_q": [], "read_run_q": ["SPLIT_READ_RUN"], "none": ["SPLIT_NONE"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the RTL copy")
    parser.add_argument("--held", choices=sorted(HELD), required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    files = [ROOT / name for name in design["files"]]
    files += sorted((ROOT / "sim" / "cells").glob("*.sv"))
    files += [Path(args.platform) / KIT_RAM, BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("fe_reset_split: missing " + " ".join(missing))
    write_file_list(out / "files.f", files, HELD[args.held])
    try:
        status, seconds = simulate(args.simulate, "rtl", out / "files.f", "tb_fe_reset_split", out / "sim.log",
                                   TIMEOUT)
    except SimulationError as error:
        sys.exit(f"fe_reset_split: {error}")

    lines = [line for line in (out / "sim.log").read_text(errors="replace").splitlines()
             if "FE-RESET-SPLIT" in line]
    print("\n".join(lines))
    passed = status == 0 and "FE-RESET-SPLIT PASS" in lines
    print(f"fe_reset_split: {'PASS' if passed else 'FAIL'} with {args.held} held, {args.design}, "
          f"{seconds:.0f} s, see {out / 'sim.log'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
