# ============================================================================
# netlist.py
# Reader for flat structural Verilog written by layout
# ============================================================================

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}.,;=\[\]:]")

# Output pins of kit cells and macros; every other cell pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.port_order = []
        self.instances = []    # (cell, name, {pin: [net bits, MSB first]})
        self.assigns = []      # (left bit, right bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def _strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _tokens(text):
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unparsed text: {gap.strip()[:60]!r}")
        position = match.end()
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
    if text[position:].strip():
        raise NetlistError(f"unparsed text: {text[position:].strip()[:60]!r}")
    return result


def _net_bits(tokens, module):
    """Bits of one connection expression, MSB first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"bad concatenation: {' '.join(tokens[:8])}")
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token in "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                bits += _net_bits(part, module)
                part = []
            else:
                part.append(token)
        bits += _net_bits(part, module)
        return bits
    if len(tokens) == 1:
        token = tokens[0]
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], 16 if value[0] in "hH" else 2))[2:].zfill(int(width))
            return [f"1'b{d}" for d in digits]
        if token in module.ports and module.ports[token][1] is not None:
            return module.port_bits(token)
        if token in module.buses:
            msb, lsb = module.buses[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [token]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{tokens[0]}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{tokens[0]}[{i}]" for i in range(msb, lsb + step, step)]
    raise NetlistError(f"unparsed connection: {' '.join(tokens)}")


def read(path):
    """Modules of one netlist file, by name."""
    with open(path) as handle:
        text = _strip(handle.read())
    modules = {}
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        statements = match.group(1).split(";")
        head = _tokens(statements[0])
        module = Module(head[0])
        module.port_order = [t for t in head[1:] if t not in "(),"]
        module.buses = {}
        for statement in statements[1:]:
            tokens = _tokens(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = tokens[1:]
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if keyword == "wire":
                        if msb is not None:
                            module.buses[name] = (msb, lsb)
                    else:
                        module.ports[name] = (keyword, msb, lsb)
            elif keyword == "assign":
                equal = tokens.index("=")
                left = _net_bits(tokens[1:equal], module)
                right = _net_bits(tokens[equal + 1:], module)
                if len(left) != len(right):
                    raise NetlistError(f"assign widths differ: {' '.join(tokens)}")
                module.assigns += list(zip(left, right))
            else:
                if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
                    raise NetlistError(f"unparsed statement: {' '.join(tokens[:10])}")
                pins = {}
                body = tokens[3:-1]
                index = 0
                while index < len(body):
                    if body[index] == ",":
                        index += 1
                        continue
                    if body[index] != "." or body[index + 2] != "(":
                        raise NetlistError(f"unparsed pin in {tokens[1]}: {' '.join(body[index:index + 6])}")
                    pin = body[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if body[end] == "(":
                            depth += 1
                        elif body[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = _net_bits(body[index + 3:end], module)
                    index = end + 1
                module.instances.append((keyword, tokens[1], pins))
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"{module.name}: port {name} has no direction")
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules
