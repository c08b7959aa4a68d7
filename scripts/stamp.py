#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a build step's inputs
# ============================================================================
"""Write a checksum of the given files' contents and values to STAMP.

The stamp is rewritten only when the checksum changes, so make redoes a step
when the content of its inputs changes and never for a newer date alone.
Usage: stamp.py STAMP FILE.. [-- VALUE..]
"""

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP FILE.. [-- VALUE..]")
    stamp = Path(sys.argv[1])
    words = sys.argv[2:]
    files, values = words, []
    if "--" in words:
        split = words.index("--")
        files, values = words[:split], words[split + 1:]

    digest = hashlib.sha256()
    lines = []
    for name in files:
        path = Path(name)
        if path.is_dir():
            members = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            members = [path]
        else:
            sys.exit(f"stamp: missing input {name}")
        for member in members:
            file_digest = hashlib.sha256(member.read_bytes()).hexdigest()
            lines.append(f"{file_digest}  {member}")
    for value in values:
        lines.append(f"value  {value}")
    for line in lines:
        digest.update(line.encode() + b"\n")
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
