#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Copy of a netlist with some output ports made internal
# ============================================================================
"""usage: strip_ports.py IN.v OUT.v TOP PORT ...

The named ports of module TOP become plain wires, so a check can compare the
rest of the design with a reference that lacks them (scan outputs, say).
"""

import re
import sys


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    source, target, top, ports = argv[1], argv[2], argv[3], set(argv[4:])
    text = open(source).read()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"strip_ports.py: no module {top} in {source}")

    names = [name.strip() for name in match.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"strip_ports.py: {top} has no port {', '.join(sorted(missing))}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    end = text.index("endmodule", match.end())
    body = text[match.end():end]

    removed = 0
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        removed += count
    if removed != len(ports):
        sys.exit(f"strip_ports.py: found {removed} of {len(ports)} output declarations")

    with open(target, "w") as handle:
        handle.write(text[:match.start()] + header + body + text[end:])


if __name__ == "__main__":
    main(sys.argv)
