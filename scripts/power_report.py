#!/usr/bin/env python3
"""Power of one level on the sign-off workload, by class, unit and SRAM."""

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

import cell_report
from cell_report import ReportError, table, unit_of_module

LARGEST_UNITS = 8


def read_instances(path):
    if not path.is_file():
        raise ReportError(f"missing {path}")
    power = {}
    with path.open() as lines:
        header = next(lines).rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ReportError(f"{path}: unexpected header {header}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ReportError(f"{path}:{number}: unparsed line")
            values = [float(field) * 1e3 for field in fields[2:]]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise ReportError(f"{path}:{number}: parts do not add up to the total")
            power[fields[0]] = (fields[1], values)
    return power


def read_activity(path):
    """Toggle density (per second) and duty of each pin and port that the power check set."""
    if not path.is_file():
        raise ReportError(f"missing {path}")
    activity = {}
    for number, line in enumerate(path.open(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        found = re.fullmatch(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\n?', line)
        if not found:
            raise ReportError(f"{path}:{number}: unparsed activity")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise ReportError(f"{path} sets no activity")
    return activity


def liberty_cell(path):
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text())
    if not cell:
        raise ReportError(f"{path}: no cell")
    return cell.group(1)


def read_clock_energy(path):
    """The clk pin's rise and fall energy (pJ) of a macro Liberty view."""
    text = path.read_text()
    for unit, expected in (("capacitive_load_unit", r"\(\s*1\s*,\s*pf\s*\)"), ("voltage_unit", r":\s*\"1V\"")):
        if not re.search(unit + r"\s*" + expected, text):
            raise ReportError(f"{path}: {unit} is not the 1 pF and 1 V this report assumes")
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        raise ReportError(f"{path}: no clk pin")
    energy = []
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", pin.group(1))
        if not found:
            raise ReportError(f"{path}: clk pin has no {edge}")
        values = {float(value) for value in found.group(1).split(",")}
        if len(values) != 1:
            raise ReportError(f"{path}: clk {edge} depends on the slew")
        energy.append(values.pop())
    return energy


def stated_power(level, block_reports, config):
    limits = Path("signoff") / f"{config}.limits.toml"
    if not limits.is_file():
        raise ReportError(f"missing {limits}")
    settings = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    stated = {}
    for name, cell in level.layout["components"].items():
        if level.kind[name] != "macros":
            continue
        if cell in settings:
            stated[name] = float(settings[cell])
        elif cell in block_reports:
            stated[name] = block_reports[cell]
        else:
            raise ReportError(f"no stated power for the macro {name} ({cell})")
    return stated


def report_power(level, signoff, block_reports, config, out):
    report = json.loads((signoff / "report.json").read_text())
    figures = report["figures"]
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
            "workload_energy_nj"]
    missing = [key for key in keys if key not in figures]
    if missing:
        raise ReportError(f"{signoff / 'report.json'} lacks {', '.join(missing)}")
    rows = [[key, f"{figures[key]:.4f}"] for key in keys]
    table(f"Power figures of {level.level} ({signoff / 'report.json'})", ["figure", "value"], rows, out)

    power = read_instances(signoff / "power" / "instances.tsv")
    names = set(level.layout["components"])
    if set(power) != names:
        raise ReportError(f"instances.tsv and the DEF differ in {len(set(power) ^ names)} instances")
    sums = [sum(values[index] for _, values in power.values()) for index in range(4)]
    stated = stated_power(level, block_reports, config)
    added = sum(stated.values())
    rows = [["internal", f"{sums[0]:.4f}", f"{figures['internal_power_mw']:.4f}"],
            ["switching", f"{sums[1]:.4f}", f"{figures['switching_power_mw']:.4f}"],
            ["leakage", f"{sums[2]:.4f}", f"{figures['leakage_power_mw']:.4f}"],
            ["sum of instances.tsv", f"{sums[3]:.4f}", ""]]
    by_cell = Counter()
    for name, value in stated.items():
        by_cell[(level.layout["components"][name], value)] += 1
    for (cell, value), count in sorted(by_cell.items()):
        rows.append([f"stated: {count} x {cell} at {value:.4f} mW", f"{count * value:.4f}", ""])
    rows.append(["sum with stated power", f"{sums[3] + added:.4f}", f"{figures['power_mw']:.4f}"])
    table(f"Per-instance table of {level.level} against power_mw", ["item", "mW", "report.json mW"], rows, out)
    if abs(sums[3] + added - figures["power_mw"]) > 0.01:
        raise ReportError(f"instances plus stated power {sums[3] + added:.4f} mW is not power_mw")
    return power, stated


def report_classes(level, power, stated, out):
    rows = []
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, values) in power.items():
        row = parts[level.kind[name]]
        row[0] += 1
        for index in range(4):
            row[index + 1] += values[index]
    for name, value in stated.items():
        parts["macros, stated power"][4] += value
    total = sum(row[4] for row in parts.values())
    for kind in sorted(parts, key=lambda kind: -parts[kind][4]):
        count, internal, switching, leakage, whole = parts[kind]
        rows.append([kind, count, f"{internal:.4f}", f"{switching:.4f}", f"{leakage:.4f}", f"{whole:.4f}",
                     f"{100 * whole / total:.1f}"])
    rows.append(["total", sum(row[0] for row in parts.values()), "", "", "", f"{total:.4f}", "100.0"])
    table(f"Power of {level.level} by class (mW)", ["class", "cells", "internal", "switching", "leakage",
                                                    "total", "%"], rows, out)


def report_units(level, power, stated, out):
    level.attribute()
    units = defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    unattributed = Counter()
    for name, (modules, _) in level.attribution.items():
        value = power[name][1][3]
        if not modules:
            unattributed[level.kind[name]] += value
            continue
        column = 0 if name in level.registers else 2 if level.kind[name] == "macros" else 1
        owners = {unit_of_module(module, level.level) for module in modules}
        for owner in owners:
            units[owner][column] += value / len(owners)
            if name in stated:
                units[owner][3] += stated[name] / len(owners)
    rows = []
    ordered = sorted(units, key=lambda unit: -sum(units[unit]))
    for unit in ordered:
        registers, other, macros, declared = units[unit]
        rows.append([unit, f"{registers:.4f}", f"{other:.4f}", f"{registers + other:.4f}", f"{macros:.4f}",
                     f"{declared:.4f}", f"{sum(units[unit]):.4f}"])
    blocks = {name: value for name, value in stated.items() if name not in level.attribution}
    for name, value in sorted(blocks.items()):
        rows.append([f"{name} (block, its own run)", "", "", "", "", f"{value:.4f}", f"{value:.4f}"])
    rows.append(["not attributed", "", f"{sum(unattributed.values()):.4f}", "", "", "", ""])
    table(f"Power of {level.level} by first-level unit (mW; registers by name, other cells by the area "
          "method, SRAMs with their Liberty and stated power)",
          ["unit", "registers", "other cells", "cells", "SRAM Liberty", "SRAM stated", "total"], rows, out)
    print("largest units: " + ", ".join(f"{unit} {sum(units[unit]):.2f} mW" for unit in ordered[:LARGEST_UNITS]),
          file=out)


def report_macros(level, signoff, power, stated, activity, out):
    memories = {cell for name, cell in level.layout["components"].items()
                if level.kind[name] == "macros" and cell.startswith("fakeram")}
    energies = {}
    for path in sorted((signoff / "power").glob("macro*.lib")):
        cell = liberty_cell(path)
        if cell in memories:
            energies[cell] = (read_clock_energy(path), path.name)
    rows = []
    totals = [0.0] * 7
    for name in sorted(power):
        cell, values = power[name]
        if level.kind[name] != "macros" or not cell.startswith("fakeram"):
            continue
        if cell not in energies:
            raise ReportError(f"no Liberty view with a clk pin for {cell} in {signoff / 'power'}")
        (rise, fall), _ = energies[cell]
        clock = activity.get(f"{name}.clk")
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        if clock is None or enable is None or write is None:
            raise ReportError(f"no activity for the clk, ce_in or we_in pin of {name}")
        clock_mw = (rise + fall) / 2 * clock[0] * 1e-12 * 1e3
        rest = values[0] - clock_mw
        if rest < -1e-6:
            raise ReportError(f"{name}: clock pin power {clock_mw:.4f} mW exceeds its internal power")
        row = [clock_mw, rest, values[1], values[2], values[3], stated.get(name, 0.0), values[3] + stated.get(name, 0.0)]
        totals = [total + value for total, value in zip(totals, row)]
        rows.append([name, cell, f"{clock[0] / 1e6:.1f}"] + [f"{value:.4f}" for value in row]
                    + [f"{100 * enable[1]:.2f}", f"{100 * write[1]:.2f}"])
    rows.append(["total", "", ""] + [f"{value:.4f}" for value in totals] + ["", ""])
    table(f"SRAM power of {level.level} (mW): clk pin energy from {', '.join(sorted(value[1] for value in energies.values()))} "
          "times the clk toggle rate of activity.tcl",
          ["macro", "cell", "clk toggles/us", "clk internal", "other internal", "switching", "leakage",
           "Liberty total", "stated", "total", "ce_in duty %", "we_in duty %"], rows, out)
    for cell, ((rise, fall), source) in sorted(energies.items()):
        print(f"{cell}: clk rise {rise} pJ, fall {fall} pJ ({source}); the clk pin has no 'when' condition, "
              "so the macro draws it on every clock whether ce_in is high or not", file=out)


def clock_root(level, gate):
    net = dict(level.inputs[gate]).get("CLK")
    for _ in range(200):
        instance, pin = level.driver.get(net, ("PIN", None))
        if instance == "PIN":
            return pin
        net = dict(level.inputs[instance]).get("CLK" if level.layout["components"][instance].startswith("ICG")
                                               else "A")
    raise ReportError(f"no clock port behind {gate}")


def report_flop_power(level, power, out):
    level.gating()
    parts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in level.registers.items():
        if level.gate_of[name]:
            gated = "behind a clock gate"
        else:
            gated = f"free-running clock, {kind[2]}"
        internal, switching, leakage, total = power[name][1]
        row = parts[gated]
        row[0] += 1
        row[1] += internal
        row[2] += switching + leakage
        row[3] += total
    for name, kind in level.kind.items():
        if kind == "clock gates":
            row = parts["clock gates themselves"]
            row[0] += 1
            row[1] += power[name][1][0]
            row[2] += power[name][1][1] + power[name][1][2]
            row[3] += power[name][1][3]
    rows = [[key, row[0], f"{row[1]:.4f}", f"{row[2]:.4f}", f"{row[3]:.4f}",
             f"{1e3 * row[3] / row[0]:.2f}" if row[0] else ""] for key, row in parts.items()]
    table(f"Power of the registers of {level.level} by clock (mW)",
          ["registers", "count", "internal", "switching and leakage", "total", "uW each"], rows, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["tbu_slice", "colfax_tbu"])
    parser.add_argument("--build", default="build", help="build tree (flow/, synth/, signoff/)")
    parser.add_argument("--out", required=True, help="folder for the stage lists")
    parser.add_argument("--signoff", help="sign-off folder with power/, activity/ and report.json "
                        "(default BUILD/signoff/LEVEL)")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json whose power_mw a hard block counts with (default: the slice's)")
    parser.add_argument("--lef", action="append", default=[], help="more macro LEFs")
    parser.add_argument("--config", help="sign-off configuration whose locked limits state the macros' power, "
                        "which scales with the grade's clock (default: the level)")
    arguments = parser.parse_args()
    build = Path(arguments.build)
    signoff = Path(arguments.signoff or build / "signoff" / arguments.level)
    lefs = list(arguments.lef)
    blocks = dict(item.split("=", 1) for item in arguments.block)
    if arguments.level == "colfax_tbu":
        lefs = lefs or [str(build / "flow" / "tbu_slice" / "tbu_slice.lef")]
        blocks.setdefault("tbu_slice", str(build / "signoff" / "tbu_slice" / "report.json"))
    try:
        block_reports = {}
        for cell, path in blocks.items():
            if not Path(path).is_file():
                raise ReportError(f"missing {path}")
            block_reports[cell] = float(json.loads(Path(path).read_text())["figures"]["power_mw"])
        level = cell_report.Level(arguments.level, build, Path(arguments.out) / arguments.level / "stages", lefs)
        activity = read_activity(signoff / "activity" / "activity.tcl")
        power, stated = report_power(level, signoff, block_reports, arguments.config or arguments.level, sys.stdout)
        report_classes(level, power, stated, sys.stdout)
        report_units(level, power, stated, sys.stdout)
        report_macros(level, signoff, power, stated, activity, sys.stdout)
        report_flop_power(level, power, sys.stdout)
        cell_report.report_gating(level, sys.stdout, activity, lambda gate: clock_root(level, gate))
    except ReportError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
