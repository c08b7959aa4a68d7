#!/usr/bin/env python3
# ============================================================================
# eco_sources.py : patched copies of the RTL and bench
# ============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"eco_sources: {message}", file=sys.stderr)
    sys.exit(1)


def apply_patch(folder, patch):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                             "-d", str(folder), "-i", str(Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        fail(f"{patch} does not apply cleanly:\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copies, under the project's root")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, with paths a/rtl/..., a/tb/...")
    parser.add_argument("--add-run", action="append", default=[], help="plusargs of a bench run to add")
    parser.add_argument("--bench-define", action="append", default=[], help="NAME=VALUE for the bench")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    try:
        prefix = out.relative_to(ROOT)
    except ValueError:
        fail(f"{args.out} is not under {ROOT}")
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]

    # Copies
    if out.exists():
        shutil.rmtree(out)
    for name in design["files"] + bench["files"]:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / name, target)
    for patch in args.patch:
        apply_patch(out, patch)

    # Design description of the copies
    design["files"] = [str(prefix / name) for name in design["files"]]
    bench["files"] = [str(prefix / name) for name in bench["files"]]
    for run in args.add_run:
        if run in bench["plusargs"]:
            fail(f"run '{run}' is already in the bench")
        bench["plusargs"].append(run)
    for define in args.bench_define:
        name, equals, value = define.partition("=")
        if not name or not equals:
            fail(f"bench define '{define}' is not NAME=VALUE")
        bench.setdefault("defines", {})[name] = value
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(design['files'])} design and {len(bench['files'])} bench files in {prefix}, "
          f"{len(args.patch)} patches, {len(bench['plusargs'])} runs, {len(bench.get('defines', {}))} bench defines")


if __name__ == "__main__":
    main()
