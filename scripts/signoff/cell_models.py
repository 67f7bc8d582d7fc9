"""Simulation models of standard cells, written from the function and ff groups of their Liberty."""

import gzip
import re

TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!*+^()'&|])")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    """Pins, functions and registers of the wanted cells."""
    cells = {}
    for path in paths:
        cell = pin = group = None
        for line in open_text(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1) if match.group(1) in wanted else None
                if cell:
                    cells[cell] = {"pins": {}, "ff": None, "latch": False, "gate": None, "roles": {}}
                pin = group = None
                continue
            if cell is None:
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                cells[cell]["pins"][pin] = {"direction": None, "function": None}
                group = None
                continue
            match = re.match(r"\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", line)
            if match:
                cells[cell]["ff"] = {"state": match.group(1), "inverse": match.group(2)}
                group, pin = "ff", None
                continue
            if re.match(r"\s*(latch|statetable)\s*\(", line):
                cells[cell]["latch"] = True
                continue
            match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", line)
            if match:
                cells[cell]["gate"] = match.group(1)
                continue
            match = re.match(r"\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*true\s*;", line)
            if match and pin:
                cells[cell]["roles"][match.group(1)] = pin
                continue
            match = re.match(r"\s*(direction|function|clocked_on|next_state|clear|preset)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if not match:
                continue
            key, value = match.groups()
            if group == "ff" and key in ("clocked_on", "next_state", "clear", "preset"):
                cells[cell]["ff"][key] = value
            elif pin and key in ("direction", "function"):
                cells[cell]["pins"][pin][key] = value
    return cells


def expression(text):
    out = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"can't read the function '{text}'")
        token = match.group(1)
        position = match.end()
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    if "'" in out:
        raise ValueError(f"postfix negation in '{text}' is not handled")
    return " ".join(out)


def gate_module(name, cell):
    """Integrated clock gate: a latch open while the clock is low, then an AND."""
    roles = cell["roles"]
    if cell["gate"] != "latch_posedge_precontrol" or set(roles) != {"clock", "enable", "test", "out"}:
        raise ValueError(f"{name} is a clock gate of kind {cell['gate']} with pins {roles}, which has no model here")
    ports = [roles["out"], roles["clock"], roles["enable"], roles["test"]]
    return "\n".join([
        f"module {name} ({', '.join(ports)});",
        f"  output {roles['out']};",
        f"  input {roles['clock']};",
        f"  input {roles['enable']};",
        f"  input {roles['test']};",
        "  reg enable_latched;",
        f"  always @(*) if (!{roles['clock']}) enable_latched = {roles['enable']} | {roles['test']};",
        f"  assign {roles['out']} = {roles['clock']} & enable_latched;",
        "endmodule",
    ]) + "\n"


def module(name, cell):
    if cell["gate"]:
        return gate_module(name, cell)
    if cell["latch"]:
        raise ValueError(f"{name} is a latch or a state table, which has no model here")
    pins = cell["pins"]
    if any(pin["direction"] not in ("input", "output") for pin in pins.values()):
        raise ValueError(f"{name} has a pin of unknown direction")
    lines = [f"module {name} ({', '.join(pins)});"]
    for pin, data in pins.items():
        lines.append(f"  {data['direction']} {pin};")
    register = cell["ff"]
    if register:
        state, inverse = register["state"], register["inverse"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  wire next_value = {expression(register['next_state'])};")
        edges = [f"posedge {expression(register['clocked_on'])}"]
        body = f"{state} <= next_value;"
        for key, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if key in register:
                lines.append(f"  wire {key}_active = {expression(register[key])};")
                edges.append(f"posedge {key}_active")
                body = f"if ({key}_active) {state} <= {value}; else {body}"
        lines.append(f"  always @({' or '.join(edges)}) {body}")
    for pin, data in pins.items():
        if data["direction"] == "output":
            if not data["function"]:
                raise ValueError(f"{name}/{pin} has no function")
            lines.append(f"  assign {pin} = {expression(data['function'])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
