#!/usr/bin/env python3
# ============================================================================
# xprop_verdict.py
# Verdict of the four-state reset run
# ============================================================================
"""usage: xprop_verdict.py SIM.log"""

import re
import sys


def fail(message):
    print(f"FAIL check-xprop: {message}")
    sys.exit(1)


def main(argv):
    if len(argv) != 2:
        sys.exit(__doc__)
    start = done = None
    unknown = []
    try:
        with open(argv[1]) as handle:
            for line in handle:
                line = line.strip()
                if not line.startswith("XPROP "):
                    continue
                match = re.match(r"XPROP START unknown (\d+)$", line)
                if match:
                    start = int(match.group(1))
                    continue
                match = re.match(r"XPROP UNKNOWN (\S+) at (\d+) ps$", line)
                if match:
                    unknown.append(f"{match.group(1)} at {int(match.group(2)) / 1000:.1f} ns")
                    continue
                match = re.match(r"XPROP DONE core_cycles (\d+) apb_cycles (\d+) unknown (\d+) "
                                 r"records (\d+) scores (\d+) reports (\d+)$", line)
                if match:
                    done = [int(g) for g in match.groups()]
                    continue
                fail(f"unparsed line: {line}")
    except OSError as error:
        fail(str(error))
    if start is None or done is None:
        fail(f"the run did not finish ({argv[1]})")
    if start == 0:
        fail("the run started from known values, so it shows nothing")
    core, apb, count, records, scores, reports = done
    figures = (f"{core} clk and {apb} pclk cycles checked after reset, {records} records, "
               f"{scores} scores, {reports} reports")
    if count:
        fail(f"{count} unknown control outputs ({'; '.join(unknown[:4])}); {figures}")
    if min(records, scores, reports) == 0:
        fail(f"no traffic reached the outputs; {figures}")
    print(f"PASS check-xprop: no unknown control output, {figures}")


if __name__ == "__main__":
    main(sys.argv)
