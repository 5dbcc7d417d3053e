#!/usr/bin/env python3
# ============================================================================
# cell_census.py
# Placed cells of one routed level by kind
# ============================================================================
"""usage: cell_census.py --def FINAL.def --netlist FINAL.v --synth SYNTH.v --lef LEF...
                      [--top NAME] [--pipe-ports REGEX] [--tsv OUT.tsv] [--cells OUT.tsv]"""

import argparse
import collections
import gzip
import re
import sys

import netlist
import targets

# Kit cell families
PASSING = re.compile(r"^(BUF|HB|INV)")
DELAY_CELL = re.compile(r"^HB\d")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
SRAM = re.compile(r"^fakeram")
SCAN_INPUT = "SI"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")

# Spare cells for metal-only changes, by name
SPARE_NAME = re.compile(r"^spare_")

# Prefixes that layout gives the cells it inserts. Each was matched to the
# repair commands of the stage whose DEF first holds it.
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAMES = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("slew, load and fanout repair", re.compile(r"^(fanout|load_slew|max_length|max_cap|wire)\d+$")),
    ("rebuffering (placement and setup repair)", re.compile(r"^(rebuffer|split)\d+$")),
    ("logic rebuilt by setup repair", re.compile(r"^remap\d+$")),
]

# Rows of the table in print order: group, class. The resizing row is an
# area change, and its count is not added to the cells.
ROWS = [
    ("synthesized", "synthesized logic"),
    ("synthesized", "resizing of synthesized logic"),
    ("synthesized", "scan flops"),
    ("synthesized", "registers without scan"),
    ("clock", "clock gates"),
    ("clock", "clock tree buffers"),
] + [("timing repair", name) for name, _ in REPAIR_NAMES] + [
    ("hold", "hold cells on scan links"),
    ("hold", "hold cells behind pipe inputs"),
    ("hold", "hold cells, other"),
    ("spare", "spare cells"),
    ("physical", "tie cells"),
    ("physical", "tap cells"),
    ("macros", "SRAM macros"),
    ("macros", "partition instances"),
    ("physical", "fill and decap"),
]
NOT_STANDARD = {"tap cells", "SRAM macros", "partition instances", "fill and decap"}
RESIZE_ROW = "resizing of synthesized logic"
SPARE_ROW = "spare cells"


class CensusError(Exception):
    pass


def fail(message):
    print(f"FAIL cell census: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}      # pin -> direction
        self.clocks = set()

    @property
    def area(self):
        return self.size[0] * self.size[1]

    def outputs(self):
        return {pin for pin, direction in self.pins.items() if direction == "OUTPUT"}


def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            definitions = False
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    master.size = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    master.clocks.add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    if not masters:
        raise CensusError("no MACRO in the LEF files")
    for master in masters.values():
        if master.size is None:
            raise CensusError(f"LEF macro {master.name} has no SIZE")
    return masters


def read_module(path, top):
    try:
        modules = netlist.read(path)
    except netlist.NetlistError as error:
        raise CensusError(f"{path}: {error}")
    if top is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise CensusError(f"{path}: {len(roots)} top modules, give --top")
        top = roots[0]
    if top not in modules:
        raise CensusError(f"{path}: no module {top}")
    return modules[top]


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    """Drivers and loads of every net bit of a flat module."""

    def __init__(self, module, masters):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.input_ports = collections.defaultdict(list)
        self.output_ports = collections.defaultdict(list)

        alias = {}

        def root(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            if root(left) != root(right):
                alias[root(left)] = root(right)

        for name, (direction, _, _) in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    self.input_ports[root(bit)].append(name)
                elif direction == "output":
                    self.output_ports[root(bit)].append(name)

        for cell, name, pins in module.instances:
            if cell not in masters:
                raise CensusError(f"netlist cell {name}: master {cell} has no LEF")
            master = masters[cell]
            self.masters[name] = master
            self.pins[name] = {}
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    bit_pin = pin if len(bits) == 1 and pin in master.pins else f"{pin}[{len(bits) - 1 - index}]"
                    direction = master.pins.get(bit_pin)
                    if direction is None:
                        raise CensusError(f"netlist cell {name}: {cell} has no pin {bit_pin}")
                    net = root(bit)
                    self.pins[name][bit_pin] = net
                    if direction == "OUTPUT":
                        self.drivers[net] = (name, bit_pin)
                    elif direction == "INPUT":
                        self.loads[net].append((name, bit_pin))

    def output_net(self, name):
        for pin in self.masters[name].outputs():
            if pin in self.pins[name]:
                return self.pins[name][pin]
        return None

    def input_nets(self, name):
        master = self.masters[name]
        return [net for pin, net in self.pins[name].items() if master.pins.get(pin) == "INPUT"]

    def passes(self, name):
        return bool(PASSING.match(self.masters[name].name))

    def clocked(self, name):
        return bool(self.masters[name].clocks)

    def block(self, name):
        return self.masters[name].kind.startswith("BLOCK")

    def source(self, net):
        """First driver back through buffers, delay cells and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in self.drivers:
                return None
            name, _ = self.drivers[net]
            if not self.passes(name):
                return name
            inputs = self.input_nets(name)
            if len(inputs) != 1:
                return name
            net = inputs[0]
        return None

    def sinks(self, net):
        """Pins and ports reached forward through passing cells."""
        found = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if self.passes(name):
                    following = self.output_net(name)
                    if following is not None:
                        nets.append(following)
                else:
                    found.append((name, pin))
            found += [(None, port) for port in self.output_ports.get(net, [])]
        return found

    def forward_cone(self, nets):
        """Cells from the nets up to the first register, clock gate or block."""
        cone = set()
        nets = list(nets)
        while nets:
            net = nets.pop()
            for name, _ in self.loads.get(net, []):
                if name in cone or self.clocked(name) or self.block(name):
                    continue
                cone.add(name)
                following = self.output_net(name)
                if following is not None:
                    nets.append(following)
        return cone

    def backward_cone(self, nets):
        cone = set()
        nets = list(nets)
        while nets:
            net = nets.pop()
            if net not in self.drivers:
                continue
            name, _ = self.drivers[net]
            if name in cone or self.clocked(name) or self.block(name):
                continue
            cone.add(name)
            nets += self.input_nets(name)
        return cone

    def clock_network(self):
        """Buffers and clock gates between clock pins and their roots."""
        sink_nets = set()
        for name, pins in self.pins.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if pin in master.clocks or (self.block(name) and pin.lower() == "clk"):
                    sink_nets.add(net)
        network = set()
        nets = list(sink_nets)
        while nets:
            net = nets.pop()
            if net not in self.drivers:
                continue
            name, _ = self.drivers[net]
            if name in network:
                continue
            master = self.masters[name]
            if CLOCK_GATE.match(master.name):
                network.add(name)
                nets += [self.pins[name][pin] for pin in master.clocks if pin in self.pins[name]]
            elif self.passes(name):
                network.add(name)
                nets += self.input_nets(name)
        return network


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def hold_class(connectivity, name, pipe_cone, input_cone, output_cone):
    """Class and detail of a hold cell, in the order of the hold census."""
    inputs = connectivity.input_nets(name)
    output = connectivity.output_net(name)
    source = connectivity.source(inputs[0]) if inputs else None
    sinks = connectivity.sinks(output) if output is not None else []
    scan_sinks = sum(1 for cell, pin in sinks if cell is not None and pin == SCAN_INPUT)
    from_register = source is not None and connectivity.clocked(source) \
        and not CLOCK_GATE.match(connectivity.masters[source].name)
    if from_register and scan_sinks and scan_sinks == len(sinks):
        return "hold cells on scan links", ""
    if name in pipe_cone:
        return "hold cells behind pipe inputs", ""
    if name in input_cone:
        return "hold cells, other", "behind other inputs"
    if name in output_cone:
        return "hold cells, other", "before outputs"
    if source is not None and connectivity.block(source):
        return "hold cells, other", "from macro or partition pin"
    if any(cell is not None and connectivity.block(cell) for cell, _ in sinks):
        return "hold cells, other", "into macro or partition pin"
    if scan_sinks:
        return "hold cells, other", "shared net with scan input"
    return "hold cells, other", "register to register"


def classify(components, masters, final, synth, pipe_ports):
    connectivity = Connectivity(final, masters)
    synth_masters = {name: cell for cell, name, _ in synth.instances}

    pipe_nets = [net for net, ports in connectivity.input_ports.items()
                 if any(re.match(pipe_ports, port) for port in ports)]
    if not pipe_nets:
        raise CensusError(f"no input port matches {pipe_ports}")
    other_nets = [net for net, ports in connectivity.input_ports.items() if net not in pipe_nets]
    clocks = connectivity.clock_network()
    pipe_cone = connectivity.forward_cone(pipe_nets)
    input_cone = connectivity.forward_cone(other_nets)
    output_cone = connectivity.backward_cone(list(connectivity.output_ports))

    cells = []
    for raw_name, cell, _ in components:
        name = unescape(raw_name)
        if cell not in masters:
            raise CensusError(f"component {name}: master {cell} has no LEF")
        master = masters[cell]
        kind = master.kind
        detail = ""
        if kind.startswith("CORE SPACER"):
            cells.append((name, cell, "fill and decap", cell.split("_")[0]))
            continue
        if kind.startswith("CORE WELLTAP"):
            detail = "row end" if name.startswith("PHY_EDGE_ROW") else "in row"
            cells.append((name, cell, "tap cells", detail))
            continue
        if name not in connectivity.masters:
            raise CensusError(f"component {name} ({cell}) is not in the netlist")
        if connectivity.masters[name].name != cell:
            raise CensusError(f"component {name} is {cell} in the DEF and "
                              f"{connectivity.masters[name].name} in the netlist")
        if SPARE_NAME.match(name):
            cells.append((name, cell, SPARE_ROW, short(cell)))
            continue
        origin = synth_masters.get(name)
        if kind.startswith("BLOCK"):
            label = "SRAM macros" if SRAM.match(cell) else "partition instances"
        elif kind.startswith("CORE TIE"):
            label = "tie cells"
            detail = "synthesized" if origin else "inserted"
        elif CLOCK_GATE.match(cell):
            label = "clock gates"
            detail = "synthesized" if origin else "inserted"
            if name not in clocks:
                detail += "; no clock pin behind it"
        elif name in clocks:
            label = "clock tree buffers"
            prefix = re.match(r"clkbuf_sram|clkbuf_leaf|clkbuf", name)
            detail = "synthesized" if origin else prefix.group(0) + "*" if prefix else re.sub(r"\d+$", "", name)
        elif origin is not None:
            if master.clocks:
                label = "scan flops" if SCAN_FLOP.match(cell) else "registers without scan"
            else:
                label = "synthesized logic"
        elif HOLD_NAME.match(name) or DELAY_CELL.match(cell):
            label, detail = hold_class(connectivity, name, pipe_cone, input_cone, output_cone)
            how = "inserted" if HOLD_NAME.match(name) else f"{re.sub(r'[0-9]+$', '', name)}* sized to delay cell"
            detail = how + (f"; {detail}" if detail else "")
        else:
            label = next((row for row, pattern in REPAIR_NAMES if pattern.match(name)), None)
            if label is None:
                raise CensusError(f"component {name} ({cell}) is unclassified")
            detail = re.sub(r"\d+$", "", name)
        cells.append((name, cell, label, detail))

    missing = set(connectivity.masters) - {name for name, _, _, _ in cells}
    if missing:
        raise CensusError(f"{len(missing)} netlist cells are not in the DEF, such as {sorted(missing)[0]}")
    return cells, synth_masters


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def short(master):
    return master.replace("_ASAP7_75t", "")


def census(cells, masters, synth_masters):
    rows = {label: {"count": 0, "area": 0.0, "details": collections.Counter(),
                    "masters": collections.Counter(), "changed": 0, "change": 0.0} for _, label in ROWS}
    resize = rows[RESIZE_ROW]
    for name, cell, label, detail in cells:
        row = rows[label]
        row["count"] += 1
        row["masters"][short(cell)] += 1
        for facet in filter(None, detail.split("; ")):
            row["details"][facet] += 1
        area = masters[cell].area
        origin = synth_masters.get(name, cell)
        if origin != cell:
            change = area - masters[origin].area
            row["changed"] += 1
            row["change"] += change
            if label == "synthesized logic":
                resize["count"] += 1
                resize["area"] += change
                same_size = VT_SUFFIX.sub("", origin) == VT_SUFFIX.sub("", cell)
                resize["details"]["Vt only" if same_size else "larger" if change > 0 else
                                  "smaller" if change < 0 else "same area"] += 1
                area -= change
        row["area"] += area
    return rows


def reconciliation(cells, synth_masters, masters):
    kept = {name for name, _, _, _ in cells if name in synth_masters}
    synthesized = [name for name, cell in synth_masters.items()
                   if not masters[cell].kind.startswith("BLOCK")]
    removed = [name for name in synthesized if name not in kept]
    removed_kinds = collections.Counter(
        "buffers and inverters" if PASSING.match(synth_masters[name]) else "logic" for name in removed)
    return len(synthesized), len(removed), removed_kinds


def write_tsv(path, rows, standard):
    with open(path, "w") as handle:
        handle.write("group\tclass\tcount\tin_sum\tarea_um2\tshare_of_cells_pct\tdetail\n")
        for group, label in ROWS:
            row = rows[label]
            if label == SPARE_ROW and not row["count"]:
                continue
            in_sum = label != RESIZE_ROW
            share = f"{100.0 * row['count'] / standard:.2f}" if in_sum and label not in NOT_STANDARD else ""
            details = "; ".join(f"{key} {value}" for key, value in sorted(row["details"].items()))
            handle.write(f"{group}\t{label}\t{row['count']}\t{'yes' if in_sum else 'no'}\t"
                         f"{row['area']:.4f}\t{share}\t{details}\n")


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top")
    parser.add_argument("--pipe-ports", default=r"^pipe[0-9]*_")
    parser.add_argument("--tsv")
    parser.add_argument("--cells")
    options = parser.parse_args(argv[1:])

    try:
        masters = read_lef(options.lef)
        layout = targets.read_def(options.def_file)
        declared = len(layout["components"])
        final = read_module(options.netlist, options.top)
        synth = read_module(options.synth, options.top)
        if synth.name != final.name:
            raise CensusError(f"the synthesized netlist is {synth.name}, the routed one {final.name}")
        for cell, name, _ in synth.instances:
            if cell not in masters:
                raise CensusError(f"synthesized cell {name}: master {cell} has no LEF")
        cells, synth_masters = classify(layout["components"], masters, final, synth, options.pipe_ports)
        sizes = {name: master.size for name, master in masters.items()}
        utilization, core = targets.utilization(layout, sizes, final.name)
    except (CensusError, targets.TargetError, OSError, ValueError) as error:
        fail(str(error))

    rows = census(cells, masters, synth_masters)

    # Sum checks
    counted = sum(rows[label]["count"] for _, label in ROWS if label != RESIZE_ROW)
    if counted != declared:
        fail(f"{counted} cells in the classes for {declared} components")
    placed_area = sum(masters[cell].area for _, cell, _, _ in cells)
    class_area = sum(rows[label]["area"] for _, label in ROWS)
    if abs(placed_area - class_area) > 1e-6 * max(placed_area, 1.0):
        fail(f"class areas add to {class_area:.4f} um2 for {placed_area:.4f} um2 placed")
    used_area = class_area - rows["fill and decap"]["area"]
    if abs(100.0 * used_area / core - utilization) > 0.005:
        fail(f"class areas give {100.0 * used_area / core:.2f}% utilization against {utilization:.2f}%")

    standard = sum(rows[label]["count"] for _, label in ROWS
                   if label not in NOT_STANDARD and label != RESIZE_ROW)
    synthesized, removed, removed_kinds = reconciliation(cells, synth_masters, masters)
    spares = rows[SPARE_ROW]["count"]
    added = standard - spares - (synthesized - removed)

    # Table
    print(f"Cell census of {final.name} ({options.def_file})")
    print()
    print(f"{'Group':<14} {'Class':<42} {'Count':>8} {'Area um2':>11} {'Cells %':>8}")
    print(f"{'-' * 14} {'-' * 42} {'-' * 8} {'-' * 11} {'-' * 8}")
    for group, label in ROWS:
        row = rows[label]
        if label == SPARE_ROW and not row["count"]:
            continue
        count = f"({row['count']:,})" if label == RESIZE_ROW else f"{row['count']:,}"
        share = "" if label in NOT_STANDARD or label == RESIZE_ROW else f"{100.0 * row['count'] / standard:.2f}"
        print(f"{group:<14} {label:<42} {count:>8} {row['area']:>11.3f} {share:>8}")
        notes = [f"{key} {value:,}" for key, value in sorted(row["details"].items())]
        if row["changed"] and label != "synthesized logic":
            notes.append(f"{row['changed']:,} on another master than in synthesis, {row['change']:+.3f} um2")
        if notes:
            print(f"{'':<17}" + ", ".join(notes))
    print(f"{'-' * 14} {'-' * 42} {'-' * 8} {'-' * 11} {'-' * 8}")
    print(f"{'':<14} {'components':<42} {counted:>8,} {class_area:>11.3f}")
    print(f"{'':<14} {'placed standard cells':<42} {standard:>8,}")
    print()

    # Where the synthesized count went
    print(f"Synthesized standard cells {synthesized:,}, removed by repair {removed:,} "
          f"({', '.join(f'{key} {value:,}' for key, value in sorted(removed_kinds.items())) or 'none'}), "
          f"added by layout {added:,}, " + (f"spare cells {spares:,}, " if spares else "") + f"placed {standard:,}")

    # Masters of the hold classes
    for _, label in ROWS:
        if label.startswith("hold") and rows[label]["count"]:
            print(f"{label}: " + ", ".join(f"{key} {value:,}" for key, value in rows[label]["masters"].most_common()))

    print(f"Utilization {utilization:.2f}% of {core:.1f} um2 of rows: {used_area:.3f} um2 of cells, "
          f"taps and macros, fill and decap left out")

    if options.tsv:
        write_tsv(options.tsv, rows, standard)
    if options.cells:
        with open(options.cells, "w") as handle:
            handle.write("cell\tmaster\tclass\tdetail\tsynthesized_master\n")
            for name, cell, label, detail in cells:
                handle.write(f"{name}\t{cell}\t{label}\t{detail}\t{synth_masters.get(name, '')}\n")


if __name__ == "__main__":
    main(sys.argv)
