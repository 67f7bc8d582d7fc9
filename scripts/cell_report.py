#!/usr/bin/env python3
"""Cell area of one level of the layout, by class, step and unit."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_LEFS = ["fakeram_256x64.lef", "fakeram7_128x64.lef"]

# Step of each instance that the layout flow added
#
# A name only tells its prefix, and one prefix can come from two steps: the
# timing-driven global placement keeps the buffers of its design repair under
# the "rebuffer" prefix that setup repair uses later. The stage database where
# a name first appears tells them apart.
ADDED = [
    ("hold", r"hold\d+", r"4_1_cts|5_1_grt", "hold repair"),
    ("rebuffer", r"rebuffer\d+", r"3_3_place_gp", "design repair"),
    ("rebuffer", r"rebuffer\d+", r"2_1_floorplan|4_1_cts|5_1_grt", "timing repair"),
    ("remap", r"remap\d+", r"4_1_cts|5_1_grt", "timing repair"),
    ("load_slew", r"load_slew\d+", r"3_4_place_resized|5_1_grt", "design repair"),
    ("wire", r"wire\d+", r"3_4_place_resized|5_1_grt", "design repair"),
    ("split", r"split\d+", r"3_4_place_resized|5_1_grt", "design repair"),
    ("max_", r"max_[a-z]+\d+", r"3_4_place_resized|5_1_grt", "design repair"),
    ("input", r"input\d+", r"3_3_place_gp", "port buffers"),
    ("output", r"output\d+", r"3_3_place_gp", "port buffers"),
    ("clkbuf_sram", r"clkbuf_sram\d*", r"4_1_cts", "clock tree"),
    ("clkbuf_slice_delay", r"clkbuf_slice_delay\d*", r"4_1_cts|5_1_grt", "clock tree"),
    ("clkbuf", r"clkbuf_[0-9a-z_]+", r"4_1_cts", "clock tree"),
    ("clkload", r"clkload\d+", r"4_1_cts", "clock tree"),
    ("TAP_TAPCELL_ROW", r"TAP_TAPCELL_ROW_\w+", r"2_3_floorplan_tapcell", "taps"),
    ("PHY_EDGE_ROW", r"PHY_EDGE_ROW_\w+", r"2_3_floorplan_tapcell", "taps"),
    ("FILLER", r"FILLER_\w+", r"5_3_fillcell", "fill"),
]

# Registers that the run slot added to the slice (commit baa3e76)
RUN_SLOT_REGISTERS = [
    "u_req.d1_run_set", "u_req.d1_run_bank", "u_req.d2_run_bank", "u_req.d3_run_bank",
    "u_req.d4_run_bank", "u_arb.write_low", "u_arb.write_copy",
    "g_bank[*].u_bank.stage2_run", "g_bank[*].u_bank.stage3_use_page",
    "g_bank[*].u_bank.stage3_use_run", "u_miss.write_phase", "u_miss.write_run_set",
    "u_miss.write_pair",
]

GATE_LIST_MIN_FLOPS = 16
GATING_MIN_BITS = 8


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def generic(text):
    return re.sub(r"\[\d+\]", "[*]", text)


# Library views

def read_lef(path, masters):
    if not path.is_file():
        raise ReportError(f"missing LEF {path}")
    macro = None
    pin = None
    for number, line in enumerate(path.open(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "class": "", "pins": {}}
            masters[words[1]] = macro
            name = words[1]
        elif macro is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = plain(words[1])
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
        elif words[0] == "DIRECTION" and pin is not None:
            macro["pins"][pin]["direction"] = words[1]
        elif words[0] == "USE" and pin is not None:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and plain(words[1]) == pin:
                pin = None
            elif words[1] == name:
                if macro["size"] is None:
                    raise ReportError(f"{path}:{number}: {name} has no SIZE")
                macro = None


# Layout

def def_statements(lines, end):
    text = []
    for line in lines:
        if line.startswith(end):
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise ReportError(f"DEF ends inside a section before {end}")


def read_def(path):
    if not path.is_file():
        raise ReportError(f"missing DEF {path}")
    layout = {"components": {}, "pins": {}, "nets": {}}
    lines = iter(path.open())
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = numbers
        elif words[0] == "COMPONENTS":
            for statement in def_statements(lines, "END COMPONENTS"):
                parts = statement.split()
                if parts[0] != "-":
                    raise ReportError(f"unparsed component: {statement[:120]}")
                layout["components"][plain(parts[1])] = parts[2]
        elif words[0] == "PINS":
            for statement in def_statements(lines, "END PINS"):
                found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)", statement)
                if not found:
                    raise ReportError(f"unparsed pin: {statement[:120]}")
                layout["pins"][plain(found.group(1))] = (plain(found.group(2)), found.group(3))
        elif words[0] == "NETS":
            read_nets(lines, layout["nets"])
    if "die" not in layout or not layout["components"] or not layout["nets"]:
        raise ReportError(f"{path} lacks a die area, components or nets")
    return layout


def read_nets(lines, nets):
    name = None
    connections = None
    collecting = False
    for line in lines:
        if line.startswith("END NETS"):
            return
        words = line.split()
        if not words:
            continue
        if words[0] == "-" and name is None:
            name = plain(words[1])
            connections = []
            collecting = True
            words = words[2:]
        if collecting:
            index = 0
            while index < len(words):
                word = words[index]
                if word == "(":
                    connections.append((plain(words[index + 1]), plain(words[index + 2])))
                    index += 4
                elif word in ("+", ";"):
                    collecting = False
                    break
                else:
                    raise ReportError(f"unparsed net {name}: {line.strip()[:120]}")
        if line.rstrip().endswith(";"):
            nets[name] = connections
            name = None
    raise ReportError("DEF ends inside NETS")


# Synthesized netlist

def read_netlist(path):
    if not path.is_file():
        raise ReportError(f"missing netlist {path}")
    cells = {}
    statement = []
    for number, line in enumerate(path.open(), 1):
        stripped = line.strip()
        if not statement and (not stripped or stripped.startswith("/*") or stripped.startswith("//")):
            continue
        statement.append(stripped)
        if not (stripped.endswith(";") or stripped == "endmodule"):
            continue
        text = " ".join(statement)
        statement = []
        head = text.split(None, 1)[0]
        if head in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        found = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\(", text)
        if not found:
            raise ReportError(f"{path}:{number}: unparsed statement: {text[:120]}")
        cells[plain(found.group(2))] = found.group(1)
    if statement:
        raise ReportError(f"{path}: netlist ends inside a statement")
    return cells


def read_gating_netlist(path):
    """Enable net of each register where synthesis inserts its clock gates, None for a plain flop."""
    if not path.is_file():
        raise ReportError(f"missing netlist {path}")
    enables = {}
    for number, line in enumerate(path.open(), 1):
        text = line.strip()
        if not re.match(r"\\\$\w*dff", text):
            continue
        found = re.fullmatch(r"\\\$(dff|dffe|adff)\s+#\(.*\.WIDTH\(32'd1\)\)\s+\S+\s+\((.*)\);", text)
        if not found:
            raise ReportError(f"{path}:{number}: unparsed register: {text[:120]}")
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)))
        if "Q" not in pins:
            raise ReportError(f"{path}:{number}: register without Q: {text[:120]}")
        output = re.sub(r"\s+\[", "[", plain(pins["Q"]).strip())
        enables[output] = pins.get("EN") if found.group(1) == "dffe" else None
    if not enables:
        raise ReportError(f"{path} holds no registers")
    return enables


# Stage databases

def stage_order(path):
    found = re.match(r"(\d)_(?:(\d)_)?", path.name)
    if found.group(2) is None:
        return (int(found.group(1)), 0 if path.stem == "1_synth" else 9)
    return (int(found.group(1)), int(found.group(2)))


def stage_lists(level, build, folder):
    results = build / "flow" / level / "results" / "asap7" / level / "base"
    databases = sorted((path for path in results.glob("*.odb")
                        if re.fullmatch(r"\d_\d_\w+\.odb|1_synth\.odb|6_final\.odb", path.name)),
                       key=stage_order)
    if not databases or databases[-1].name != "6_final.odb":
        raise ReportError(f"no stage databases ending in 6_final.odb in {results}")
    folder.mkdir(parents=True, exist_ok=True)
    script = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "report_cells.tcl"
    stages = []
    for database in databases:
        listing = folder / f"{database.stem}.txt"
        if not listing.is_file() or listing.stat().st_mtime < database.stat().st_mtime:
            tool = os.environ.get("OPENROAD_EXE")
            if not tool:
                raise ReportError("OPENROAD_EXE is not set; the layout tool lists each stage database")
            environment = dict(os.environ, STAGE_DATABASE=str(database), STAGE_LIST=str(listing) + ".new")
            run = subprocess.run([tool, "-no_splash", "-threads", "1", "-exit", str(script)],
                                 env=environment, capture_output=True, text=True, timeout=600)
            if run.returncode != 0 or not Path(str(listing) + ".new").is_file():
                raise ReportError(f"listing {database} failed: {run.stdout[-400:]}{run.stderr[-400:]}")
            os.replace(str(listing) + ".new", listing)
        names = {}
        for line in listing.open():
            words = line.split()
            if len(words) != 2:
                raise ReportError(f"{listing}: unparsed line {line.strip()}")
            names[plain(words[0])] = words[1]
        stages.append((database.stem, names))
    return stages


# Classes

def register_kind(name):
    found = re.search(r"\$_(S?DFF[A-Z]*|DLATCH[A-Z]*|ALDFF[A-Z]*)_([PN01]+)_$", name)
    if not found:
        return None
    family, polarity = found.groups()
    if family in ("SDFF", "SDFFE", "SDFFCE"):
        reset = "sync reset"
    elif (family == "DFF" and len(polarity) == 3) or (family == "DFFE" and len(polarity) == 4):
        reset = "async reset"
    elif family in ("DFF", "DFFE"):
        reset = "no reset"
    else:
        raise ReportError(f"unknown register suffix in {name}")
    enable = "enable" if family in ("DFFE", "SDFFE", "SDFFCE") else "no enable"
    return family, reset, enable


def register_name(name):
    base = name.rsplit("$", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", base)


def module_of(name):
    parts = name.split(".")
    return generic(".".join(parts[:-1])) if len(parts) > 1 else ""


def unit_of_module(module, level):
    return module.split(".")[0] if module else level


class Level:
    def __init__(self, level, build, stages_folder, extra_lefs):
        self.level = level
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise ReportError("FLOW_HOME is not set")
        lef_folder = Path(flow_home) / "platforms" / "asap7" / "lef"
        self.masters = {}
        for name in CELL_LEFS + MACRO_LEFS:
            read_lef(lef_folder / name, self.masters)
        for path in extra_lefs:
            read_lef(Path(path), self.masters)
        self.layout = read_def(build / "flow" / level / "final.def")
        self.netlist = read_netlist(build / "synth" / level / "synth.v")
        self.enables = read_gating_netlist(build / "synth" / level / "stages" / "cells.v")
        self.stages = stage_lists(level, build, stages_folder)
        self.classify()
        self.connect()

    def master(self, name):
        cell = self.layout["components"][name]
        if cell not in self.masters:
            raise ReportError(f"unknown cell master {cell} of {name}")
        return self.masters[cell]

    def area(self, name):
        width, height = self.master(name)["size"]
        return width * height

    def is_flop(self, name):
        cell = self.layout["components"][name]
        return "CLK" in self.master(name)["pins"] and not cell.startswith("ICG")

    def classify(self):
        components = self.layout["components"]
        final = self.stages[-1][1]
        if set(final) != set(components):
            raise ReportError("the final database and the DEF hold different instances")
        first_stage = {}
        for stage, names in self.stages:
            for name in names:
                first_stage.setdefault(name, stage)
        self.first_stage = first_stage
        self.kind = {}
        self.step = {}
        self.registers = {}
        for name, cell in components.items():
            master = self.master(name)
            if master["class"].startswith("BLOCK"):
                self.kind[name] = "macros"
            elif cell.startswith(("FILLER", "DECAP")):
                self.kind[name] = "fill and decap"
            elif cell.startswith("TAPCELL"):
                self.kind[name] = "taps"
            elif name in self.netlist:
                if self.is_flop(name):
                    kind = register_kind(name)
                    if kind is None:
                        raise ReportError(f"register {name} carries no synthesis suffix")
                    scan = "scan flops" if cell.startswith("SDF") else "flops, not scan"
                    self.registers[name] = kind
                    self.kind[name] = f"{scan}, {kind[1]}, {kind[2]}"
                elif cell.startswith("ICG"):
                    self.kind[name] = "clock gates"
                else:
                    self.kind[name] = "combinational, synthesis"
            else:
                stage = first_stage[name]
                if cell.startswith("TIE") and stage == "2_1_floorplan":
                    step, prefix = "tie insertion", "load name + _N"
                else:
                    step = None
                    for prefix, pattern, stages, label in ADDED:
                        if re.fullmatch(pattern, name) and re.fullmatch(stages, stage):
                            step = label
                            break
                    if step is None:
                        raise ReportError(f"no step is known for {name} ({cell}), first seen at {stage}")
                self.step[name] = (step, prefix, stage)
                if step in ("taps", "fill"):
                    self.kind[name] = "taps" if step == "taps" else "fill and decap"
                else:
                    self.kind[name] = f"added by layout, {step}"

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        ports = self.layout["pins"]
        for net, connections in self.layout["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in ports:
                        raise ReportError(f"net {net} names an unknown port {pin}")
                    if ports[pin][1] == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                    continue
                if instance not in self.layout["components"]:
                    raise ReportError(f"net {net} names an unknown instance {instance}")
                pins = self.master(instance)["pins"]
                if pin not in pins:
                    raise ReportError(f"net {net}: {self.layout['components'][instance]} has no pin {pin}")
                if pins[pin]["use"] in ("POWER", "GROUND"):
                    continue
                if pins[pin]["direction"] == "OUTPUT":
                    if net in self.driver:
                        raise ReportError(f"net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                    self.outputs[instance].append(net)
                else:
                    self.sinks[net].append((instance, pin))
                    self.inputs[instance].append((pin, net))

    # Units

    def named_module(self, name):
        """Module of an instance that carries its place in its name, else None."""
        if name in self.registers:
            return module_of(register_name(name))
        cell = self.layout["components"][name]
        if self.kind[name] == "macros" and cell.startswith("fakeram"):
            return module_of(name)
        if self.kind[name] == "clock gates" and "." in name:
            return module_of(name)
        return None

    def attribute(self):
        """Module set of each instance: its own, or the nearest registers its output reaches.

        A cell that reaches no register or SRAM forward (only ports or
        blocks) takes the registers that drive it instead.
        """
        modules = {}
        for name in self.layout["components"]:
            if self.kind[name] in ("taps", "fill and decap"):
                continue
            if self.kind[name] == "macros" and self.named_module(name) is None:
                continue
            own = self.named_module(name)
            if own is not None:
                modules[name] = (frozenset([own]), "name")
        forward = self.cone(modules, True)
        backward = self.cone(modules, False)
        self.attribution = {}
        for name in self.layout["components"]:
            if self.kind[name] in ("taps", "fill and decap") or (self.kind[name] == "macros"
                                                                  and name not in modules):
                continue
            if name in modules:
                self.attribution[name] = modules[name]
            elif forward.get(name):
                self.attribution[name] = (forward[name], "forward")
            elif backward.get(name):
                self.attribution[name] = (backward[name], "backward")
            else:
                self.attribution[name] = (frozenset(), "none")

    def cone(self, fixed, ahead):
        result = {}
        for start in self.layout["components"]:
            if start in fixed or start in result or self.kind[start] in ("taps", "fill and decap", "macros"):
                continue
            stack = [(start, False)]
            active = set()
            while stack:
                name, done = stack.pop()
                if done:
                    found = set()
                    for neighbour in self.neighbours(name, ahead):
                        if neighbour in fixed:
                            found |= fixed[neighbour][0]
                        elif neighbour in result:
                            found |= result[neighbour]
                    result[name] = frozenset(found)
                    active.discard(name)
                    continue
                if name in result:
                    continue
                active.add(name)
                stack.append((name, True))
                for neighbour in self.neighbours(name, ahead):
                    if (neighbour not in fixed and neighbour not in result and neighbour not in active
                            and not self.is_stop(neighbour)):
                        stack.append((neighbour, False))
        return result

    def is_stop(self, name):
        return self.kind[name] in ("taps", "fill and decap", "macros") or name in self.registers

    def neighbours(self, name, ahead):
        if ahead:
            for net in self.outputs[name]:
                for instance, _ in self.sinks[net]:
                    if instance != "PIN":
                        yield instance
        else:
            for _, net in self.inputs[name]:
                instance = self.driver.get(net, ("PIN", ""))[0]
                if instance != "PIN":
                    yield instance

    # Clock gates

    def clock_source(self, name):
        """The clock gate behind a register's clock pin, or None, through buffers and inverters."""
        net = dict(self.inputs[name]).get("CLK")
        seen = 0
        while net is not None and seen < 100:
            instance, pin = self.driver.get(net, ("PIN", ""))
            if instance == "PIN":
                return None
            cell = self.layout["components"][instance]
            if cell.startswith("ICG"):
                return instance
            data = self.inputs[instance]
            if len(data) != 1 or not cell.startswith(("BUF", "INV", "HB", "CKINV")):
                raise ReportError(f"the clock of {name} passes {instance} ({cell})")
            net = data[0][1]
            seen += 1
        raise ReportError(f"no clock source found for {name}")

    def gating(self):
        self.gate_of = {}
        self.gate_flops = defaultdict(list)
        for name in self.registers:
            gate = self.clock_source(name)
            self.gate_of[name] = gate
            if gate is not None:
                self.gate_flops[gate].append(name)
        for name, kind in self.kind.items():
            if kind == "clock gates" and name not in self.gate_flops:
                self.gate_flops[name] = []


# Printing

def table(title, header, rows, out):
    print(f"\n{title}", file=out)
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                    for index, (cell, width) in enumerate(zip(header, widths))), file=out)
    for row in rows:
        print("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))), file=out)


def report_classes(level, out):
    count = Counter()
    area = Counter()
    for name, kind in level.kind.items():
        count[kind] += 1
        area[kind] += level.area(name)
    cells = sum(area[kind] for kind in area if kind not in ("taps", "fill and decap", "macros"))
    order = sorted(area, key=lambda kind: (kind in ("taps", "fill and decap", "macros"), -area[kind]))
    rows = []
    for kind in order:
        share = f"{100 * area[kind] / cells:.1f}" if kind not in ("taps", "fill and decap", "macros") else "-"
        rows.append([kind, count[kind], f"{area[kind]:.2f}", share])
    rows.append(["standard cells (no taps, fill or macros)",
                 sum(count[kind] for kind in count if kind not in ("taps", "fill and decap", "macros")),
                 f"{cells:.2f}", "100.0"])
    table(f"Cells of {level.level} by class", ["class", "cells", "area um2", "% of cells"], rows, out)
    return cells, area


def report_steps(level, out):
    count = Counter()
    area = Counter()
    for name, (step, prefix, stage) in level.step.items():
        if step in ("taps", "fill"):
            continue
        key = (step, prefix, stage)
        count[key] += 1
        area[key] += level.area(name)
    rows = [[step, prefix, stage, count[(step, prefix, stage)], f"{area[(step, prefix, stage)]:.2f}"]
            for step, prefix, stage in sorted(count)]
    table(f"Cells that the layout flow added to {level.level}, by the stage where each name first appears",
          ["step", "prefix", "first stage", "cells", "area um2"], rows, out)


def report_units(level, out):
    level.attribute()
    registers = defaultdict(lambda: [0, 0.0])
    unit_area = defaultdict(lambda: [0.0, 0.0, 0.0])
    module_area = defaultdict(lambda: [0.0, 0.0])
    how = Counter()
    how_area = Counter()
    unattributed = Counter()
    for name, (modules, method) in level.attribution.items():
        area = level.area(name)
        how[method] += 1
        how_area[method] += area
        if not modules:
            unattributed[level.kind[name]] += area
            continue
        if name in level.registers:
            module = next(iter(modules))
            registers[module][0] += 1
            registers[module][1] += area
            unit_area[unit_of_module(module, level.level)][0] += area
            module_area[module][0] += area
            continue
        column = 2 if level.kind[name] == "macros" else 1
        units = {unit_of_module(module, level.level) for module in modules}
        for unit in units:
            unit_area[unit][column] += area / len(units)
        if column == 1:
            for module in modules:
                module_area[module][1] += area / len(modules)
    rows = []
    for unit in sorted(unit_area, key=lambda unit: -(unit_area[unit][0] + unit_area[unit][1])):
        flops, other, macros = unit_area[unit]
        bits = sum(registers[module][0] for module in registers if unit_of_module(module, level.level) == unit)
        rows.append([unit, bits, f"{flops:.2f}", f"{other:.2f}", f"{flops + other:.2f}", f"{macros:.2f}"])
    total = [sum(unit_area[unit][index] for unit in unit_area) for index in range(3)]
    rows.append(["total attributed", sum(value[0] for value in registers.values()), f"{total[0]:.2f}",
                 f"{total[1]:.2f}", f"{total[0] + total[1]:.2f}", f"{total[2]:.2f}"])
    rows.append(["not attributed", "", "", f"{sum(unattributed.values()):.2f}", "", ""])
    table(f"Standard-cell area of {level.level} by first-level unit (registers by name, other cells "
          "by the nearest registers or SRAMs that their output reaches, else those that drive them, "
          "split evenly)", ["unit", "register bits", "registers um2", "other cells um2", "cells um2",
                            "SRAM um2"], rows, out)
    rows = []
    for module in sorted(module_area, key=lambda module: -sum(module_area[module])):
        flops, other = module_area[module]
        rows.append([module or level.level, registers[module][0], f"{flops:.2f}", f"{other:.2f}",
                     f"{flops + other:.2f}"])
    table(f"Standard-cell area of {level.level} by module (same method, split evenly between modules)",
          ["module", "register bits", "registers um2", "other cells um2", "cells um2"], rows, out)
    rows = [[method, how[method], f"{how_area[method]:.2f}"] for method in ("name", "forward", "backward", "none")]
    table(f"How each cell of {level.level} was attributed", ["method", "cells", "area um2"], rows, out)
    rows = [[kind, f"{area:.2f}"] for kind, area in unattributed.most_common()]
    table(f"Cells of {level.level} that reach no register or SRAM either way", ["class", "area um2"], rows, out)
    return unit_area


def report_utilization(level, area, signoff, out):
    units = level.layout["units"]
    die = level.layout["die"]
    die_area = (die[2] - die[0]) * (die[3] - die[1]) / units ** 2
    report = signoff / "report.json"
    if not report.is_file():
        raise ReportError(f"missing {report}")
    figures = json.loads(report.read_text())["figures"]
    for key in ("die_area_um2", "core_area_um2", "utilisation_pct", "cell_area_um2", "macro_area_um2"):
        if key not in figures:
            raise ReportError(f"{report} has no figure {key}")
    core = figures["core_area_um2"]
    cells = sum(value for kind, value in area.items() if kind not in ("taps", "fill and decap", "macros"))
    used = cells + area["taps"] + area["macros"]
    utilization = 100 * used / core
    rows = [["standard cells", f"{cells:.3f}", f"{figures['cell_area_um2']:.3f}"],
            ["taps and end caps", f"{area['taps']:.3f}", ""],
            ["macros", f"{area['macros']:.3f}", f"{figures['macro_area_um2']:.3f}"],
            ["fill and decap (excluded)", f"{area['fill and decap']:.3f}", ""],
            ["die", f"{die_area:.3f}", f"{figures['die_area_um2']:.3f}"],
            ["core (sign-off)", f"{core:.3f}", f"{core:.3f}"],
            ["utilization %", f"{utilization:.3f}", f"{figures['utilisation_pct']:.3f}"]]
    table(f"Utilization of {level.level}: standard cells, taps and macros over the core (the DEF has no "
          "core box, so the core is the sign-off figure)",
          ["item", "this report", "sign-off report.json"], rows, out)
    if abs(die_area - figures["die_area_um2"]) > 0.01:
        raise ReportError(f"die area {die_area:.3f} differs from the sign-off {figures['die_area_um2']:.3f}")
    if abs(utilization - figures["utilisation_pct"]) > 0.005:
        raise ReportError(f"utilization {utilization:.3f}% differs from the sign-off {figures['utilisation_pct']:.3f}%")
    if abs(cells - figures["cell_area_um2"]) > 0.01:
        raise ReportError(f"cell area {cells:.3f} differs from the sign-off {figures['cell_area_um2']:.3f}")


def gate_label(level, gate):
    flops = level.gate_flops[gate]
    names = sorted({generic(register_name(name)) for name in flops})
    modules = sorted({module_of(name) for name in names})
    if len(modules) == 1 and modules[0]:
        return modules[0] + ": " + " ".join(name[len(modules[0]) + 1:] for name in names)
    return " ".join(names)


def report_gating(level, out, activity=None, root=None):
    level.gating()
    flops = list(level.registers)
    gated = [name for name in flops if level.gate_of[name] is not None]
    rows = [["registers", len(flops), f"{sum(level.area(name) for name in flops):.2f}"],
            ["behind a clock gate", len(gated), f"{sum(level.area(name) for name in gated):.2f}"],
            ["share behind a gate %", f"{100 * len(gated) / len(flops):.1f}", ""]]
    synthesis_gates = [gate for gate in level.gate_flops if "." not in gate]
    rtl_gates = [gate for gate in level.gate_flops if "." in gate]
    rows.append(["gates from synthesis", len(synthesis_gates),
                 sum(len(level.gate_flops[gate]) for gate in synthesis_gates)])
    rows.append(["gates from the RTL (tbu_clock_gate)", len(rtl_gates),
                 sum(len(level.gate_flops[gate]) for gate in rtl_gates)])
    table(f"Clock gating of {level.level}", ["item", "count", "area um2 or flops"], rows, out)

    big = sorted((gate for gate in level.gate_flops if len(level.gate_flops[gate]) >= GATE_LIST_MIN_FLOPS),
                 key=lambda gate: (-len(level.gate_flops[gate]), gate))
    rows = []
    for gate in big:
        row = [gate, len(level.gate_flops[gate]), gate_label(level, gate)]
        if activity:
            row += gate_activity(activity, gate, root(gate))
        rows.append(row)
    header = ["gate", "flops", "registers"]
    if activity:
        header += ["ENA duty %", "GCLK runs %", "of clock"]
    table(f"Clock gates of {level.level} with {GATE_LIST_MIN_FLOPS} flops or more", header, rows, out)

    small = [gate for gate in level.gate_flops if len(level.gate_flops[gate]) < GATE_LIST_MIN_FLOPS]
    sizes = Counter()
    for gate in small:
        size = len(level.gate_flops[gate])
        sizes[("0" if size == 0 else "1-7" if size < 8 else "8-15")] += 1
    rows = [[band, sizes[band], sum(len(level.gate_flops[gate]) for gate in small
                                    if ("0" if not level.gate_flops[gate] else "1-7"
                                        if len(level.gate_flops[gate]) < 8 else "8-15") == band)]
            for band in ("0", "1-7", "8-15")]
    table(f"Clock gates of {level.level} with fewer than {GATE_LIST_MIN_FLOPS} flops",
          ["flops per gate", "gates", "flops"], rows, out)
    if activity and small:
        bands = [(0.01, "under 1 %"), (0.1, "1 to 10 %"), (0.5, "10 to 50 %"), (2.0, "50 % or more")]
        counts = defaultdict(lambda: [0, 0])
        runs = []
        for gate in small:
            run = gate_activity(activity, gate, root(gate), raw=True)[1]
            runs.append(run)
            label = next(label for limit, label in bands if run < limit)
            counts[label][0] += 1
            counts[label][1] += len(level.gate_flops[gate])
        runs.sort()
        rows = [[label, counts[label][0], counts[label][1]] for _, label in bands]
        rows.append(["median", f"{100 * runs[len(runs) // 2]:.2f} %", ""])
        table(f"How often the gated clocks of those {len(small)} gates run", ["GCLK runs", "gates", "flops"],
              rows, out)

    report_ungated(level, out)
    if level.level == "tbu_slice":
        report_run_slot(level, out)


def gate_activity(activity, gate, clock, raw=False):
    enable = activity.get(f"{gate}.ENA")
    gated = activity.get(f"{gate}.GCLK")
    reference = activity.get(clock)
    if enable is None or gated is None or not reference or not reference[0]:
        raise ReportError(f"no activity for the pins of {gate} or its clock {clock}")
    if raw:
        return enable[1], gated[0] / reference[0]
    return [f"{100 * enable[1]:.1f}", f"{100 * gated[0] / reference[0]:.1f}", clock]


def ungated_reason(enables, sizes, name):
    source = name.rsplit("$", 1)[0]
    if source not in enables:
        raise ReportError(f"register {source} is not in the netlist of the gating step")
    enable = enables[source]
    if enable is None:
        return "enable merged into the data logic before gating"
    if re.fullmatch(r"\d+'[hb][01]", enable):
        return f"enable tied to {enable}"
    bits = "1 bit" if sizes[enable] == 1 else f"{sizes[enable]} bits"
    if sizes[enable] < GATING_MIN_BITS:
        return f"enable shared by {bits}"
    return f"enable shared by {bits}, yet left ungated"


def report_ungated(level, out):
    enables = level.enables
    sizes = Counter(enable for enable in enables.values() if enable is not None)
    groups = defaultdict(lambda: [0, 0, set(), Counter()])
    for name, kind in level.registers.items():
        register = register_name(name)
        key = generic(register)
        groups[key][0] += 1
        groups[key][2].add(register)
        if kind[2] == "enable" and level.gate_of[name] is None:
            groups[key][1] += 1
            groups[key][3][ungated_reason(enables, sizes, name)] += 1
    rows = []
    reasons = Counter()
    for key in sorted(groups, key=lambda key: (-groups[key][1], key)):
        bits, ungated, copies, why = groups[key]
        if not ungated:
            continue
        reasons.update(why)
        text = "; ".join(reason if count == ungated else f"{count}: {reason}" for reason, count in why.most_common())
        rows.append([key, len(copies), bits // len(copies), ungated, text])
    rows.append(["total", "", "", sum(reasons.values()), ""])
    table(f"Flops of {level.level} with an enable (DFFE, SDFFE) that no clock gate serves; reason from "
          f"the enable each had where synthesis gates sets of {GATING_MIN_BITS} bits or more",
          ["register", "copies", "bits each", "ungated bits", "reason"], rows, out)
    rows = [[reason, count] for reason, count in reasons.most_common()]
    table(f"Ungated flops of {level.level} with an enable, by reason", ["reason", "bits"], rows, out)


def report_run_slot(level, out):
    rows = []
    count = 0
    for name in sorted(level.registers):
        register = generic(register_name(name))
        if register in RUN_SLOT_REGISTERS:
            gate = level.gate_of[name]
            rows.append([name, level.kind[name].split(", ", 1)[1], gate or "none (free-running clock)",
                         len(level.gate_flops[gate]) if gate else ""])
            count += 1
    table(f"The {count} registers that the run slot added, and their clock gates",
          ["register", "kind", "clock gate", "flops on that gate"], rows, out)
    if count != 42:
        print(f"note: {count} run-slot registers found, not 42", file=out)


def hold_ends(level, instance, pin, ends):
    if instance == "PIN":
        ends.append("output port")
        return
    cell = level.layout["components"][instance]
    if instance in level.registers:
        ends.append({"SI": "scan flop SI", "D": "flop D"}.get(pin, f"flop {pin}"))
    elif level.kind[instance] == "macros":
        ends.append(cell + " " + re.sub(r"\[\d+\]$", "", pin))
    elif cell.startswith("ICG"):
        ends.append(f"clock gate {pin}")
    elif cell.startswith(("BUF", "HB")):
        for net in level.outputs[instance]:
            for sink, sink_pin in level.sinks[net]:
                hold_ends(level, sink, sink_pin, ends)
    else:
        ends.append("logic cell")


def report_hold(level, out):
    holds = {name for name, (step, _, _) in level.step.items() if step == "hold repair"}
    chains = []
    for name in holds:
        source = level.driver.get(dict(level.inputs[name]).get("A"), ("PIN", ""))[0]
        if source in holds:
            continue
        members = []
        ends = []
        stack = [name]
        while stack:
            member = stack.pop()
            members.append(member)
            for net in level.outputs[member]:
                for instance, pin in level.sinks[net]:
                    if instance in holds:
                        stack.append(instance)
                    else:
                        hold_ends(level, instance, pin, ends)
        chains.append((members, ends))
    if sum(len(members) for members, _ in chains) != len(holds):
        raise ReportError("hold buffers that are not in a chain from a non-hold driver")
    count = Counter()
    buffers = Counter()
    area = Counter()
    for members, ends in chains:
        kinds = sorted(set(ends))
        key = kinds[0] if len(kinds) == 1 else "mixed: " + ", ".join(kinds)
        if not ends:
            key = "nothing"
        count[key] += 1
        buffers[key] += len(members)
        area[key] += sum(level.area(member) for member in members)
    rows = [[key, count[key], buffers[key], f"{area[key]:.2f}"] for key in sorted(count, key=lambda key: -area[key])]
    rows.append(["total", sum(count.values()), sum(buffers.values()), f"{sum(area.values()):.2f}"])
    table(f"Hold-repair buffer chains of {level.level} by what they end on, through any other buffers",
          ["end", "chains", "buffers", "area um2"], rows, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tbu_slice", "colfax_tbu"])
    parser.add_argument("--build", default="build", help="build tree (flow/, synth/, signoff/)")
    parser.add_argument("--out", required=True, help="folder for the stage lists")
    parser.add_argument("--signoff", help="sign-off folder with report.json (default BUILD/signoff/LEVEL)")
    parser.add_argument("--lef", action="append", default=[], help="more macro LEFs")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    lefs = list(arguments.lef)
    if arguments.level == "colfax_tbu" and not lefs:
        lefs.append(str(build / "flow" / "tbu_slice" / "tbu_slice.lef"))
    try:
        level = Level(arguments.level, build, Path(arguments.out) / arguments.level / "stages", lefs)
        cells, area = report_classes(level, sys.stdout)
        report_steps(level, sys.stdout)
        report_units(level, sys.stdout)
        report_utilization(level, area, Path(arguments.signoff or build / "signoff" / arguments.level),
                           sys.stdout)
        report_gating(level, sys.stdout)
        report_hold(level, sys.stdout)
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
