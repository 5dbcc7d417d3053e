#!/usr/bin/env python3
# ============================================================================
# flat_verdict.py
# Flat slack of both levels against the top's own
# ============================================================================
"""usage: flat_verdict.py ideal|propagated LOG..."""

import re
import sys

LINE = re.compile(r"FLAT (netlist|liberty) (func|shift) (slow|fast) setup_wns (\S+) setup_tns (\S+) "
                  r"hold_wns (\S+) hold_tns (\S+)$")


def fail(message):
    print(f"FAIL check-flat-timing: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) < 3 or argv[1] not in ("ideal", "propagated"):
        sys.exit(__doc__)
    figures = {}
    annotations = {}
    for path in argv[2:]:
        try:
            with open(path) as handle:
                for line in handle:
                    annotation = re.match(r"FLAT_ANNOTATION unannotated (\d+) unloaded (\d+)$", line.strip())
                    if annotation:
                        annotations[path] = int(annotation.group(1))
                        continue
                    if line.startswith("FLAT"):
                        match = LINE.match(line.strip())
                        if not match:
                            fail(f"unparsed line in {path}: {line.strip()}")
                        view, mode, corner = match.group(1, 2, 3)
                        figures[(view, mode, corner)] = [float(v) for v in match.group(4, 5, 6, 7)]
        except (OSError, ValueError) as error:
            fail(str(error))
    for path in argv[2:]:
        if path not in annotations:
            fail(f"no parasitic annotation count in {path}")
        if annotations[path]:
            fail(f"{annotations[path]} loaded nets without parasitics in {path}")
    expected = [(v, m, c) for v in ("netlist", "liberty") for m in ("func", "shift") for c in ("slow", "fast")]
    missing = [" ".join(key) for key in expected if key not in figures]
    if missing:
        fail(f"no figures for {', '.join(missing)}")

    print(f"  {'mode':6}{'corner':8}{'setup WNS':>11}{'TNS':>10}{'hold WNS':>10}{'TNS':>10}"
          f"   top alone: {'setup':>7}{'hold':>8}   (ps)")
    faults = []
    worst_setup = worst_hold = None
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            setup, setup_tns, hold, hold_tns = figures[("netlist", mode, corner)]
            top_setup, _, top_hold, _ = figures[("liberty", mode, corner)]
            print(f"  {mode:6}{corner:8}{setup:11.1f}{setup_tns:10.1f}{hold:10.1f}{hold_tns:10.1f}"
                  f"   {'':11}{top_setup:7.1f}{top_hold:8.1f}")
            worst_setup = setup if worst_setup is None else min(worst_setup, setup)
            worst_hold = hold if worst_hold is None else min(worst_hold, hold)
            if setup < 0:
                faults.append(f"setup {setup:.1f} ps in {mode} at {corner}")
            if hold < 0:
                faults.append(f"hold {hold:.1f} ps in {mode} at {corner}")
    summary = f"flat worst setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps, {argv[1]} clocks"
    if faults:
        fail(f"{'; '.join(faults)} ({summary})")
    print(f"PASS check-flat-timing: {summary}")


if __name__ == "__main__":
    main(sys.argv)
