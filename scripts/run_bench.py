#!/usr/bin/env python3
# ============================================================================
# run_bench.py : build the testbench and run every bench entry
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
KIT_RAM = Path("platforms/asap7/verilog/fakeram7_256x256.v")
BUILD_JOBS = 4

# The kit's model ORs a write into the old word. The copy overwrites it.
ORED_WRITE = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
PLAIN_WRITE = "mem[addr_in] <= wd_in;"

# Lines that Verilator adds after $finish, and figures, are not the verdict.
NOT_VERDICT = re.compile(r"FIGURE |- (Verilator|S i m|.*: Verilog )")
FAULT = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|[Aa]ssertion .* failed")


def fail(message):
    print(f"FAIL: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def corrected_ram():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's fakeram7_256x256 model cannot be found")
    source = Path(flow_home) / KIT_RAM
    if not source.is_file():
        fail(f"missing {source}")
    text = source.read_text()
    if text.count(ORED_WRITE) != 1:
        fail(f"{source}: the ORed write was not found exactly once")
    target = BUILD / "fakeram7_256x256.v"
    target.write_text(text.replace(ORED_WRITE, PLAIN_WRITE))
    return target


def run_name(entry):
    return ",".join(word.lstrip("+") for word in entry.split())


def build(design, bench, swaps):
    sources = [ROOT / name for name in design["files"]]
    sources += sorted((ROOT / "sim" / "cells").glob("*.sv"))
    sources += [ROOT / name for name in bench["files"]]
    for name, copy in swaps.items():
        if ROOT / name not in sources:
            fail(f"--swap names {name}, which is not a bench source")
        sources[sources.index(ROOT / name)] = Path(os.path.abspath(copy))
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing " + " ".join(missing))
    sources.insert(len(design["files"]), corrected_ram())

    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS),
               "--top-module", bench["top"], "--Mdir", str(BUILD / "obj"), "-o", "tb_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for folder in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{ROOT / folder}")
    for name, value in {**design.get("defines", {}), **bench.get("defines", {})}.items():
        command.append(f"+define+{name}={value}")
    command += [str(path) for path in sources]

    log = BUILD / "build.log"
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-30:]))
        fail(f"Verilator build failed, see {log.relative_to(ROOT)}")
    print(f"build {time.monotonic() - start:.1f} s")
    return BUILD / "obj" / "tb_bench"


def verdict(output, returncode):
    if returncode != 0:
        return f"exit status {returncode}"
    faults = [line for line in output.splitlines() if FAULT.search(line)]
    if faults:
        return faults[0].strip()[:160]
    lines = [line.strip() for line in output.splitlines() if line.strip() and not NOT_VERDICT.match(line)]
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is not BENCH PASS"
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", default="", help="run only entries whose name contains this text")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds allowed for one run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start state")
    parser.add_argument("--data", default="", help="run from this folder, which holds its own tests/cases")
    parser.add_argument("--build", default="", help="build folder, build/tb by default")
    parser.add_argument("--design", default="design.json",
                        help="design description to run, relative to the project's root")
    parser.add_argument("--swap", action="append", default=[], metavar="FILE=COPY",
                        help="build with COPY in place of the source FILE, to see a check fail on a changed design")
    args = parser.parse_args()

    global BUILD
    if args.build:
        BUILD = Path(os.path.abspath(args.build))

    design_file = ROOT / args.design
    if not design_file.is_file():
        fail(f"missing {design_file}")
    design = json.loads(design_file.read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    workdir = Path(args.data).resolve() if args.data else ROOT
    for folder in bench.get("data", []):
        if not (workdir / folder).is_dir():
            fail(f"missing {workdir / folder}")
    (BUILD / "logs").mkdir(parents=True, exist_ok=True)
    swaps = dict(item.split("=", 1) for item in args.swap)
    binary = build(design, bench, swaps)

    passed = 0
    failed = 0
    total = 0.0
    for entry in bench["plusargs"]:
        name = run_name(entry)
        if args.only and args.only not in name:
            continue
        command = [str(binary)] + entry.split()
        command += [f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2", f"+period_ns={period}"]
        log = BUILD / "logs" / f"{name.replace('=', '_').replace(',', '_')}.log"
        start = time.monotonic()
        try:
            result = subprocess.run(command, cwd=workdir, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
            problem = verdict(output, result.returncode)
        except subprocess.TimeoutExpired as timeout:
            output = (timeout.stdout or b"").decode(errors="replace") if isinstance(timeout.stdout, bytes) \
                else (timeout.stdout or "")
            problem = f"timed out after {args.timeout:.0f} s"
        elapsed = time.monotonic() - start
        total += elapsed
        log.write_text(output)
        figures = " ".join(line.split(None, 1)[1] for line in output.splitlines() if line.startswith("FIGURE "))
        status = "PASS" if not problem else "FAIL"
        print(f"{name:<48} {elapsed:7.1f} s  {status}  {figures}")
        if problem:
            print(f"    {problem}")
            print(f"    log: {log.relative_to(ROOT)}")
            failed += 1
        else:
            passed += 1

    budget = bench.get("seconds")
    print(f"runs took {total:.1f} s together, budget {budget} s")
    if passed + failed == 0:
        fail("no bench entry matched")
    if budget and not args.only and total > budget:
        print(f"FAIL: runs exceed the budget of {budget} s")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
