#!/usr/bin/env python3
# ============================================================================
# spare_check.py
# Spare cells of the routed layout and their reach
# ============================================================================
"""usage: spare_check.py check --lef LEF... --level NAME DEF SPARES MAP [--level ...]
                             [--reach UM --area NAME core|east BLOCK [--area ...]]
       spare_check.py eco --lef LEF... --level NAME DEF SPARES BASE_DEF USED FREE MAP [--level ...]
                           [--reach UM --area NAME core|east BLOCK [--area ...]]
       spare_check.py reach --lef LEF... --level NAME DEF MAP core|east BLOCK [--level ...]"""

import argparse
import collections
import csv
import math
import os
import re
import sys

# The BLAS behind numpy starts a thread per core on import, and no step here
# needs one
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy

import cell_census
import targets

SPARE_PREFIX = "spare_"
MAP_HEADER = ["instance", "cell", "group", "clock", "x_um", "y_um"]
STATUS_HEADER = MAP_HEADER + ["status", "function"]
USED_HEADER = ["instance", "cell", "group", "function", "distance_um"]
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SCAN_ENABLE_PORT = "scan_en"

# A clock or scan enable is traced back through at most this many cells
TRACE_CELLS = 64


class SpareError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def short(master):
    return master.replace("_ASAP7_75t", "")


def counted(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Layout:
    """Components, rows, ports and nets of one DEF."""

    def __init__(self, path):
        parsed = targets.read_def(path)
        self.path = path
        self.components = {}
        for name, master, location in parsed["components"]:
            self.components[unescape(name)] = (master, location)

        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"\s+STEP\s+(\d+)\s+(\d+)", text, flags=re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            if count_y != 1:
                raise SpareError(f"{path}: a row of {count_y} sites high")
            self.rows.append((x / self.dbu, y / self.dbu, count_x, step_x / self.dbu))

        self.port_directions = {}
        section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.M | re.S)
        for statement in (section.group(1).split(";") if section else []):
            name = re.match(r"\s*-\s+(\S+)", statement)
            if not name:
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            self.port_directions[unescape(name.group(1))] = direction.group(1) if direction else "INPUT"

        # Connections stand before the first option of a net statement
        self.nets = {}
        self.pin_nets = {}
        section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, flags=re.M | re.S)
        if not section:
            raise SpareError(f"{path}: no NETS section")
        for statement in section.group(2).split(";"):
            option = re.search(r"\s\+\s", statement)
            head = statement[:option.start()] if option else statement
            words = head.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                raise SpareError(f"{path}: unparsed net: {head.strip()[:60]}")
            net = unescape(words[1])
            connections = []
            index = 2
            while index < len(words):
                if words[index] != "(":
                    raise SpareError(f"{path}: net {net}: unparsed connection at {words[index]}")
                end = words.index(")", index)
                if end - index < 3:
                    raise SpareError(f"{path}: net {net}: connection without a pin")
                instance, pin = unescape(words[index + 1]), words[index + 2]
                connections.append((instance, pin))
                if instance != "PIN":
                    self.pin_nets[(instance, pin)] = net
                index = end + 1
            self.nets[net] = connections
        if len(self.nets) != int(section.group(1)):
            raise SpareError(f"{path}: {len(self.nets)} nets for {section.group(1)} declared")


def read_spares(path, label, status=False):
    """Rows of a spare list or map, in file order. A map with status may
    carry the status and function of each spare."""
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != MAP_HEADER and not (status and header == STATUS_HEADER):
            raise SpareError(f"{path}: header {header}, {','.join(MAP_HEADER)} expected")
        spares = collections.OrderedDict()
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise SpareError(f"{path}:{number}: {len(row)} fields")
            instance, cell, group, clock, x, y = row[:len(MAP_HEADER)]
            if not instance.startswith(SPARE_PREFIX):
                raise SpareError(f"{path}:{number}: {instance} is not named {SPARE_PREFIX}*")
            if instance in spares:
                raise SpareError(f"{path}:{number}: {instance} listed twice")
            spares[instance] = {"cell": cell, "group": group, "clock": clock, "x": float(x), "y": float(y)}
            if len(row) > len(MAP_HEADER):
                spares[instance]["status"] = row[len(MAP_HEADER)]
    if not spares:
        raise SpareError(f"{path}: no {label}")
    return spares


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = {}
        for name, (master, _) in layout.components.items():
            if master not in masters:
                raise SpareError(f"{layout.path}: component {name}: master {master} has no LEF")
            self.masters[name] = masters[master]

    def net(self, instance, pin):
        return self.layout.pin_nets.get((instance, pin))

    def direction(self, instance, pin):
        return self.masters[instance].pins.get(pin)

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) == "OUTPUT"]

    def others(self, net, instance, pin):
        return [connection for connection in self.layout.nets.get(net, []) if connection != (instance, pin)]

    def trace(self, net):
        """Input ports that drive a net through buffers, inverters, gates and
        the clock pins of clock gates, and the faults met on the way."""
        ports = set()
        faults = []
        nets = [net]
        seen = set()
        cells = 0
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            drivers = self.drivers(net)
            if not drivers:
                inputs = [pin for instance, pin in self.layout.nets.get(net, [])
                          if instance == "PIN" and self.layout.port_directions.get(pin) == "INPUT"]
                if inputs:
                    ports.update(inputs)
                else:
                    faults.append(f"net {net} has no driver")
                continue
            if len(drivers) > 1:
                faults.append(f"net {net} has {len(drivers)} drivers")
                continue
            instance, _ = drivers[0]
            master = self.masters[instance]
            cells += 1
            if cells > TRACE_CELLS:
                faults.append(f"no port within {TRACE_CELLS} cells")
                break
            if master.kind.startswith("BLOCK"):
                faults.append(f"driven by block {instance}")
            elif master.clocks and CLOCK_GATE.match(master.name):
                nets += [self.net(instance, pin) for pin in master.clocks if self.net(instance, pin)]
            elif master.clocks:
                faults.append(f"driven by register {instance}")
            else:
                inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
                nets += [self.net(instance, pin) for pin in inputs if self.net(instance, pin)]
                if any(self.net(instance, pin) is None for pin in inputs):
                    faults.append(f"{instance} has an open input")
        return ports, faults


# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------

def cell_role(master):
    if master.kind.startswith("CORE TIE"):
        return "tie"
    if master.clocks and not CLOCK_GATE.match(master.name):
        return "flop"
    return "gate"


def check_level(name, def_path, list_path, masters):
    """Faults, table rows and figures of one level."""
    inserted = read_spares(list_path, "spares inserted")
    layout = Layout(def_path)
    netlist = Netlist(layout, masters)
    faults = []

    # Instances and masters
    routed = {instance: entry for instance, entry in layout.components.items()
              if instance.startswith(SPARE_PREFIX)}
    moves = {}
    for instance, spare in inserted.items():
        if spare["cell"] not in masters:
            raise SpareError(f"{list_path}: {instance}: master {spare['cell']} has no LEF")
        if instance not in routed:
            faults.append(f"{instance} ({short(spare['cell'])}) is not in the layout")
            continue
        master, location = routed[instance]
        if master != spare["cell"]:
            faults.append(f"{instance} is {short(master)} in the layout, {short(spare['cell'])} when inserted")
        if location is None:
            faults.append(f"{instance} is not placed")
            continue
        moves[instance] = math.hypot(location[0] - spare["x"], location[1] - spare["y"])
    for instance, (master, _) in routed.items():
        if instance not in inserted:
            faults.append(f"{instance} ({short(master)}) is named as a spare but was not inserted")

    # Counts by kind
    inserted_kinds = collections.Counter(spare["cell"] for spare in inserted.values())
    routed_kinds = collections.Counter(master for master, _ in routed.values())
    rows = []
    for kind in sorted(set(inserted_kinds) | set(routed_kinds), key=short):
        kind_moves = [moves[i] for i, s in inserted.items() if s["cell"] == kind and i in moves]
        rows.append((short(kind), inserted_kinds[kind], routed_kinds[kind], max(kind_moves, default=None)))
        if inserted_kinds[kind] != routed_kinds[kind]:
            faults.append(f"{short(kind)}: {inserted_kinds[kind]} inserted, {routed_kinds[kind]} routed")

    present = {instance: spare for instance, spare in inserted.items()
               if instance in routed and routed[instance][0] == spare["cell"]}
    tie_nets = find_tie_nets(present, masters, netlist, faults)
    gates, flops = check_tied(present, masters, netlist, tie_nets, faults)

    figures = {
        "inserted": len(inserted), "routed": len(routed), "gates": gates, "flops": flops,
        "ties": len(tie_nets), "modules": len({s["group"] for s in inserted.values() if s["group"] != "cluster"}),
        "cluster": any(s["group"] == "cluster" for s in inserted.values()),
        "move": max(moves.values(), default=0.0),
        "moved": max(moves, key=moves.get) if moves else "-",
    }
    return layout, inserted, faults, rows, figures


def find_tie_nets(present, masters, netlist, faults):
    tie_nets = {}
    for instance, spare in present.items():
        master = masters[spare["cell"]]
        if cell_role(master) != "tie":
            continue
        for pin in master.outputs():
            net = netlist.net(instance, pin)
            if net is None:
                faults.append(f"tie {instance} drives no net")
            elif len(netlist.drivers(net)) != 1:
                faults.append(f"tie net {net} has {len(netlist.drivers(net))} drivers")
            else:
                tie_nets[net] = instance
    return tie_nets


def check_tied(spares, masters, netlist, tie_nets, faults):
    """Gates with their inputs tied and outputs open, and flops with their
    data tied and clock and scan enable from their ports; returns the counts."""
    gates = flops = 0
    for instance, spare in spares.items():
        master = masters[spare["cell"]]
        role = cell_role(master)
        if role == "gate":
            gates += 1
            if spare["clock"] != "-":
                faults.append(f"gate {instance} is listed with clock {spare['clock']}")
            for pin, direction in sorted(master.pins.items()):
                net = netlist.net(instance, pin)
                if direction == "INPUT" and net not in tie_nets:
                    faults.append(f"gate input {instance}/{pin} is on {net or 'no net'}, not a spare tie")
                elif direction == "OUTPUT" and net is not None and netlist.others(net, instance, pin):
                    faults.append(f"gate output {instance}/{pin} drives net {net}")
        elif role == "flop":
            flops += 1
            data = netlist.net(instance, "D")
            if data not in tie_nets:
                faults.append(f"flop {instance}/D is on {data or 'no net'}, not a spare tie")
            for pin, port in [(pin, spare["clock"]) for pin in sorted(master.clocks)] + [("SE", SCAN_ENABLE_PORT)]:
                net = netlist.net(instance, pin)
                if net is None:
                    faults.append(f"flop {instance}/{pin} is open")
                    continue
                ports, trace_faults = netlist.trace(net)
                if trace_faults or ports != {port}:
                    found = ", ".join(sorted(ports)) or "no port"
                    faults.append(f"flop {instance}/{pin} is reached from {found}, not from {port} alone"
                                  + (f" ({'; '.join(trace_faults[:2])})" if trace_faults else ""))
    return gates, flops


def write_map(path, layout, inserted):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(MAP_HEADER)
        for instance, spare in inserted.items():
            master, (x, y, _) = layout.components[instance]
            writer.writerow([instance, master, spare["group"], spare["clock"], f"{x:.3f}", f"{y:.3f}"])


def check(options, masters):
    verdicts = []
    failed = False
    for name, def_path, list_path, map_path in options.level:
        if os.path.exists(map_path):
            os.remove(map_path)
        layout, inserted, faults, rows, figures = check_level(name, def_path, list_path, masters)

        print(f"Spare cells of {name} ({def_path})")
        print()
        print(f"{'Kind':<14} {'Inserted':>9} {'Routed':>9} {'Largest move um':>16}")
        print(f"{'-' * 14} {'-' * 9} {'-' * 9} {'-' * 16}")
        for kind, count_in, count_out, move in rows:
            moved = "-" if move is None else f"{move:.3f}"
            print(f"{kind:<14} {count_in:>9,} {count_out:>9,} {moved:>16}")
        print(f"{'-' * 14} {'-' * 9} {'-' * 9} {'-' * 16}")
        print(f"{'all':<14} {figures['inserted']:>9,} {figures['routed']:>9,} {figures['move']:>16.3f}")
        print()
        moved = f" ({figures['moved']})" if figures["move"] > 0 else ""
        groups = counted(figures["modules"], "grid module") + (" and a cluster" if figures["cluster"] else "")
        print(f"{groups}, {counted(figures['gates'], 'gate')}, {counted(figures['flops'], 'flop')}, "
              f"{counted(figures['ties'], 'tie net')}; largest move {figures['move']:.3f} um{moved}, "
              "between the lower left corners at insertion and in the layout")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        if faults:
            failed = True
            more = f", and {len(faults) - 1} more" if len(faults) > 1 else ""
            verdicts.append(f"{name}: {faults[0]}{more}")
        else:
            write_map(map_path, layout, inserted)
            print(f"Spare map {map_path}")
            verdicts.append(f"{name} {figures['routed']} of {figures['inserted']} spares, "
                            f"largest move {figures['move']:.3f} um")
        print()
        failed |= design_reach(options, name, def_path, map_path, masters, verdicts, bool(faults))
    return failed, "; ".join(verdicts)


# ----------------------------------------------------------------------------
# Spare check of a metal-only revision
# ----------------------------------------------------------------------------
# The revision starts from the base layout, in which every spare was free.
# Each spare must stand there still, with its cell and place; a used spare
# takes its inputs from logic and drives a load, and a free one keeps every
# pin on its net of the base layout.

def read_used(path, inserted):
    used = collections.OrderedDict()
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != USED_HEADER:
            raise SpareError(f"{path}: header {header}, {','.join(USED_HEADER)} expected")
        for number, row in enumerate(reader, 2):
            if len(row) != len(USED_HEADER):
                raise SpareError(f"{path}:{number}: {len(row)} fields")
            instance, cell, group, function, distance = row
            if instance not in inserted:
                raise SpareError(f"{path}:{number}: {instance} is not an inserted spare")
            if instance in used:
                raise SpareError(f"{path}:{number}: {instance} listed twice")
            if (cell, group) != (inserted[instance]["cell"], inserted[instance]["group"]):
                raise SpareError(f"{path}:{number}: {instance} is {short(cell)} of {group}, "
                                 f"{short(inserted[instance]['cell'])} of {inserted[instance]['group']} when inserted")
            if function in ("", "-"):
                raise SpareError(f"{path}:{number}: {instance} has no function")
            if float(distance) < 0:
                raise SpareError(f"{path}:{number}: {instance} at a negative distance")
            used[instance] = {"function": function, "distance": float(distance)}
    return used


def loads(netlist, net, instance, pin):
    count = 0
    for other, other_pin in netlist.others(net, instance, pin):
        if other == "PIN":
            count += netlist.layout.port_directions.get(other_pin) == "OUTPUT"
        else:
            count += netlist.direction(other, other_pin) == "INPUT"
    return count


def check_used(used, inserted, masters, netlist, tie_nets, faults):
    """Inputs on driven nets, at least one off the tie nets, outputs on one net with a load.

    A used gate may keep an input on a tie net as a constant: an XOR2 with
    one input on a tie-high net serves as an inverter."""
    for instance in used:
        master = masters[inserted[instance]["cell"]]
        if cell_role(master) == "tie":
            faults.append(f"tie {instance} is listed as used")
            continue
        inputs = [pin for pin, direction in master.pins.items() if direction == "INPUT"]
        tied = [pin for pin in sorted(inputs) if netlist.net(instance, pin) in tie_nets]
        if tied and len(tied) == len(inputs):
            faults.append(f"used {instance} has every input on a spare tie net, "
                          + ", ".join(f"{pin} on {netlist.net(instance, pin)}" for pin in tied))
        for pin, direction in sorted(master.pins.items()):
            net = netlist.net(instance, pin)
            if direction == "INPUT":
                if net is None:
                    faults.append(f"used input {instance}/{pin} is open")
                elif net in tie_nets:
                    continue
                elif not netlist.drivers(net) and not any(
                        other == "PIN" and netlist.layout.port_directions.get(port) == "INPUT"
                        for other, port in netlist.layout.nets.get(net, [])):
                    faults.append(f"used input {instance}/{pin} is on {net}, which nothing drives")
            elif direction == "OUTPUT":
                if net is None:
                    faults.append(f"used output {instance}/{pin} is open")
                elif len(netlist.drivers(net)) != 1:
                    faults.append(f"used output {instance}/{pin} shares {net} with "
                                  f"{len(netlist.drivers(net)) - 1} other drivers")
                elif not loads(netlist, net, instance, pin):
                    faults.append(f"used output {instance}/{pin} drives {net}, which has no load")


def eco_level(name, def_path, list_path, base_path, used_path, free_path, masters):
    """Faults, table rows and figures of one level of a metal-only revision."""
    inserted = read_spares(list_path, "spares inserted")
    used = read_used(used_path, inserted)
    free = read_spares(free_path, "free spares")
    base = Layout(base_path)
    layout = Layout(def_path)
    netlist = Netlist(layout, masters)
    base_netlist = Netlist(base, masters)
    faults = []

    # Instances, masters and places against the base layout
    routed = {instance: entry for instance, entry in layout.components.items()
              if instance.startswith(SPARE_PREFIX)}
    moves = {}
    for instance, spare in inserted.items():
        if spare["cell"] not in masters:
            raise SpareError(f"{list_path}: {instance}: master {spare['cell']} has no LEF")
        if instance not in base.components:
            raise SpareError(f"{base_path}: inserted spare {instance} is not in the base layout")
        if instance not in routed:
            faults.append(f"{instance} ({short(spare['cell'])}) is not in the layout")
            continue
        master, location = routed[instance]
        base_master, base_location = base.components[instance]
        if master != base_master:
            faults.append(f"{instance} is {short(master)} in the layout, {short(base_master)} in the base layout")
        if location is None:
            faults.append(f"{instance} is not placed")
            continue
        moves[instance] = math.hypot(location[0] - base_location[0], location[1] - base_location[1])
        if moves[instance] > 0 or location[2] != base_location[2]:
            faults.append(f"{instance} stands at ({location[0]:.3f}, {location[1]:.3f}) {location[2]}, "
                          f"at ({base_location[0]:.3f}, {base_location[1]:.3f}) {base_location[2]} "
                          "in the base layout")
    for instance, (master, _) in routed.items():
        if instance not in inserted:
            faults.append(f"{instance} ({short(master)}) is named as a spare but was not inserted")

    # Free list: every inserted spare that is not used, as it stands in the base layout
    for instance in inserted:
        if instance not in used and instance not in free:
            faults.append(f"{instance} is neither used nor free")
    for instance, spare in free.items():
        if instance in used:
            faults.append(f"{instance} is listed both used and free")
            continue
        if instance not in inserted:
            faults.append(f"free {instance} was not inserted")
            continue
        listed = inserted[instance]
        _, (x, y, _) = base.components[instance]
        if (spare["cell"], spare["group"], spare["clock"]) != (listed["cell"], listed["group"], listed["clock"]):
            faults.append(f"free {instance} is listed as {short(spare['cell'])} of {spare['group']} on "
                          f"{spare['clock']}, inserted as {short(listed['cell'])} of {listed['group']} "
                          f"on {listed['clock']}")
        if abs(spare["x"] - x) > 5e-4 or abs(spare["y"] - y) > 5e-4:
            faults.append(f"free {instance} is listed at ({spare['x']:.3f}, {spare['y']:.3f}), "
                          f"at ({x:.3f}, {y:.3f}) in the base layout")

    # Counts by kind
    kinds = collections.defaultdict(collections.Counter)
    for instance, spare in inserted.items():
        kinds[spare["cell"]]["inserted"] += 1
        kinds[spare["cell"]]["used" if instance in used else "free"] += 1
    for master, _ in routed.values():
        kinds[master]["routed"] += 1
    rows = []
    for kind in sorted(kinds, key=short):
        kind_moves = [moves[i] for i, s in inserted.items() if s["cell"] == kind and i in moves]
        count = kinds[kind]
        rows.append((short(kind), count["inserted"], count["routed"], count["used"], count["free"],
                     max(kind_moves, default=None)))
        if count["inserted"] != count["routed"]:
            faults.append(f"{short(kind)}: {count['inserted']} inserted, {count['routed']} routed")

    present = {instance: spare for instance, spare in inserted.items()
               if instance in routed and routed[instance][0] == spare["cell"]}
    tie_nets = find_tie_nets(present, masters, netlist, faults)

    # Used spares
    check_used([i for i in used if i in present], inserted, masters, netlist, tie_nets, faults)

    # Free spares: tied as before, on the nets of the base layout
    still_free = {instance: spare for instance, spare in present.items() if instance not in used}
    gates, flops = check_tied(still_free, masters, netlist, tie_nets, faults)
    for instance, spare in still_free.items():
        for pin in sorted(masters[spare["cell"]].pins):
            net = netlist.net(instance, pin)
            base_net = base_netlist.net(instance, pin)
            if net != base_net:
                faults.append(f"free {instance}/{pin} is on {net or 'no net'}, "
                              f"on {base_net or 'no net'} in the base layout")

    figures = {
        "inserted": len(inserted), "routed": len(routed), "used": len(used), "free": len(still_free),
        "gates": gates, "flops": flops, "ties": len(tie_nets),
        "move": max(moves.values(), default=0.0),
    }
    return layout, inserted, used, faults, rows, figures


def write_status_map(path, layout, inserted, used):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(STATUS_HEADER)
        for instance, spare in inserted.items():
            master, (x, y, _) = layout.components[instance]
            status, function = ("used", used[instance]["function"]) if instance in used else ("free", "-")
            writer.writerow([instance, master, spare["group"], spare["clock"], f"{x:.3f}", f"{y:.3f}",
                             status, function])


def eco(options, masters):
    verdicts = []
    failed = False
    for name, def_path, list_path, base_path, used_path, free_path, map_path in options.level:
        if os.path.exists(map_path):
            os.remove(map_path)
        layout, inserted, used, faults, rows, figures = eco_level(
            name, def_path, list_path, base_path, used_path, free_path, masters)

        print(f"Spare cells of {name} ({def_path}) against {base_path}")
        print()
        print(f"{'Kind':<14} {'Inserted':>9} {'Routed':>9} {'Used':>6} {'Free':>6} {'Largest move um':>16}")
        rule = f"{'-' * 14} {'-' * 9} {'-' * 9} {'-' * 6} {'-' * 6} {'-' * 16}"
        print(rule)
        for kind, count_in, count_out, count_used, count_free, move in rows:
            moved = "-" if move is None else f"{move:.3f}"
            print(f"{kind:<14} {count_in:>9,} {count_out:>9,} {count_used:>6,} {count_free:>6,} {moved:>16}")
        print(rule)
        print(f"{'all':<14} {figures['inserted']:>9,} {figures['routed']:>9,} {figures['used']:>6,} "
              f"{figures['inserted'] - figures['used']:>6,} {figures['move']:>16.3f}")
        print()
        print(f"{counted(figures['used'], 'used spare')} ({used_path}); "
              f"free: {counted(figures['gates'], 'gate')}, {counted(figures['flops'], 'flop')}, "
              f"{counted(figures['ties'], 'tie net')}; largest move {figures['move']:.3f} um from the base layout")
        for instance, entry in used.items():
            print(f"  used {instance:<28} {short(inserted[instance]['cell']):<12} {entry['function']}")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        if faults:
            failed = True
            more = f", and {len(faults) - 1} more" if len(faults) > 1 else ""
            verdicts.append(f"{name}: {faults[0]}{more}")
        else:
            write_status_map(map_path, layout, inserted, used)
            print(f"Spare map {map_path}")
            verdicts.append(f"{name} {figures['routed']} of {figures['inserted']} spares in place, "
                            f"{figures['used']} used, {figures['free']} free as the base layout left them")
        print()
        failed |= design_reach(options, name, def_path, map_path, masters, verdicts, bool(faults))
    return failed, "; ".join(verdicts)


# ----------------------------------------------------------------------------
# Design reach
# ----------------------------------------------------------------------------
# A revision whose grid is laid out for a reach holds every row site of the
# routed spare area within it. The reach is measured on the map that the
# check has just written, so a level that fails the check is not measured.

def design_reach(options, name, def_path, map_path, masters, verdicts, failed):
    if options.reach is None:
        return False
    areas = {area_name: (region, block) for area_name, region, block in options.area or []}
    if name not in areas:
        raise SpareError(f"{name}: no --area for the reach")
    region, block = areas[name]
    if region not in ("core", "east"):
        raise SpareError(f"{name}: region {region}, core or east expected")
    if failed:
        print(f"Reach of {name} not measured: the spare check failed")
        print()
        return False
    _, worst, (x, y) = reach_level(name, def_path, map_path, region, block, masters, options.partition,
                                   options.within)
    if worst > options.reach + 1e-9:
        verdicts.append(f"{name}: worst reach {worst:.2f} um at ({x:.3f}, {y:.3f}) over {options.reach:g} um")
        return True
    verdicts.append(f"{name} worst reach {worst:.2f} um within {options.reach:g} um")
    return False


# ----------------------------------------------------------------------------
# Reach report
# ----------------------------------------------------------------------------

def box(layout, name, masters):
    master, location = layout.components[name]
    if location is None:
        raise SpareError(f"{layout.path}: {name} is not placed")
    x, y, orient = location
    width, height = masters[master].size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def row_sites(layout):
    """Centres of every row site, as two arrays."""
    xs = []
    ys = []
    height = layout.site_height
    for x, y, count, step in layout.rows:
        xs.append(x + (numpy.arange(count) + 0.5) * step)
        ys.append(numpy.full(count, y + height / 2))
    return numpy.concatenate(xs), numpy.concatenate(ys)


def nearest(points_x, points_y, targets_x, targets_y, chunk=50000):
    """Distance from each point to the nearest target."""
    result = numpy.empty(len(points_x))
    for start in range(0, len(points_x), chunk):
        px = points_x[start:start + chunk, None]
        py = points_y[start:start + chunk, None]
        result[start:start + chunk] = numpy.hypot(px - targets_x[None, :], py - targets_y[None, :]).min(axis=1)
    return result


def reach_level(name, def_path, map_path, region, block, masters, partition, radii):
    layout = Layout(def_path)
    spares = read_spares(map_path, "spares in the map", status=True)
    sizes = {master_name: master.size for master_name, master in masters.items()}
    layout.site_height = targets.sizes_site_height(sizes)

    # The map must be this layout's
    for instance, spare in spares.items():
        if instance not in layout.components:
            raise SpareError(f"{map_path}: {instance} is not in {def_path}")
        master, location = layout.components[instance]
        if master != spare["cell"] or location is None \
                or abs(location[0] - spare["x"]) > 5e-4 or abs(location[1] - spare["y"]) > 5e-4:
            raise SpareError(f"{map_path}: {instance} differs from {def_path}; run the spare check again")

    def centre(instance):
        x0, y0, x1, y1 = box(layout, instance, masters)
        return (x0 + x1) / 2, (y0 + y1) / 2

    # A map with status reaches with its free spares alone
    used = sum(spare.get("status") == "used" for spare in spares.values())
    spares = collections.OrderedDict((instance, spare) for instance, spare in spares.items()
                                     if spare.get("status", "free") == "free")

    # Grid module centres
    members = collections.defaultdict(list)
    for instance, spare in spares.items():
        if spare["group"] != "cluster":
            members[spare["group"]].append(centre(instance))
    if not members:
        raise SpareError(f"{map_path}: no grid module")
    modules = numpy.array([numpy.mean(cells, axis=0) for _, cells in sorted(members.items())])

    # Row sites of the spare area, off every macro and partition
    sites_x, sites_y = row_sites(layout)
    if not len(sites_x):
        raise SpareError(f"{def_path}: no rows")
    core_x1 = max(x + count * step for x, _, count, step in layout.rows)
    blocks = [box(layout, instance, masters) for instance, (master, _) in layout.components.items()
              if masters[master].kind.startswith("BLOCK")]
    if region == "core":
        west = min(x for x, _, _, _ in layout.rows)
        area = "the whole core"
    else:
        edges = [box(layout, instance, masters)[2] for instance, (master, _) in layout.components.items()
                 if master == partition]
        if not edges:
            raise SpareError(f"{def_path}: no instance of {partition} for the east region")
        west = max(edges)
        area = f"the east region, x {west:.3f} to {core_x1:.3f} um"
    keep = (sites_x >= west) & (sites_x <= core_x1)
    for x0, y0, x1, y1 in blocks:
        keep &= ~((sites_x > x0) & (sites_x < x1) & (sites_y > y0) & (sites_y < y1))
    sites_x, sites_y = sites_x[keep], sites_y[keep]
    if not len(sites_x):
        raise SpareError(f"{def_path}: no row site in {area}")
    distance = nearest(sites_x, sites_y, modules[:, 0], modules[:, 1])
    worst = int(numpy.argmax(distance))

    # Spares near the block, from each spare to the nearest cell of the block
    block_cells = [instance for instance, (master, _) in layout.components.items()
                   if instance.startswith(block) and not PHYSICAL.match(master)]
    if not block_cells:
        raise SpareError(f"{def_path}: no cell named {block}*")
    block_centres = numpy.array([centre(instance) for instance in block_cells])
    spare_names = list(spares)
    spare_centres = numpy.array([centre(instance) for instance in spare_names])
    to_block = nearest(spare_centres[:, 0], spare_centres[:, 1], block_centres[:, 0], block_centres[:, 1])

    print(f"Spare reach of {name} ({def_path}, {map_path})")
    print()
    if used:
        print(f"{counted(len(spares), 'free spare')} of the map reach, {counted(used, 'used spare')} left out")
        print()
    print(f"Spare area {area}: {len(sites_x):,} row sites, {len(modules)} grid modules; "
          f"worst distance from a site centre to the nearest module centre {distance[worst]:.2f} um "
          f"at ({sites_x[worst]:.3f}, {sites_y[worst]:.3f}); "
          f"{100.0 * numpy.mean(distance <= radii[0]):.2f}% of sites within {radii[0]:g} um")
    print()
    print(f"Spares near {block}* ({len(block_cells):,} cells), by the distance from the spare's centre "
          "to the centre of the nearest cell of the block:")
    print()
    rule = f"{'-' * 14} {'-' * 7}" + "".join(f" {'-' * 14}" for _ in radii)
    print(f"{'Kind':<14} {'Spares':>7}" + "".join(f" {'within ' + format(r, 'g') + ' um':>14}" for r in radii))
    print(rule)
    by_kind = collections.defaultdict(list)
    for instance, spread in zip(spare_names, to_block):
        by_kind[short(spares[instance]["cell"])].append(spread)
    totals = [0] * len(radii)
    for kind in sorted(by_kind):
        spreads = numpy.array(by_kind[kind])
        counts = [int((spreads <= r).sum()) for r in radii]
        totals = [t + c for t, c in zip(totals, counts)]
        print(f"{kind:<14} {len(spreads):>7,}" + "".join(f" {c:>14,}" for c in counts))
    print(rule)
    print(f"{'all':<14} {len(spare_names):>7,}" + "".join(f" {t:>14,}" for t in totals))
    print()
    summary = (f"{name} worst reach {distance[worst]:.2f} um over {len(modules)} modules, "
               + ", ".join(f"{t} spares within {r:g} um of {block}*" for t, r in zip(totals, radii)))
    return summary, float(distance[worst]), (float(sites_x[worst]), float(sites_y[worst]))


def reach(options, masters):
    lines = []
    for name, def_path, map_path, region, block in options.level:
        if region not in ("core", "east"):
            raise SpareError(f"{name}: region {region}, core or east expected")
        lines.append(reach_level(name, def_path, map_path, region, block, masters, options.partition,
                                 options.within)[0])
    print("Spare reach: " + "; ".join(lines))


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--lef", nargs="+", required=True)
    check_parser.add_argument("--level", nargs=4, action="append", required=True,
                              metavar=("NAME", "DEF", "SPARES", "MAP"))
    eco_parser = commands.add_parser("eco")
    eco_parser.add_argument("--lef", nargs="+", required=True)
    eco_parser.add_argument("--level", nargs=7, action="append", required=True,
                            metavar=("NAME", "DEF", "SPARES", "BASE_DEF", "USED", "FREE", "MAP"))
    for command_parser in (check_parser, eco_parser):
        command_parser.add_argument("--reach", type=float)
        command_parser.add_argument("--area", nargs=3, action="append", metavar=("NAME", "REGION", "BLOCK"))
        command_parser.add_argument("--partition", default="telemetry_pipe")
        command_parser.add_argument("--within", type=float, nargs="+", default=[15.0, 30.0])
    reach_parser = commands.add_parser("reach")
    reach_parser.add_argument("--lef", nargs="+", required=True)
    reach_parser.add_argument("--level", nargs=5, action="append", required=True,
                              metavar=("NAME", "DEF", "MAP", "REGION", "BLOCK"))
    reach_parser.add_argument("--partition", default="telemetry_pipe")
    reach_parser.add_argument("--within", type=float, nargs="+", default=[15.0, 30.0])
    options = parser.parse_args(argv[1:])

    label = "report-spares" if options.command == "reach" else "check-spares"
    try:
        masters = cell_census.read_lef(options.lef)
        if options.command in ("check", "eco"):
            failed, summary = (check if options.command == "check" else eco)(options, masters)
            print(f"{'FAIL' if failed else 'PASS'} check-spares: {summary}")
            sys.exit(1 if failed else 0)
        reach(options, masters)
    except (SpareError, cell_census.CensusError, targets.TargetError, OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main(sys.argv)
