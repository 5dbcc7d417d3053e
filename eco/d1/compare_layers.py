#!/usr/bin/env python3
# ============================================================================
# compare_layers.py
# Lists the layers and nets that differ between two DEFs
# ============================================================================

import argparse
import re
import sys
from collections import Counter

WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
ELEMENT_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def fail(message):
    sys.exit(f"compare_layers: error: {message}")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def lef_layers_and_vias(paths):
    """Layer order and the layers of each via of the LEF files."""
    order = []
    vias = {}
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None and len(words) == 2:
                    if words[1] not in order:
                        order.append(words[1])
                elif words[0] == "VIA" and len(words) >= 2:
                    via = words[1]
                    vias[via] = []
                elif via and words[0] == "LAYER":
                    vias[via].append(words[1].rstrip(";"))
                elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return order, vias


def read_def(path):
    """Sections of a DEF as {keyword: [lines]} and the nets of NETS and SPECIALNETS."""
    with open(path, newline="") as handle:
        lines = handle.readlines()
    other = []
    nets = {"NETS": {}, "SPECIALNETS": {}}
    vias = {}
    section = None
    block = []
    for line in lines:
        text = line.strip()
        if section is None:
            match = re.match(r"(NETS|SPECIALNETS|VIAS)\s+\d+\s*;", text)
            if match:
                section = match.group(1)
                if section == "VIAS":
                    other.append(line)
                continue
            other.append(line)
            continue
        if text == f"END {section}":
            if section == "VIAS":
                other.append(line)
            section = None
            continue
        if section == "VIAS":
            other.append(line)
        block.append(line)
        if text.endswith(";"):
            name = " ".join(block).split()[1]
            if section == "VIAS":
                vias[name] = via_layers(" ".join(block))
            else:
                nets[section][name] = "".join(block)
            block = []
    return other, nets, vias


def statement_keywords(before, after):
    """Keywords of the sections or statements that hold differing lines."""
    keywords = set()
    for lines, others in ((before, set(after)), (after, set(before))):
        keyword = ""
        for line in lines:
            if line[:1].isalpha():
                keyword = line.split()[0]
            if line not in others:
                keywords.add(keyword)
    return keywords


def via_layers(text):
    match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
    if match:
        return list(match.groups())
    return sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", text)))


# ----------------------------------------------------------------------------
# Shapes of a net
# ----------------------------------------------------------------------------

def wiring_elements(tokens):
    """Splits a net statement into wiring elements, each a token list."""
    elements = []
    current = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "+" and following in WIRING_KEYWORDS:
            current = []
            elements.append(current)
            position += 2
            if following in ("SHIELD",):
                position += 1
            continue
        if token == "+" and following in ("RECT", "POLYGON", "VIA"):
            current = [following]
            elements.append(current)
            position += 2
            continue
        if token == "+" and following not in ELEMENT_OPTIONS:
            current = None
        elif token == "NEW" and current is not None:
            current = []
            elements.append(current)
            position += 1
            continue
        elif token == ";":
            current = None
        if current is not None:
            current.append(token)
        position += 1
    return elements


def element_shapes(element, via_map):
    """Yields (layers, shape) for one wiring element."""
    if not element:
        return
    if element[0] in ("RECT", "POLYGON"):
        yield [element[1]], tuple(element)
        return
    if element[0] == "VIA":
        name = element[1]
        yield via_map.get(name, [f"via {name}"]), tuple(element)
        return
    layer = element[0]
    options = []
    point = None
    position = 1
    while position < len(element):
        token = element[position]
        if token == "(":
            close = element.index(")", position)
            values = element[position + 1:close]
            new_point = []
            for index, value in enumerate(values):
                if value == "*" and point is not None and index < len(point):
                    new_point.append(point[index])
                else:
                    new_point.append(value)
            new_point = tuple(new_point)
            if point is not None and not (options and options[-1] == "VIRTUAL"):
                ends = tuple(sorted([point[:2], new_point[:2]]))
                yield [layer], ("wire", layer, tuple(options), ends,
                                point[2:], new_point[2:])
            if options and options[-1] == "VIRTUAL":
                options.pop()
            point = new_point
            position = close + 1
        elif token == "RECT" and point is not None:
            close = element.index(")", position)
            offsets = [int(value) for value in element[position + 2:close]]
            x, y = int(point[0]), int(point[1])
            rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            yield [layer], ("rect", layer, rect)
            position = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
            options.append(f"{token} {element[position + 1]}")
            position += 2
        elif token in ("+", "TAPER", "VIRTUAL"):
            if token != "+":
                options.append(token)
            position += 1
        elif point is None:
            options.append(token)
            position += 1
        else:
            name = token
            rest = []
            position += 1
            while position < len(element) and element[position] not in ("(", "NEW", "RECT"):
                rest.append(element[position])
                position += 1
            layers = via_map.get(name, [f"via {name}"])
            yield layers, ("via", name, point[:2], tuple(rest))
            metals = [other for other in layers if other != layer]
            if len(layers) == 3 and layer in layers:
                layer = layers[2] if layers[0] == layer else layers[0]
            elif metals:
                layer = metals[-1]


def shapes_by_layer(text, via_map):
    shapes = {}
    for element in wiring_elements(text.split()):
        for layers, shape in element_shapes(element, via_map):
            for layer in layers:
                shapes.setdefault(layer, Counter())[shape] += 1
    return shapes


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Compare the wiring of two DEFs net by net and list, for "
                    "each layer, whether a shape of a regular or special net changed.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the layers and library vias (the technology LEF)")
    parser.add_argument("--all", action="store_true", help="list every changed net")
    options = parser.parse_args()

    layer_order, via_map = lef_layers_and_vias(options.lef)
    other_before, nets_before, vias_before = read_def(options.before)
    other_after, nets_after, vias_after = read_def(options.after)
    via_map.update(vias_before)
    via_map.update(vias_after)

    print(f"before: {options.before}")
    print(f"after:  {options.after}")
    print()
    if other_before == other_after:
        print("Every line outside NETS and SPECIALNETS is equal.")
    else:
        differing = sorted(statement_keywords(other_before, other_after))
        print(f"Lines outside NETS and SPECIALNETS differ, in: {' '.join(differing)}")

    changed_layers = {}
    changed_text = []
    for section in ("SPECIALNETS", "NETS"):
        before = nets_before[section]
        after = nets_after[section]
        names = sorted(set(before) | set(after))
        equal = [name for name in names if before.get(name) == after.get(name)]
        print(f"{section}: {len(before)} before, {len(after)} after, "
              f"{len(equal)} byte-equal, {len(names) - len(equal)} differ, added or removed")
        for name in names:
            if before.get(name) == after.get(name):
                continue
            shapes_before = shapes_by_layer(before.get(name, ""), via_map)
            shapes_after = shapes_by_layer(after.get(name, ""), via_map)
            layers = [layer for layer in set(shapes_before) | set(shapes_after)
                      if shapes_before.get(layer) != shapes_after.get(layer)]
            if not layers:
                changed_text.append(f"{section} {name}")
            for layer in layers:
                changed_layers.setdefault(layer, []).append(name)
    if changed_text:
        print("Text differs with equal shapes (connections or attributes): "
              + " ".join(changed_text))

    print()
    routing = re.compile(r"^(M\d+|V\d+|Pad)$")
    ranked = [layer for layer in layer_order
              if routing.match(layer) or layer in changed_layers]
    ranked += sorted(layer for layer in changed_layers if layer not in layer_order)
    print(f"{'layer':<8} {'changed':<8} nets")
    for layer in ranked:
        names = sorted(changed_layers.get(layer, []))
        shown = names if options.all or len(names) <= 8 else names[:8] + [f"... {len(names) - 8} more"]
        print(f"{layer:<8} {'yes' if names else 'no':<8} {len(names):>5}  {' '.join(shown)}")


if __name__ == "__main__":
    main()
