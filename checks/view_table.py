#!/usr/bin/env python3
# ============================================================================
# view_table.py
# Port group slacks of the netlist beside the view
# ============================================================================
"""usage: view_table.py LEVEL DIR

Joins DIR/{slow,fast}_{netlist,view}.tsv, as checks/view_timing.tcl writes
them, into one table per corner."""

import sys

CORNERS = (("slow", "setup"), ("fast", "hold"))


def fail(message):
    print(f"FAIL report-view-timing: {message}")
    sys.exit(1)


def figure(text, path):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed slack '{text}' in {path}")


def read_table(path, mode, corner):
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(str(error))
    if not rows or rows[0][:3] != ["mode", mode, corner] or len(rows[0]) != 5:
        fail(f"{path} is not the {corner} {mode} table")
    table = {"reference": rows[0][4], "groups": {}, "worst_path": None}
    for row in rows[1:]:
        if row[0] == "group" and len(row) == 5:
            table["groups"][row[1]] = (int(row[2]), figure(row[3], path), figure(row[4], path))
        elif row[0] == "worst_path" and len(row) == 2:
            table["worst_path"] = figure(row[1], path)
        else:
            fail(f"unparsed line in {path}: {' '.join(row)}")
    if not table["groups"]:
        fail(f"no port group in {path}")
    return table


def text(value):
    return "untimed" if value is None else f"{value:.1f}"


def least(values):
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


def difference(first, second):
    return None if first is None or second is None else first - second


def corner_table(directory, corner, check):
    netlist = read_table(f"{directory}/{corner}_netlist.tsv", "netlist", corner)
    view = read_table(f"{directory}/{corner}_view.tsv", "view", corner)
    if list(netlist["groups"]) != list(view["groups"]):
        fail(f"the {corner} sessions have other port groups")

    # The view's port delays count from the clock edge at its clk pin. Each
    # group is moved by what the netlist gains from the reference register,
    # so that both columns count as sign-off does.
    rows = []
    for group, (ports, netlist_slack, netlist_edge) in netlist["groups"].items():
        view_ports, _, view_edge = view["groups"][group]
        if view_ports != ports:
            fail(f"group {group} has {ports} netlist ports and {view_ports} view pins")
        shift = difference(netlist_slack, netlist_edge)
        view_slack = None if view_edge is None or shift is None else view_edge + shift
        rows.append((group, ports, netlist_slack, view_slack, difference(view_edge, netlist_edge), shift))

    all_netlist = least(row[2] for row in rows)
    all_view = least(row[3] for row in rows)
    rows.append(("all ports", sum(row[1] for row in rows), all_netlist, all_view,
                 difference(all_view, all_netlist), None))

    lines = [f"{corner} corner, worst {check} slack (ps), port delays from {netlist['reference']}",
             f"{'group':<18} {'ports':>6} {'netlist':>9} {'view':>9} {'view-netlist':>13} {'shift':>8}"]
    for group, ports, netlist_slack, view_slack, gap, shift in rows:
        shift_text = "" if group == "all ports" else text(shift)
        gap_text = "n/a" if gap is None else f"{gap:+.1f}"
        lines.append(f"{group:<18} {ports:>6} {text(netlist_slack):>9} {text(view_slack):>9} "
                     f"{gap_text:>13} {shift_text:>8}")
    lines.append(f"netlist worst {check} slack over every path {text(netlist['worst_path'])} ps")
    return lines


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    level, directory = argv[1:]
    print(f"{level}: partition timing view against its netlist on sign-off's extraction")
    for corner, check in CORNERS:
        print()
        print("\n".join(corner_table(directory, corner, check)))


if __name__ == "__main__":
    main(sys.argv)
