#!/usr/bin/env python3
# ============================================================================
# workload_verdict.py
# Workload and latency figures of a netlist run
# ============================================================================
"""usage: workload_verdict.py LABEL WORKLOAD.log STATUS LATENCY.log STATUS

STATUS is the exit status of the simulator for the run before it."""

import re
import sys

LIMITS = {
    "records_per_cycle": (">=", 0.99),
    "dropped_records":   ("==", 0),
    "latency_cycles":    ("<=", 18),
}
RUN_FIGURES = {"workload": ("records_per_cycle", "dropped_records"), "latency": ("latency_cycles",)}


def fail(message):
    print(f"FAIL check-netlist-workload: {message}")
    sys.exit(1)


def read_run(path):
    figures = {}
    verdict = None
    errors = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line.startswith("FIGURE"):
                    match = re.match(r"FIGURE (\w+) (-?[0-9.]+)$", line)
                    if not match:
                        fail(f"unparsed line in {path}: {line}")
                    figures[match.group(1)] = float(match.group(2))
                elif line in ("BENCH PASS", "BENCH FAIL"):
                    verdict = verdict if verdict == "BENCH FAIL" else line
                elif "%Error" in line or "error:" in line.lower():
                    errors.append(line)
    except OSError as error:
        fail(str(error))
    return figures, verdict, errors


def main(argv):
    if len(argv) != 6:
        fail(f"expected 5 arguments, got {len(argv) - 1}")
    label = argv[1]
    faults = []
    shown = []
    for run, path, status in (("workload", argv[2], argv[3]), ("latency", argv[4], argv[5])):
        figures, verdict, errors = read_run(path)
        if verdict != "BENCH PASS":
            first = errors[0][:200] if errors else "no verdict printed"
            faults.append(f"{run} run: {verdict or 'no verdict'} ({first})")
        elif errors:
            faults.append(f"{run} run: {len(errors)} error lines ({errors[0][:200]})")
        if status != "0":
            faults.append(f"{run} run: simulator exit status {status}")
        for name in RUN_FIGURES[run]:
            if name not in figures:
                faults.append(f"{run} run printed no {name}")
                continue
            value = figures[name]
            relation, limit = LIMITS[name]
            held = {">=": value >= limit, "<=": value <= limit, "==": value == limit}[relation]
            shown.append(f"{name} {value:g}")
            if not held:
                faults.append(f"{name} {value:g}, limit {relation} {limit:g}")
    summary = f"{label}: {', '.join(shown) or 'no figures'}"
    if faults:
        fail(f"{summary}; " + "; ".join(faults))
    print(f"PASS check-netlist-workload {summary}")


if __name__ == "__main__":
    main(sys.argv)
