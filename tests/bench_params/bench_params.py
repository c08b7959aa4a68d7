#!/usr/bin/env python3
# ============================================================================
# bench_params.py : bench timing for every lane and sample count
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent
KIT_RAM = Path("platforms/asap7/verilog/fakeram7_256x256.v")
BUILD_JOBS = 4

LANES_VALUES = (2, 4, 8)
SAMPLES_VALUES = (4, 8, 16)
REFUSED = ({"ACQ_LANES": 3}, {"ACQ_CORR_SAMPLES": 12})

# A bench built for two lanes judges the four-lane RTL on its counters and
# RESULT timing only. Any other fault, a time-out or a crash fails the check.
LANES_RUN = "test=workload"
TIMING_FAULT = re.compile(r"^BENCH FAIL cycle \d+: .*(beat 3 .*disagrees with the phase lengths|"
                          r"RESULT beat 3 is|R2 )")
ANY_FAULT = re.compile(r"BENCH FAIL|%Error|%Fatal|[Aa]ssertion")

failures = []


def check(ok, message):
    print(f"{'ok  ' if ok else 'FAIL'} {message}")
    if not ok:
        failures.append(message)


def read_table(path):
    rows = [line.split() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]
    names = rows[0]
    table = {}
    for row in rows[1:]:
        values = dict(zip(names, (int(word) for word in row)))
        table[(values["LANES"], values["S"])] = values
    return names, table


def defines(values):
    return [f"+define+{name}={value}" for name, value in values.items()]


# ----------------------------------------------------------------------------
# Derived timing of each allowed build
# ----------------------------------------------------------------------------
def derived(out, table_path):
    names, table = read_table(table_path)
    for lanes in LANES_VALUES:
        for samples in SAMPLES_VALUES:
            label = f"LANES {lanes} S {samples}"
            want = table.get((lanes, samples))
            if want is None:
                check(False, f"{label}: no row in {table_path}")
                continue
            folder = out / f"lanes{lanes}_samples{samples}"
            folder.mkdir(parents=True, exist_ok=True)
            command = ["verilator", "--binary", "-j", str(BUILD_JOBS), "--top-module", "tb_bench_params",
                       "--Mdir", str(folder), "-o", "tb_bench_params", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                       *defines({"ACQ_LANES": lanes, "ACQ_CORR_SAMPLES": samples}),
                       str(ROOT / "tb/acq_bench_pkg.sv"), str(HERE / "tb_bench_params.sv")]
            built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
            if built.returncode != 0:
                check(False, f"{label}: build failed\n{built.stdout[-2000:]}{built.stderr[-2000:]}")
                continue
            ran = subprocess.run([str(folder / "tb_bench_params")], capture_output=True, text=True, timeout=60)
            line = next((text for text in ran.stdout.splitlines() if text.startswith("LANES ")), "")
            words = line.split()
            got = {words[i]: int(words[i + 1]) for i in range(0, len(words) - 1, 2)}
            wrong = [f"{name} {got.get(name)}, table {want[name]}" for name in names if got.get(name) != want[name]]
            check(not wrong, f"{line}" + (f"\n     {'; '.join(wrong)}" if wrong else ""))


# ----------------------------------------------------------------------------
# Values outside the allowed sets
# ----------------------------------------------------------------------------
def bench_sources():
    design = json.loads((ROOT / "design.json").read_text())
    flow_home = os.environ.get("FLOW_HOME", "")
    ram = Path(flow_home) / KIT_RAM
    if not flow_home or not ram.is_file():
        check(False, f"the kit's RAM model is missing ({ram})")
        return None
    sources = [ROOT / name for name in design["files"]]
    sources += sorted((ROOT / "sim" / "cells").glob("*.sv"))
    sources.append(ram)
    sources += [ROOT / name for name in design["bench"]["files"]]
    return design["bench"], [str(path) for path in sources]


# Warnings stay warnings except a user $fatal, so only the bench's own check
# can fail the elaboration. The default build must pass it.
def refused():
    found = bench_sources()
    if found is None:
        return
    bench, sources = found
    for values in ({}, *REFUSED):
        command = ["verilator", "--lint-only", "--timing", "--timescale", bench["timescale"],
                   "--top-module", bench["top"], "-Wno-fatal", "-Werror-USERFATAL", "-Wno-lint", "-Wno-style",
                   *defines(values), *sources]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        fatal = [line.strip() for line in output.splitlines() if line.startswith("%Error-USERFATAL")]
        if not values:
            check(result.returncode == 0 and not fatal, "defaults elaborate"
                  + ("" if result.returncode == 0 else f"\n{output[-2000:]}"))
            continue
        name, value = next(iter(values.items()))
        check(result.returncode != 0 and any(f"{name} is {value}," in line for line in fatal),
              f"{name}={value} refused: " + (fatal[0] if fatal else f"exit {result.returncode}, no $fatal"))


# ----------------------------------------------------------------------------
# Released RTL judged by a two-lane bench
# ----------------------------------------------------------------------------
def wrong_lanes(out):
    design = json.loads((ROOT / "design.json").read_text())
    design["bench"]["defines"] = {**design["bench"].get("defines", {}), "ACQ_LANES": 2}
    out.mkdir(parents=True, exist_ok=True)
    design_file = out / "design_lanes2.json"
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    build = out / "lanes2"
    log = build / "logs" / "test_workload_case_workload_bins2_case2_workload_bins6.log"
    if log.exists():
        log.unlink()
    result = subprocess.run([sys.executable, str(ROOT / "scripts/run_bench.py"), "--design", str(design_file),
                             "--build", str(build), "--only", LANES_RUN], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    if not log.is_file():
        check(False, f"two-lane bench left no log {log}")
        return
    lines = log.read_text().splitlines()
    faults = [line for line in lines if ANY_FAULT.search(line)]
    timing = [line for line in faults if TIMING_FAULT.search(line)]
    others = [line for line in faults if line not in timing and line != f"BENCH FAIL: {len(timing)} errors"]
    for line in timing:
        print(f"     {line}")
    for line in others:
        print(f"     other: {line}")
    check(result.returncode != 0 and timing and not others and f"BENCH FAIL: {len(timing)} errors" in lines,
          f"two-lane bench fails the released RTL on counters and RESULT timing alone ({len(timing)} faults)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--table", default=str(HERE / "derived.txt"), help="hand-worked timing table")
    args = parser.parse_args()
    out = Path(os.path.abspath(args.out))

    print("== derived timing against the table")
    derived(out, args.table)
    print("== refused values")
    refused()
    print("== released RTL against a two-lane bench")
    wrong_lanes(out)

    print(f"{'FAIL' if failures else 'PASS'}: {len(failures)} of the checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
