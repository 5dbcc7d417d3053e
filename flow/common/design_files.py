#!/usr/bin/env python3
# ============================================================================
# design_files.py
# Sources and top of a design description
# ============================================================================
"""usage: design_files.py DESIGN.json files|top|sdc|macros"""

import json
import sys


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    with open(argv[1]) as handle:
        design = json.load(handle)
    field = argv[2]
    if field == "files":
        print(" ".join(design["files"]))
    elif field == "top":
        print(design["top"])
    elif field == "sdc":
        print(" ".join(design["flow"]["sdc"]))
    elif field == "macros":
        print(" ".join(macro["name"] for macro in design.get("macros") or []))
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
