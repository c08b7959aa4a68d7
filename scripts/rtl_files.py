#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL file list of design.json
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    missing = [name for name in design["files"] if not Path(name).is_file()]
    if missing:
        sys.exit("missing RTL: " + " ".join(missing))
    print("\n".join(design["files"]))


if __name__ == "__main__":
    main()
