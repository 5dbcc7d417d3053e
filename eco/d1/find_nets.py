#!/usr/bin/env python3
# ============================================================================
# find_nets.py
# Nets of a netlist that equal a given function of registers
# ============================================================================
"""List the nets in a flop's input cone that equal a function of registers.

usage: find_nets.py NETLIST OUT --root FLOP --target KIND PATTERN A B
                    [--scenario TERMS ...] --lib LIB ...

FLOP names the flop whose D input cone is searched. PATTERN names a register
with {bit} for the bit number (u_config.g_counter[2].count[{bit}]). KIND is
'and' (the AND of bits A to B) or 'equal' (bits 0 to A-1 equal the value B).
The netlist is evaluated on many input vectors at once: the register bits
take the target's own value and its near misses in most vectors, and every
other source is random. A scenario holds sources to fixed values, as comma
separated terms: PORT=V, BUS!=V (any value but V), @FLOP=V (a flop's true
value). A net that equals the target (or its complement) in every vector of
every scenario is listed. The equivalence check of the final netlist is the
proof; this only picks the candidates.
"""

import argparse
import gzip
import random
import re
import sys

LANES = 2048


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = cell.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
                match = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin.group(2))
                if match and re.search(r"direction\s*:\s*output", pin.group(2)):
                    outputs[pin.group(1)] = match.group(1)
            if outputs:
                functions[cell.group(1)] = outputs
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin] = net.strip()
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--root", required=True)
    parser.add_argument("--target", nargs=4, required=True, metavar=("KIND", "PATTERN", "A", "B"))
    parser.add_argument("--scenario", action="append", default=[])
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.lib)
    cells = read_netlist(args.netlist)
    mask = (1 << LANES) - 1
    rng = random.Random(args.seed)

    driver = {}
    by_name = {}
    for master, name, pins in cells:
        by_name[name] = (master, pins)
        for pin in functions.get(master, {}):
            if pins.get(pin):
                driver[pins[pin]] = (master, name, pin)
    flop_qn = {name.split("$")[0]: pins.get("QN")
               for master, name, pins in cells if master.startswith("SDF")}
    roots = [name for name in by_name if name.split("$")[0] == args.root]
    if len(roots) != 1:
        sys.exit(f"find_nets.py: {len(roots)} flops named {args.root}")

    kind, pattern, first, second = args.target
    if kind == "and":
        target_bits = list(range(int(first), int(second) + 1))
        width = max(target_bits) + 1
        wanted = (1 << width) - 1
    elif kind == "equal":
        width = int(first)
        target_bits = list(range(width))
        wanted = int(second, 0)
    else:
        sys.exit(f"find_nets.py: unknown target kind {kind}")
    register_qn = []
    for bit in range(width):
        name = pattern.format(bit=bit)
        if name not in flop_qn:
            sys.exit(f"find_nets.py: no flop {name}")
        register_qn.append(flop_qn[name])

    def pin_inputs(name):
        master, pins = by_name[name]
        outputs = functions.get(master, {})
        return [(pin, net) for pin, net in pins.items() if pin not in outputs and net]

    # The root's input cone in evaluation order, cut at flops and macros
    order = []
    seen = set(register_qn)
    sys.setrecursionlimit(20000)

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in driver:
            return
        master, name, pin = driver[net]
        if master.startswith(("SDF", "DFF", "ICG", "fakeram")):
            return
        for other, input_net in pin_inputs(name):
            visit(input_net)
        order.append(net)

    visit(by_name[roots[0]][1]["D"])
    nets = set(driver) | {net for master, name, pins in cells for net in pins.values()}

    def register_lanes():
        words = []
        for lane in range(LANES):
            if lane == 0:
                word = wanted
            elif lane <= width:
                word = wanted ^ (1 << (lane - 1))
            elif lane < LANES // 2:
                word = wanted
                for bit in range(width):
                    if rng.random() < 0.03:
                        word ^= 1 << bit
            else:
                word = rng.getrandbits(width)
            words.append(word)
        return words

    def evaluate(scenario):
        words = register_lanes()
        values = {}
        target = 0
        for lane, word in enumerate(words):
            if kind == "and":
                hit = all((word >> bit) & 1 for bit in target_bits)
            else:
                hit = word == wanted
            target |= int(hit) << lane
        for bit, net in enumerate(register_qn):
            values[net] = ~sum(((word >> bit) & 1) << lane for lane, word in enumerate(words)) & mask
        for term in filter(None, scenario.split(",")):
            if "!=" in term:
                bus, excluded = term.split("!=")
                bus_width = len([net for net in nets if net.startswith(bus + "[")])
                if bus_width == 0:
                    sys.exit(f"find_nets.py: no bus {bus}")
                lanes = [rng.randrange(1 << bus_width) for lane in range(LANES)]
                lanes = [value if value != int(excluded, 0) else value ^ 1 for value in lanes]
                for bit in range(bus_width):
                    values[f"{bus}[{bit}]"] = sum(((value >> bit) & 1) << lane
                                                  for lane, value in enumerate(lanes))
            else:
                name, value = term.split("=")
                if name.startswith("@"):
                    if name[1:] not in flop_qn:
                        sys.exit(f"find_nets.py: no flop {name[1:]}")
                    values[flop_qn[name[1:]]] = 0 if int(value) else mask
                elif name in nets:
                    values[name] = mask if int(value) else 0
                else:
                    sys.exit(f"find_nets.py: no net {name}")

        def value_of(net):
            if net not in values:
                master = driver.get(net, ("",))[0]
                if master.startswith("TIEHI"):
                    values[net] = mask
                elif master.startswith("TIELO"):
                    values[net] = 0
                else:
                    values[net] = rng.getrandbits(LANES)
            return values[net]

        matches = {}
        for net in order:
            master, name, pin = driver[net]
            v = {p: value_of(n) for p, n in pin_inputs(name)}
            result = eval(python_expression(functions[master][pin])) & mask
            values[net] = result
            if result == target:
                matches[net] = "true"
            elif result == ~target & mask:
                matches[net] = "inverted"
        return matches

    found = None
    for scenario in args.scenario or [""]:
        matches = evaluate(scenario)
        found = matches if found is None else {
            net: polarity for net, polarity in matches.items() if found.get(net) == polarity}

    with open(args.out, "w") as handle:
        handle.write(f"# nets in the cone of {args.root} equal to {kind} of {pattern} {first} {second}, "
                     f"{LANES} vectors a scenario, written by find_nets.py\n")
        for scenario in args.scenario:
            handle.write(f"# scenario {scenario}\n")
        for net, polarity in found.items():
            handle.write(f"{net} {polarity} {driver[net][0]} {driver[net][1]}\n")
    print(f"{args.root}: {len(order)} cone nets, {len(found)} candidates")
    for net, polarity in found.items():
        print(f"  {net} {polarity} {driver[net][0]} {driver[net][1]}")


if __name__ == "__main__":
    main()
