#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace, shift testbench and its verdict
# ============================================================================
"""usage:
  scan_chains.py trace TOP OUT.json NETLIST... [--partition MODULE=CHAINS.json]
  scan_chains.py bench CHAINS.json OUT.sv
  scan_chains.py judge CHAINS.json SIM.log [CHAINS.json SIM.log]...
"""

import json
import random
import re
import sys

import netlist

PATTERN_BITS = 256
PATTERN_SEED = 7


def fail(message):
    print(f"FAIL check-scan: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

def cell_kind(cell):
    if re.match(r"SDF[HL]", cell):
        return "scan"
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"INV", cell):
        return "inverter"
    return "other"


class Tracer:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions       # module name -> chain table
        self.loads = {}                    # net bit -> [(instance, pin, bit index)]
        self.drivers = {}
        self.aliases = {}
        for cell, name, pins in module.instances:
            sub = partitions.get(cell)
            for pin, bits in pins.items():
                if sub is not None:
                    direction = sub["ports"].get(pin)
                    if direction is None:
                        raise netlist.NetlistError(f"{name}: {cell} has no port {pin}")
                    output = direction == "output"
                else:
                    output = pin in netlist.OUTPUT_PINS
                width = len(bits)
                for position, bit in enumerate(bits):
                    entry = (cell, name, pin, width - 1 - position)
                    (self.drivers if output else self.loads).setdefault(bit, []).append(entry)
        for left, right in module.assigns:
            self.aliases.setdefault(right, []).append(left)
        self.outputs = set()
        for name, (direction, _, _) in module.ports.items():
            if direction == "output":
                self.outputs.update(module.port_bits(name))

    def net_of(self, instance, pin):
        for cell, name, pins in self.module.instances:
            if name == instance:
                return pins[pin]
        raise netlist.NetlistError(f"no instance {instance}")

    def successors(self, start, inversions):
        """Scan sinks reached from a net through buffers and inverters."""
        found = []
        stack = [(start, inversions)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs and net.startswith("scan_out["):
                found.append(("port", net, inverted))
            for alias in self.aliases.get(net, []):
                stack.append((alias, inverted))
            for cell, name, pin, bit in self.loads.get(net, []):
                kind = cell_kind(cell)
                if cell in self.partitions:
                    if pin == "scan_in":
                        found.append(("partition", (cell, name, bit), inverted))
                elif kind == "scan" and pin == "SI":
                    found.append(("flop", (cell, name), inverted))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.net_of(name, "Y")[0]
                    stack.append((output, inverted + (kind == "inverter")))
        return found

    def chain(self, index):
        net = f"scan_in[{index}]"
        inversions = 0
        length = 0
        parts = []
        visited = set()
        while True:
            found = self.successors(net, inversions)
            if len(found) != 1:
                names = ", ".join(str(f[1]) for f in found[:4]) or "nothing"
                raise netlist.NetlistError(
                    f"chain {index}: after {length} flops net {net} reaches {len(found)} scan sinks ({names})")
            kind, target, inversions = found[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise netlist.NetlistError(f"chain {index} ends at {target}")
                return {"length": length, "inversions": inversions, "parity": inversions % 2,
                        "parts": parts}
            if kind == "flop":
                cell, name = target
                if name in visited:
                    raise netlist.NetlistError(f"chain {index} loops at {name}")
                visited.add(name)
                length += 1
                output = "QN" if cell.startswith("SDFH") or cell.startswith("SDFL") else "Q"
                inversions += output == "QN"
                net = self.flop_output[name]
            else:
                cell, name, bit = target
                inner = self.partitions[cell]["chains"].get(str(bit))
                if inner is None:
                    raise netlist.NetlistError(f"{name}: {cell} has no chain {bit}")
                length += inner["length"]
                inversions += inner["inversions"]
                parts.append(f"{name}:{bit}")
                net = self.instance_pins[name]["scan_out"][len(self.instance_pins[name]["scan_out"]) - 1 - bit]

    def prepare(self):
        self.flop_output = {}
        self.instance_pins = {}
        for cell, name, pins in self.module.instances:
            if cell_kind(cell) == "scan":
                output = "QN" if "QN" in pins else "Q"
                self.flop_output[name] = pins[output][0]
            if cell in self.partitions:
                self.instance_pins[name] = pins


def trace(argv):
    top, out = argv[0], argv[1]
    files = []
    partitions = {}
    arguments = argv[2:]
    while arguments:
        argument = arguments.pop(0)
        if argument == "--partition":
            module, path = arguments.pop(0).split("=")
            with open(path) as handle:
                partitions[module] = json.load(handle)
        else:
            files.append(argument)
    modules = {}
    for path in files:
        modules.update(netlist.read(path))
    if top not in modules:
        fail(f"no module {top} in {' '.join(files)}")
    module = modules[top]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        fail(f"{top} has no scan ports")
    tracer = Tracer(module, partitions)
    tracer.prepare()
    count = len(module.port_bits("scan_in"))
    chains = {}
    for index in range(count):
        chains[str(index)] = tracer.chain(index)
    flops = sum(1 for cell, _, _ in module.instances if cell_kind(cell) == "scan")
    on_chains = sum(c["length"] for c in chains.values()) - sum(
        partitions[cell]["flops"] for cell, name, _ in module.instances if cell in partitions)
    if on_chains != flops:
        fail(f"{top}: {flops} scan flops, {on_chains} on chains")
    total = flops + sum(partitions[cell]["flops"] for cell, _, _ in module.instances if cell in partitions)
    ports = {}
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        ports[name] = direction
    table = {"top": top, "files": files, "flops": total, "chains": chains, "ports": ports,
             "widths": {n: module.ports[n][1:] for n in module.port_order}}
    with open(out, "w") as handle:
        json.dump(table, handle, indent=1)
    for index, chain in chains.items():
        via = f" through {', '.join(chain['parts'])}" if chain["parts"] else ""
        print(f"chain {index:>2}: {chain['length']:5d} flops, {chain['inversions']:5d} inversions, "
              f"{'inverting' if chain['parity'] else 'non-inverting'}{via}")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def patterns(chains):
    generator = random.Random(PATTERN_SEED)
    return {index: [generator.randint(0, 1) for _ in range(PATTERN_BITS)] for index in chains}


def bench(argv):
    with open(argv[0]) as handle:
        table = json.load(handle)
    chains = table["chains"]
    count = len(chains)
    cycles = max(c["length"] for c in chains.values()) + PATTERN_BITS + 4
    bits = patterns(chains)
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "presetn": 1}
    lines = []
    add = lines.append
    add(f"// {table['top']} shift bench, written by checks/scan_chains.py")
    add("`timescale 1ns/1ps")
    add("module scan_tb;")
    add("  logic clk = 0;")
    add(f"  logic [{count - 1}:0] scan_in = '0;")
    add(f"  wire  [{count - 1}:0] scan_out;")
    connections = []
    for name, direction in table["ports"].items():
        msb, lsb = table["widths"][name]
        width = "" if msb is None else f"[{msb}:{lsb}] "
        if name in ("clk", "pclk"):
            connections.append(f".{name}(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            add(f"  logic {width}{name}_drive = '{held.get(name, 0)};")
            connections.append(f".{name}({name}_drive)")
        else:
            add(f"  wire {width}{name}_seen;")
            connections.append(f".{name}({name}_seen)")
    for index in range(count):
        pattern = "".join(str(b) for b in reversed(bits[str(index)]))
        add(f"  localparam logic [{PATTERN_BITS - 1}:0] PATTERN_{index} = {PATTERN_BITS}'b{pattern};")
    add("")
    add(f"  {table['top']} dut ({', '.join(connections)});")
    add("")
    add("  // Both clocks at 100 MHz, in phase")
    add("  always #5 clk = ~clk;")
    add("")
    add("  // Sample at the falling edge, then drive the next bit")
    add("  initial begin")
    add(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    add("      @(negedge clk);")
    add('      $display("SHIFT %0d %b", cycle, scan_out);')
    for index in range(count):
        add(f"      scan_in[{index}] = cycle < {PATTERN_BITS} ? PATTERN_{index}[cycle] : 1'b0;")
    add("    end")
    add('    $display("SHIFT DONE");')
    add("    $finish;")
    add("  end")
    add("endmodule")
    with open(argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge_level(chains_path, log_path):
    with open(chains_path) as handle:
        table = json.load(handle)
    chains = table["chains"]
    count = len(chains)
    bits = patterns(chains)
    samples = []
    done = False
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"SHIFT (\d+) ([01xXzZ]+)$", line.strip())
            if match:
                if int(match.group(1)) != len(samples) or len(match.group(2)) != count:
                    fail(f"unparsed sample: {line.strip()}")
                samples.append(match.group(2)[::-1])
            elif line.strip() == "SHIFT DONE":
                done = True
    if not done:
        fail(f"{table['top']}: the shift run did not finish ({len(samples)} cycles in {log_path})")
    faults = []
    lengths = []
    for index, chain in chains.items():
        position = int(index)
        seen = [sample[position] for sample in samples]
        pattern = [b ^ chain["parity"] for b in bits[index]]

        def matches(offset):
            window = seen[offset:offset + PATTERN_BITS]
            return len(window) == PATTERN_BITS and all(s == str(p) for s, p in zip(window, pattern))

        length = chain["length"]
        lengths.append(length)
        if matches(length):
            continue
        measured = [d for d in range(len(samples)) if matches(d)]
        if measured:
            faults.append(f"chain {index} shifts {measured[0]} cycles, netlist holds {length} flops")
        else:
            window = "".join(seen[length:length + 16])
            expected = "".join(str(b) for b in pattern[:16])
            faults.append(f"chain {index} ({length} flops) gives {window}... for {expected}...")
    if faults:
        fail(f"{table['top']}: " + "; ".join(faults))
    return f"{table['top']} {count} chains, {table['flops']} flops, {min(lengths)} to {max(lengths)} long"


def judge(argv):
    if not argv or len(argv) % 2:
        sys.exit(__doc__)
    levels = [judge_level(argv[i], argv[i + 1]) for i in range(0, len(argv), 2)]
    print(f"PASS check-scan: {'; '.join(levels)}, every pattern out after its chain length")


def main(argv):
    commands = {"trace": trace, "bench": bench, "judge": judge}
    if len(argv) < 3 or argv[1] not in commands:
        sys.exit(__doc__)
    try:
        commands[argv[1]](argv[2:])
    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main(sys.argv)
