#!/usr/bin/env python3
# ============================================================================
# splice_def.py
# Splices routed nets into a patched DEF
# ============================================================================

import argparse
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_WORDS = {"(", ")", "NEW", ";", "+", "*", "RECT", "VIRTUAL", "MASK",
              "TAPER", "TAPERRULE", "STYLE"}


def fail(message):
    sys.exit(f"splice_def: error: {message}")


# ----------------------------------------------------------------------------
# DEF sections and statements
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path, newline="") as handle:
        return handle.readlines()


def find_section(lines, name):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"{name}\s+\d+\s*;", line):
            start = number
        elif start is not None and line.strip() == f"END {name}":
            end = number
            break
    if start is None or end is None:
        return None
    return start, end


def statements(lines, section):
    """Yields (name, first line, line after the last) of each statement."""
    start, end = section
    number = start + 1
    while number < end:
        text = lines[number].strip()
        if not text.startswith("- "):
            fail(f"unexpected line {number + 1}: {text[:60]}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                fail(f"statement at line {first + 1} has no end")
        number += 1
        yield text.split()[1], first, number


def net_index(lines, section):
    index = {}
    for name, first, last in statements(lines, section):
        index[name] = (first, last)
    return index


def connections(block):
    tokens = " ".join(block).split()
    pins = set()
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        pins.add(tuple(tokens[position + 1:close]))
        position = close + 1
        if position < len(tokens) and tokens[position] == "+" \
                and tokens[position + 1] == "SYNTHESIZED":
            position += 2
    return pins


def routing_text(block):
    text = " ".join(block).split()
    for position, token in enumerate(text):
        if token == "+" and position + 1 < len(text) and text[position + 1] in ROUTING_KEYWORDS:
            return text[position:]
    return []


def used_vias(block):
    tokens = routing_text(block)
    vias = set()
    for position in range(1, len(tokens)):
        token = tokens[position]
        if tokens[position - 1] == ")" and token not in PATH_WORDS \
                and not token.lstrip("-").isdigit():
            vias.add(token)
    return vias


def used_layers(block):
    tokens = routing_text(block)
    layers = set()
    for position, token in enumerate(tokens[:-1]):
        if token in ROUTING_KEYWORDS or token == "NEW":
            layers.add(tokens[position + 1])
    return layers


def via_definitions(lines):
    section = find_section(lines, "VIAS")
    if section is None:
        return {}
    return {name: "".join(lines[first:last])
            for name, first, last in statements(lines, section)}


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Replace the changed nets of a patched DEF with their "
                    "wiring from the routed DEF of the held-nets session.")
    parser.add_argument("patched", help="patched DEF, every other line is kept")
    parser.add_argument("routed", help="DEF written by route_held.tcl")
    parser.add_argument("nets", help="changed nets, one name a line")
    parser.add_argument("-o", "--output", required=True, help="spliced DEF")
    options = parser.parse_args()

    with open(options.nets) as handle:
        changed = sorted(set(handle.read().split()))
    if not changed:
        fail(f"{options.nets} names no net")

    patched = read_lines(options.patched)
    routed = read_lines(options.routed)
    patched_nets = find_section(patched, "NETS")
    routed_nets = find_section(routed, "NETS")
    if patched_nets is None or routed_nets is None:
        fail("a DEF has no NETS section")
    patched_index = net_index(patched, patched_nets)
    routed_index = net_index(routed, routed_nets)

    missing = [name for name in changed if name not in patched_index]
    if missing:
        fail(f"not in the NETS of {options.patched}: {' '.join(missing)}")
    missing = [name for name in changed if name not in routed_index]
    if missing:
        fail(f"not in the NETS of {options.routed}: {' '.join(missing)}")

    # Replacement blocks, checked against the patched connections
    replacements = {}
    needed_vias = set()
    for name in changed:
        first, last = patched_index[name]
        old_block = patched[first:last]
        first, last = routed_index[name]
        new_block = routed[first:last]
        if connections(old_block) != connections(new_block):
            fail(f"{name}: the routed DEF connects other pins than the patched DEF")
        # A tie net whose every load was taken keeps its one pin and no wire
        if not routing_text(new_block) and len(connections(new_block)) > 1:
            fail(f"{name}: no wiring in {options.routed}")
        replacements[patched_index[name][0]] = (name, patched_index[name][1], new_block)
        needed_vias |= used_vias(new_block)
        print(f"replaced {name}: {last - first} lines for {len(old_block)} "
              f"({'had wiring' if routing_text(old_block) else 'no wiring before'}), "
              f"layers {' '.join(sorted(used_layers(new_block)))}")

    # Vias that the router defined in the design
    patched_vias = via_definitions(patched)
    routed_vias = via_definitions(routed)
    added_vias = []
    for via in sorted(needed_vias):
        if via in patched_vias:
            if via in routed_vias and routed_vias[via] != patched_vias[via]:
                fail(f"via {via} is defined differently in the two DEFs")
        elif via in routed_vias:
            added_vias.append(via)
    library_vias = sorted(needed_vias - set(patched_vias) - set(added_vias))
    if library_vias:
        print(f"library vias used: {' '.join(library_vias)}")

    output = []
    number = 0
    vias_section = find_section(patched, "VIAS")
    while number < len(patched):
        if number in replacements:
            name, last, block = replacements[number]
            output.extend(block)
            number = last
            continue
        if added_vias and vias_section and number == vias_section[0]:
            count = int(patched[number].split()[1]) + len(added_vias)
            ending = patched[number][len(patched[number].rstrip("\r\n")):]
            output.append(f"VIAS {count} ;{ending}")
            number += 1
            continue
        if added_vias and vias_section and number == vias_section[1]:
            for via in added_vias:
                output.append(routed_vias[via])
                print(f"added via definition {via}")
        output.append(patched[number])
        number += 1
    if added_vias and not vias_section:
        fail(f"the router defined vias ({' '.join(added_vias)}) and "
             f"{options.patched} has no VIAS section to take them")

    with open(options.output, "w", newline="") as handle:
        handle.writelines(output)
    print(f"wrote {options.output}: {len(changed)} nets replaced, "
          f"{len(added_vias)} via definitions added")


if __name__ == "__main__":
    main()
