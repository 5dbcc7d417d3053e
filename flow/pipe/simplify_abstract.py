#!/usr/bin/env python3
# ============================================================================
# simplify_abstract.py
# Merge the partition abstract's inner obstructions on the lower layers
# ============================================================================
"""usage: simplify_abstract.py EXACT_LEF OUT_LEF

The routed partition's abstract keeps each wire's own shape as an
obstruction, so that the top's router finds the pin columns on M4 and M6
open. On M1 to M3, which the top never routes across a partition, those
shapes number about 800,000 a partition and the top's routing and its check
spend their time on them. Obstructions on those layers that lie wholly inside
the macro outline shrunk by INSET_UM are replaced by one rectangle, their
bounding box; shapes nearer the edge, every pin and every other layer are
kept as written. The merged rectangle covers every shape that it replaces,
so the top sees at least the partition's own metal there.
"""

import sys

MERGED_LAYERS = ("M1", "M2", "M3")
INSET_UM = 1.0


def fail(message):
    print(f"simplify_abstract.py: {message}", file=sys.stderr)
    sys.exit(1)


def shape_box(words):
    """Bounding box of a RECT or POLYGON statement's coordinates."""
    numbers = []
    for word in words[1:]:
        if word in (";", "(", ")", "MASK", "ITERATE"):
            continue
        try:
            numbers.append(float(word))
        except ValueError:
            return None
    if words[0] == "RECT" and len(numbers) == 4:
        return (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
    if words[0] == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        xs, ys = numbers[0::2], numbers[1::2]
        return (min(xs), min(ys), max(xs), max(ys))
    return None


def main(argv):
    if len(argv) != 3:
        fail(__doc__.splitlines()[0])
    with open(argv[1]) as handle:
        lines = handle.readlines()

    size = None
    macros = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macros += 1
        if words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3].rstrip(";")))
    if macros != 1 or size is None:
        fail(f"expected one macro with a SIZE, found {macros} macros")
    inner = (INSET_UM, INSET_UM, size[0] - INSET_UM, size[1] - INSET_UM)

    out = []
    in_obs = False
    layer = None
    merged = {}        # layer -> bounding box of the merged shapes
    counts = {}        # layer -> number of shapes merged
    obs_indent = "    "
    for line in lines:
        words = line.split()
        if not in_obs:
            out.append(line)
            if words[:1] == ["OBS"]:
                in_obs = True
                layer = None
            continue
        if words[:1] == ["END"]:
            for name in MERGED_LAYERS:
                if name in merged:
                    x0, y0, x1, y1 = merged[name]
                    out.append(f"{obs_indent}LAYER {name} ;\n")
                    out.append(f"{obs_indent}  RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;\n")
            out.append(line)
            in_obs = False
            continue
        if words[:1] == ["LAYER"]:
            layer = words[1]
            obs_indent = line[:len(line) - len(line.lstrip())]
            out.append(line)
            continue
        if words[:1] in (["RECT"], ["POLYGON"]) and layer in MERGED_LAYERS:
            box = shape_box(words)
            if box is None:
                fail(f"unparsed obstruction line: {line.strip()}")
            if (box[0] >= inner[0] and box[1] >= inner[1]
                    and box[2] <= inner[2] and box[3] <= inner[3]):
                if layer in merged:
                    old = merged[layer]
                    merged[layer] = (min(old[0], box[0]), min(old[1], box[1]),
                                     max(old[2], box[2]), max(old[3], box[3]))
                else:
                    merged[layer] = box
                counts[layer] = counts.get(layer, 0) + 1
                continue
        out.append(line)

    if in_obs:
        fail("the OBS section has no END")
    if not merged:
        fail(f"no obstruction on {', '.join(MERGED_LAYERS)} lies inside the outline less {INSET_UM} um")

    with open(argv[2], "w") as handle:
        handle.writelines(out)
    for name in MERGED_LAYERS:
        if name in counts:
            print(f"{name}: {counts[name]} inner obstructions merged into one rectangle")


if __name__ == "__main__":
    main(sys.argv)
