"""Reader for the structural Verilog that synthesis and the router write."""

import re

KEYWORDS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")
CONNECTION = re.compile(r"\.\s*(\\\S+\s|[\w$]+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # endmodule carries no semicolon
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    # Escaped names may hold a semicolon only in theory; the router never writes one
    return [part.strip() for part in text.split(";") if part.strip()]


def bits(declaration):
    match = re.match(r"(?:\w+\s+)?\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)", declaration, re.S)
    if not match:
        return None, declaration
    return (int(match.group(1)), int(match.group(2))), match.group(3)


def read(paths):
    """Modules by name: ports, port widths, instances (master, name, pins) and assigns."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        current = None
        for statement in split_statements(text):
            head = statement.split(None, 1)[0]
            if head == "module":
                match = re.match(r"module\s+(\\\S+|[\w$]+)\s*(?:\((.*)\))?\s*$", statement, re.S)
                if not match:
                    raise NetlistError(f"{path}: can't read module header '{statement[:80]}'")
                current = {"name": clean(match.group(1)), "ports": {}, "instances": [], "assigns": [], "nets": {}}
                modules[current["name"]] = current
            elif head == "endmodule":
                current = None
            elif current is None:
                raise NetlistError(f"{path}: statement outside a module '{statement[:80]}'")
            elif head in KEYWORDS:
                rng, names = bits(statement[len(head):].strip())
                for name in names.split(","):
                    current["nets"][clean(name)] = rng
                    if head in ("input", "output", "inout"):
                        current["ports"][clean(name)] = (head, rng)
            elif head == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise NetlistError(f"{path}: can't read '{statement[:80]}'")
                current["assigns"].append((match.group(1).strip(), match.group(2).strip()))
            else:
                match = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise NetlistError(f"{path}: can't read '{statement[:80]}'")
                pins = {}
                body = match.group(3).strip()
                for pin, net in CONNECTION.findall(body):
                    pins[clean(pin)] = net.strip()
                if body and not pins:
                    raise NetlistError(f"{path}: can't read the pins of '{statement[:80]}'")
                current["instances"].append((clean(match.group(1)), clean(match.group(2)), pins))
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")

    # Bus pins of the design's own modules, one pin for each bit
    for module in modules.values():
        for index, (master, name, pins) in enumerate(module["instances"]):
            if master not in modules:
                continue
            split = {}
            for pin, net in pins.items():
                rng = modules[master]["ports"].get(pin, (None, None))[1]
                if rng is None:
                    split[pin] = net
                    continue
                values = expand(module, net)
                if len(values) != abs(rng[0] - rng[1]) + 1:
                    raise NetlistError(f"{name}.{pin} takes {len(values)} bits, the port has {abs(rng[0] - rng[1]) + 1}")
                step = -1 if rng[0] >= rng[1] else 1
                for offset, value in enumerate(values):
                    split[f"{pin}[{rng[0] + step * offset}]"] = value
            module["instances"][index] = (master, name, split)
    return modules


def expand(module, expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"can't read the connection '{expression[:60]}'")
        parts = [part for part in re.split(r",(?![^\[]*\])", expression[1:-1]) if part.strip()]
        return [bit for part in parts for bit in expand(module, part)]
    match = re.fullmatch(r"(\\\S+\s|[\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{clean(match.group(1))}[{bit}]" for bit in range(high, low + step, step)]
    match = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxzXZ_]+)", expression)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    name = clean(expression)
    rng = module["nets"].get(name)
    if rng is not None and "[" not in name:
        step = -1 if rng[0] >= rng[1] else 1
        return [f"{name}[{bit}]" for bit in range(rng[0], rng[1] + step, step)]
    return [name]


def leaf_cells(modules, top):
    """Masters of every instance in the module, without descending."""
    return [master for master, _, _ in modules[top]["instances"]]
