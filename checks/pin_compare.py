#!/usr/bin/env python3
# ============================================================================
# pin_compare.py
# Pins and outline of a layout against its base
# ============================================================================
"""usage: pin_compare.py --level NAME BASE_NAME BASE_DEF DEF [--level ...]"""

import argparse
import collections
import re
import sys

EDGES = ("west", "north", "east", "south")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DIRECTIONS = ("INPUT", "OUTPUT", "INOUT", "FEEDTHRU")
SUPPLY = ("POWER", "GROUND")
TOKEN = re.compile(r"[()]|[^\s()]+")

# Pin options whose values this check does not compare, with their word count
SKIPPED = {"NETEXPR": 1, "SUPPLYSENSITIVITY": 1, "GROUNDSENSITIVITY": 1,
           "ANTENNAPINPARTIALMETALAREA": None, "ANTENNAPINPARTIALMETALSIDEAREA": None,
           "ANTENNAPINPARTIALCUTAREA": None, "ANTENNAPINDIFFAREA": None, "ANTENNAMODEL": 1,
           "ANTENNAPINGATEAREA": None, "ANTENNAPINMAXAREACAR": None, "ANTENNAPINMAXSIDEAREACAR": None,
           "ANTENNAPINMAXCUTCAR": None}

# Faults printed for each level before the rest are counted
SHOWN = 20


class PinError(Exception):
    pass


def um(value, dbu):
    return f"{value / dbu:.3f}"


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def numbers(words, index, count, where):
    try:
        return [int(word) for word in words[index:index + count]], index + count
    except ValueError:
        raise PinError(f"{where}: a number expected at {' '.join(words[index:index + count])}")


def point(words, index, where):
    if words[index:index + 1] != ["("]:
        raise PinError(f"{where}: a point expected at {' '.join(words[index:index + 3])}")
    (x, y), index = numbers(words, index + 1, 2, where)
    if words[index:index + 1] != [")"]:
        raise PinError(f"{where}: unclosed point")
    return (x, y), index + 1


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.special = False
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []
        self.absolute = None

    def shapes(self):
        """Absolute shapes of every port, (layer, x0, y0, x1, y1, corners), sorted."""
        if self.absolute is not None:
            return self.absolute
        found = []
        for port in self.ports:
            if port["place"] is None:
                continue
            status, (px, py), orient = port["place"]
            for layer, corners in port["shapes"]:
                moved = [(px + dx, py + dy) for dx, dy in (transform(x, y, orient) for x, y in corners)]
                xs = [x for x, _ in moved]
                ys = [y for _, y in moved]
                found.append((layer, min(xs), min(ys), max(xs), max(ys), tuple(sorted(moved))))
        self.absolute = sorted(found)
        return self.absolute

    def layers(self):
        return sorted({shape[0] for shape in self.shapes()})

    def box(self):
        shapes = self.shapes()
        return (min(s[1] for s in shapes), min(s[2] for s in shapes),
                max(s[3] for s in shapes), max(s[4] for s in shapes))

    def status(self):
        return sorted({port["place"][0] for port in self.ports if port["place"]})


def parse_pin(statement, where):
    try:
        return read_pin(TOKEN.findall(statement), where)
    except IndexError:
        raise PinError(f"{where}: pin statement ends early: {statement.strip()[:60]}")


def read_pin(words, where):
    if len(words) < 2 or words[0] != "-":
        raise PinError(f"{where}: unparsed pin: {' '.join(words[:6])}")
    pin = Pin(words[1])
    where = f"{where}: pin {pin.name}"
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise PinError(f"{where}: unparsed at {' '.join(words[index:index + 4])}")
        keyword = words[index + 1] if index + 1 < len(words) else ""
        index += 2
        if keyword == "NET":
            pin.net = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = words[index]
            if pin.direction not in DIRECTIONS:
                raise PinError(f"{where}: direction {pin.direction}")
            index += 1
        elif keyword == "USE":
            pin.use = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            if keyword in ("LAYER", "POLYGON"):
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = point(words, index, where)
                    corners.append(corner)
                if len(corners) < (2 if keyword == "LAYER" else 3):
                    raise PinError(f"{where}: {keyword} {layer} with {len(corners)} points")
                port["shapes"].append((layer, corners))
            elif keyword == "VIA":
                via = words[index]
                index += 1
                if words[index] == "MASK":
                    index += 2
                corner, index = point(words, index, where)
                port["shapes"].append((f"VIA {via}", [corner, corner]))
            else:
                if port["place"] is not None:
                    raise PinError(f"{where}: a port placed twice")
                corner, index = point(words, index, where)
                orient = words[index] if index < len(words) else ""
                if orient not in ORIENTS:
                    raise PinError(f"{where}: orientation {orient or 'missing'}")
                index += 1
                port["place"] = (keyword, corner, orient)
        elif keyword in SKIPPED:
            count = SKIPPED[keyword]
            if count is None:
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                index += count
        else:
            raise PinError(f"{where}: unknown option + {keyword}")
    if pin.net is None:
        raise PinError(f"{where}: no NET")
    if pin.direction is None:
        raise PinError(f"{where}: no DIRECTION")
    return pin


class Layout:
    """Design, units, outline and pins of one DEF."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.pins = collections.OrderedDict()
        declared = None
        section = None
        statement = []
        ended = False
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "DESIGN" and len(words) >= 2:
                        self.design = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.dbu = int(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = self.read_die(line, f"{path}:{number}")
                    elif words[0] == "PINS":
                        if self.pins or declared is not None:
                            raise PinError(f"{path}:{number}: a second PINS section")
                        declared = int(words[1])
                        section = "PINS"
                    continue
                if words[:2] == ["END", "PINS"]:
                    if "".join(statement).strip():
                        raise PinError(f"{path}:{number}: unterminated pin before END PINS")
                    section = None
                    ended = True
                    break
                statement.append(line + " ")
                if ";" in line:
                    parts = "".join(statement).split(";")
                    for part in parts[:-1]:
                        if part.strip():
                            pin = parse_pin(part, f"{path}:{number}")
                            if pin.name in self.pins:
                                raise PinError(f"{path}:{number}: pin {pin.name} twice")
                            self.pins[pin.name] = pin
                    statement = [parts[-1]]
        if self.design is None:
            raise PinError(f"{path}: no DESIGN")
        if self.dbu is None:
            raise PinError(f"{path}: no UNITS DISTANCE MICRONS")
        if self.die is None:
            raise PinError(f"{path}: no DIEAREA")
        if declared is None:
            raise PinError(f"{path}: no PINS section")
        if not ended:
            raise PinError(f"{path}: PINS section without END PINS")
        if len(self.pins) != declared:
            raise PinError(f"{path}: {len(self.pins)} pins for {declared} declared")
        for pin in self.pins.values():
            if not pin.ports or any(not port["shapes"] or port["place"] is None for port in pin.ports):
                raise PinError(f"{path}: pin {pin.name} has a port without a shape or a place")

    @staticmethod
    def read_die(line, where):
        words = TOKEN.findall(line)
        corners = []
        index = 1
        while index < len(words) and words[index] == "(":
            corner, index = point(words, index, where)
            corners.append(corner)
        if words[index:] != [";"] or len(corners) < 2:
            raise PinError(f"{where}: unparsed DIEAREA")
        if len(corners) == 2:
            (x0, y0), (x1, y1) = corners
            corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        return corners

    def bounds(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def edge(self, pin):
        """The die edge that a pin's shapes touch, or None inside the die."""
        x0, y0, x1, y1 = pin.box()
        die_x0, die_y0, die_x1, die_y1 = self.bounds()
        touches = {"west": x0 <= die_x0, "north": y1 >= die_y1, "east": x1 >= die_x1, "south": y0 <= die_y0}
        for edge in EDGES:
            if touches[edge]:
                return edge
        return None

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin.use not in SUPPLY]

    def edge_order(self):
        """Pin names along each edge, west and east from south to north,
        north and south from west to east."""
        order = {edge: [] for edge in EDGES}
        for pin in self.signal_pins():
            edge = self.edge(pin)
            if edge is None:
                continue
            x0, y0, x1, y1 = pin.box()
            along = (y0 + y1) if edge in ("west", "east") else (x0 + x1)
            order[edge].append((along, pin.name))
        return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def describe(pin, dbu):
    x0, y0, x1, y1 = pin.box()
    return f"({um((x0 + x1) / 2, dbu)}, {um((y0 + y1) / 2, dbu)}) on {'/'.join(pin.layers())}"


def compare(name, base_name, base, layout):
    faults = []
    notes = []
    dbu = layout.dbu

    # Design, units and outline
    if layout.design != base.design:
        faults.append(f"design {layout.design}, {base.design} in {base_name}")
    if layout.dbu != base.dbu:
        raise PinError(f"{layout.path}: {layout.dbu} units per um, {base.dbu} in {base.path}")
    if layout.die != base.die:
        faults.append("die " + " ".join(f"({um(x, dbu)}, {um(y, dbu)})" for x, y in layout.die)
                      + f", in {base_name} " + " ".join(f"({um(x, dbu)}, {um(y, dbu)})" for x, y in base.die))

    # Names
    missing = [pin for pin in base.pins if pin not in layout.pins]
    extra = [pin for pin in layout.pins if pin not in base.pins]
    for pin in missing:
        faults.append(f"{pin} is missing ({base_name} has it {describe(base.pins[pin], dbu)})")
    for pin in extra:
        faults.append(f"{pin} is not in {base_name}")

    # Each pin's net, direction, use, layers and shapes
    moved = 0
    for pin_name, base_pin in base.pins.items():
        pin = layout.pins.get(pin_name)
        if pin is None:
            continue
        for field in ("net", "direction", "use", "special"):
            if getattr(pin, field) != getattr(base_pin, field):
                faults.append(f"{pin_name} {field} {getattr(pin, field)}, "
                              f"{getattr(base_pin, field)} in {base_name}")
        if pin.layers() != base_pin.layers():
            faults.append(f"{pin_name} on {'/'.join(pin.layers())}, on {'/'.join(base_pin.layers())} in {base_name}")
        elif pin.shapes() != base_pin.shapes():
            moved += 1
            if len(pin.shapes()) != len(base_pin.shapes()):
                faults.append(f"{pin_name} has {len(pin.shapes())} shapes, {len(base_pin.shapes())} in {base_name}")
            else:
                faults.append(f"{pin_name} at {describe(pin, dbu)}, at {describe(base_pin, dbu)} in {base_name}")
        if pin.status() != base_pin.status():
            notes.append(f"{pin_name} is {'/'.join(pin.status())}, {'/'.join(base_pin.status())} in {base_name}")

    # Order along each edge
    order = layout.edge_order()
    base_order = base.edge_order()
    rows = []
    for edge in EDGES:
        ours, theirs = order[edge], base_order[edge]
        same = ours == theirs
        rows.append((edge, len(ours), len(theirs), same))
        if same:
            continue
        first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        here = ours[first] if first < len(ours) else "the end"
        there = theirs[first] if first < len(theirs) else "the end"
        faults.append(f"{edge} edge order differs at position {first + 1} of {len(theirs)}: {here}, "
                      f"{there} in {base_name}")
    for label, count in (("inside", lambda level: sum(level.edge(pin) is None for pin in level.signal_pins())),
                         ("supply", lambda level: len(level.pins) - len(level.signal_pins()))):
        rows.append((label, count(layout), count(base), None))

    figures = {"pins": len(layout.pins), "base_pins": len(base.pins), "moved": moved,
               "missing": len(missing), "extra": len(extra)}
    return faults, notes, rows, figures


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "BASE_NAME", "BASE_DEF", "DEF"))
    options = parser.parse_args(argv[1:])

    verdicts = []
    failed = False
    try:
        for name, base_name, base_path, path in options.level:
            base = Layout(base_path)
            layout = Layout(path)
            faults, notes, rows, figures = compare(name, base_name, base, layout)
            x0, y0, x1, y1 = layout.bounds()
            size = f"{um(x1 - x0, layout.dbu)} x {um(y1 - y0, layout.dbu)} um"

            print(f"Pins of {name} ({path}) against {base_name} ({base_path})")
            print()
            print(f"{'Edge':<8} {name:>20} {base_name:>20} {'Order':>8}")
            rule = f"{'-' * 8} {'-' * 20} {'-' * 20} {'-' * 8}"
            print(rule)
            for edge, count, base_count, same in rows:
                verdict = "-" if same is None else ("same" if same else "differs")
                print(f"{edge:<8} {count:>20,} {base_count:>20,} {verdict:>8}")
            print(rule)
            print(f"{'all':<8} {figures['pins']:>20,} {figures['base_pins']:>20,}")
            print()
            print(f"Die {size}; {figures['missing']} pins missing, {figures['extra']} added, "
                  f"{figures['moved']} moved")
            for note in notes[:SHOWN]:
                print(f"  note: {note}")
            for fault in faults[:SHOWN]:
                print(f"  {fault}")
            if len(faults) > SHOWN:
                print(f"  and {len(faults) - SHOWN} more")
            print()
            if faults:
                failed = True
                more = f", and {len(faults) - 1} more" if len(faults) > 1 else ""
                verdicts.append(f"{name}: {faults[0]}{more}")
            else:
                verdicts.append(f"{name} {figures['pins']} pins and die {size} as {base_name}")
    except (PinError, OSError, ValueError) as error:
        print(f"FAIL check-pins: {error}")
        sys.exit(1)

    print(f"{'FAIL' if failed else 'PASS'} check-pins: " + "; ".join(verdicts))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main(sys.argv)
