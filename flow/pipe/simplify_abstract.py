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

The abstract also repeats each pin's own shape, and the wire that leaves it,
as obstructions. A checker then reads the metal of a pin's own net as a
foreign shape at the pin, and flags an end-of-line keep-out wherever a top
wire ends on a pin (2,072 markers in one strip of the west edge). An
obstruction that lies inside a pin shape on its layer is dropped, and one
that overlaps or touches a pin shape, which can only be that pin's own
metal, becomes part of the pin.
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

    # Pin shapes by layer, and the line that ends each pin's port
    pin_shapes = {}    # layer -> list of (box, pin)
    port_end = {}      # pin -> index of the END line of its PORT
    pin = None
    in_port = False
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"] and pin is not None:
            if pin in port_end:
                fail(f"pin {pin} has more than one PORT")
            in_port = True
        elif words[:1] == ["END"] and in_port:
            port_end[pin] = index
            in_port = False
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ["OBS"]:
            break
        elif in_port and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_port and words[:1] in (["RECT"], ["POLYGON"]):
            box = shape_box(words)
            if box is None:
                fail(f"unparsed pin shape of {pin}: {line.strip()}")
            pin_shapes.setdefault(layer, []).append((box, pin))
    buckets = {}       # (layer, column) -> shapes, columns 1 um wide
    for name, shapes in pin_shapes.items():
        for box, owner in shapes:
            for column in range(int(box[0]), int(box[2]) + 1):
                buckets.setdefault((name, column), []).append((box, owner))

    def pin_of(name, box):
        """The pin whose shape on layer name overlaps or touches box, and
        whether box lies inside that shape."""
        owners = {}
        inside = False
        for column in range(int(box[0]), int(box[2]) + 1):
            for shape, owner in buckets.get((name, column), ()):
                if (box[0] <= shape[2] and shape[0] <= box[2]
                        and box[1] <= shape[3] and shape[1] <= box[3]):
                    owners[owner] = True
                    if (shape[0] <= box[0] and shape[1] <= box[1]
                            and box[2] <= shape[2] and box[3] <= shape[3]):
                        inside = True
        if len(owners) > 1:
            fail(f"an obstruction on {name} at {box} meets the pins {sorted(owners)}")
        return (next(iter(owners)) if owners else None), inside

    extra = {}         # pin -> list of (layer, RECT line)
    dropped = 0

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
        if words[:1] in (["RECT"], ["POLYGON"]) and layer in pin_shapes:
            box = shape_box(words)
            if box is None:
                fail(f"unparsed obstruction line: {line.strip()}")
            owner, inside = pin_of(layer, box)
            if owner is not None:
                if inside:
                    dropped += 1
                elif words[0] == "RECT":
                    extra.setdefault(owner, []).append((layer, line.strip()))
                else:
                    fail(f"a polygon obstruction meets pin {owner}: {line.strip()}")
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

    # The pins' own metal goes into their ports, ahead of each port's END.
    # Lines before the OBS section are copied one for one, so the indices
    # found above hold in out.
    for owner in sorted(extra, key=lambda name: -port_end[name]):
        index = port_end[owner]
        indent = out[index][:len(out[index]) - len(out[index].lstrip())] + "  "
        added = []
        for name, rect in extra[owner]:
            added.append(f"{indent}LAYER {name} ;\n")
            added.append(f"{indent}  {rect}\n")
        out[index:index] = added

    with open(argv[2], "w") as handle:
        handle.writelines(out)
    moved = sum(len(shapes) for shapes in extra.values())
    print(f"pins: {dropped} obstructions inside a pin dropped, {moved} joined to {len(extra)} pins")
    for name in MERGED_LAYERS:
        if name in counts:
            print(f"{name}: {counts[name]} inner obstructions merged into one rectangle")


if __name__ == "__main__":
    main(sys.argv)
