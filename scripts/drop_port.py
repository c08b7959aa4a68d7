#!/usr/bin/env python3
# ============================================================================
# drop_port.py : output ports out of a netlist's top module
# ============================================================================
"""Copy a structural netlist with the named output ports of the top module
turned into plain wires, so that a netlist with stitched scan chains can be
compared with RTL whose scan outputs are tied.
Usage: drop_port.py NETLIST TOP PORT.. > COPY
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_port.py NETLIST TOP PORT..")
    text = Path(sys.argv[1]).read_text()
    top, ports = sys.argv[2], sys.argv[3:]

    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top}")
    end = text.index("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"drop_port: {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2{port};", body)
        if count != 1:
            sys.exit(f"drop_port: {port} is not declared as one output")

    new_header = f"module {top} (" + ",\n    ".join(names) + ");"
    sys.stdout.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
