#!/usr/bin/env python3
# ============================================================================
# special_nets.py
# Supply wiring of an ECO against its start
# ============================================================================
"""usage: special_nets.py START.def FINAL.def

Compares the SPECIALNETS sections of two DEF files, which hold the supply
nets and their straps, rings and vias. An ECO that touches no supply wiring
leaves the section unchanged. Prints one PASS or FAIL line; exits 1 on a
difference or an unreadable file."""

import hashlib
import sys


def special_nets(path):
    text = open(path).read()
    start = text.find("\nSPECIALNETS")
    end = text.find("END SPECIALNETS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL special nets: no SPECIALNETS section in {path}")
    return text[start:end]


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    before = special_nets(argv[1])
    after = special_nets(argv[2])
    lines = before.count("\n")
    if before != after:
        changed = sum(1 for old, new in zip(before.splitlines(), after.splitlines()) if old != new)
        changed += abs(len(before.splitlines()) - len(after.splitlines()))
        print(f"FAIL special nets: {changed} of {lines} lines differ between {argv[1]} and {argv[2]}")
        return 1
    digest = hashlib.sha256(before.encode()).hexdigest()[:12]
    print(f"PASS special nets: {lines} lines equal ({digest}) in {argv[1]} and {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
