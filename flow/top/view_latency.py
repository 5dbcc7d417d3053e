# ============================================================================
# view_latency.py
# Mean clock latency of a partition's timing view
# ============================================================================
"""Prints the mean of the view's shortest and longest clock tree paths, each
at the middle of its table's input slews, in the view's time unit."""

import re
import sys


def middle_value(text, timing_type):
    match = re.search(r"timing_type\s*:\s*" + timing_type + r"\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([^\"]+)\"\)",
                      text)
    if not match:
        sys.exit(f"view_latency.py: no {timing_type} table")
    values = [float(value) for value in match.group(1).split(",")]
    return values[len(values) // 2]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: view_latency.py VIEW.lib")
    text = open(sys.argv[1]).read()
    shortest = middle_value(text, "min_clock_tree_path")
    longest = middle_value(text, "max_clock_tree_path")
    print(f"{(shortest + longest) / 2:.1f}")


if __name__ == "__main__":
    main()
