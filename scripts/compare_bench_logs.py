#!/usr/bin/env python3
# ============================================================================
# compare_bench_logs.py : bench logs of two runs, line by line
# ============================================================================
"""Compare the bench logs of two runs of the same bench.

Every log of the first folder must have a partner of the same name in the
second, with the same lines. The simulator's own closing lines (run time,
speed, the source path of $finish) are left out. A log named with --grows
may instead keep all lines of the first up to its verdict and add lines
before its own verdict; after the verdict, the sign-off command's counts of
clock edges and reset times may differ in it. The folders are searched recursively for *.log, so
a sign-off's bench and gatesim folders can be given as they are.
"""

import argparse
import re
import sys
from pathlib import Path

SIMULATOR_LINE = re.compile(r"^- (Verilator: |S i m u l a t i o n|.*: Verilog \$finish)")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)")

# The sign-off command's own lines after the verdict count the run's clock
# edges and reset times, which a grown run changes.
SIGNOFF_COUNT = re.compile(r"^SIGNOFF (clock|reset) ")


def bench_lines(path):
    return [line for line in path.read_text(errors="replace").splitlines() if not SIMULATOR_LINE.match(line)]


def body(lines):
    for index, line in enumerate(lines):
        if VERDICT.match(line):
            return lines[:index], lines[index:]
    return None, None


def compare(old, new, grows):
    if old == new:
        return "same", ""
    if not grows:
        return "differs", first_difference(old, new)
    old_body, old_tail = body(old)
    new_body, new_tail = body(new)
    if old_body is None or new_body is None:
        return "differs", "no BENCH verdict line"
    if new_body[:len(old_body)] != old_body:
        return "differs", first_difference(old_body, new_body)
    old_tail = [line for line in old_tail if not SIGNOFF_COUNT.match(line)]
    new_tail = [line for line in new_tail if not SIGNOFF_COUNT.match(line)]
    if old_tail != new_tail:
        return "differs", "the lines from the verdict on differ"
    return "grows", f"{len(new_body) - len(old_body)} lines added"


def first_difference(old, new):
    for number, (a, b) in enumerate(zip(old, new), start=1):
        if a != b:
            return f"line {number}: '{a}' / '{b}'"
    return f"{len(old)} / {len(new)} lines"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old", type=Path)
    parser.add_argument("new", type=Path)
    parser.add_argument("--grows", action="append", default=[],
                        help="text in the name of a log that may gain lines before its verdict")
    args = parser.parse_args()

    old_logs = {path.relative_to(args.old): path for path in sorted(args.old.rglob("*.log"))}
    new_logs = {path.relative_to(args.new): path for path in sorted(args.new.rglob("*.log"))}
    old_logs = {name: path for name, path in old_logs.items() if name.name.startswith(("run.", "test_"))}
    new_logs = {name: path for name, path in new_logs.items() if name.name.startswith(("run.", "test_"))}
    if not old_logs:
        print(f"FAIL: no bench logs in {args.old}")
        return 1

    faults = 0
    counts = {"same": 0, "grows": 0}
    for name, path in old_logs.items():
        if name not in new_logs:
            print(f"FAIL  {name}: missing in {args.new}")
            faults += 1
            continue
        grows = any(text in str(name) for text in args.grows)
        verdict, detail = compare(bench_lines(path), bench_lines(new_logs[name]), grows)
        if verdict == "differs":
            print(f"FAIL  {name}: {detail}")
            faults += 1
        else:
            counts[verdict] += 1
            if verdict == "grows":
                print(f"grows {name}: {detail}")
    for name in sorted(set(new_logs) - set(old_logs)):
        print(f"new   {name}")

    print(f"{len(old_logs)} logs compared: {counts['same']} the same, {counts['grows']} grown at the end, "
          f"{faults} faults, {len(set(new_logs) - set(old_logs))} new")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
