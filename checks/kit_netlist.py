#!/usr/bin/env python3
# ============================================================================
# kit_netlist.py
# Netlist copies and source list for simulation
# ============================================================================
"""usage: kit_netlist.py OUT_DIR LIST MODELS_DIR -- NETLIST... -- SOURCE...

Copies each netlist into OUT_DIR with every LVT and SLVT cell named as its
RVT twin, and writes LIST: the kit's cell models in place, the copies, then
SOURCE files (macro models, testbench)."""

import os
import re
import sys

# The kit ships behavioural models of the RVT cells only. The three Vt
# flavours share their logic, so LVT and SLVT instances take the RVT model.
FLAVOUR = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b")

MODEL_FILES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def main(argv):
    try:
        first = argv.index("--")
        second = argv.index("--", first + 1)
    except ValueError:
        sys.exit(__doc__)
    if first != 4:
        sys.exit(__doc__)
    out_dir, list_path, models = argv[1:4]
    netlists = argv[first + 1:second]
    sources = argv[second + 1:]
    os.makedirs(out_dir, exist_ok=True)

    entries = []
    for group in MODEL_FILES:
        found = sorted(f for f in os.listdir(models) if f.startswith(f"asap7sc7p5t_{group}_RVT"))
        if len(found) != 1:
            sys.exit(f"kit_netlist.py: {len(found)} model files for {group} in {models}")
        entries.append(os.path.join(models, found[0]))

    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        renamed, count = FLAVOUR.subn(r"\1_ASAP7_75t_R", text)
        copy = os.path.join(out_dir, os.path.basename(os.path.dirname(os.path.abspath(path))) + "_"
                            + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(renamed)
        print(f"{path}: {count} LVT and SLVT cells on RVT models")
        entries.append(copy)

    for path in sources:
        if not os.path.exists(path):
            sys.exit(f"kit_netlist.py: no file {path}")
        entries.append(path)
    with open(list_path, "w") as handle:
        handle.write("\n".join(os.path.abspath(e) for e in entries) + "\n")


if __name__ == "__main__":
    main(sys.argv)
