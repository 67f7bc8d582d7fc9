#!/usr/bin/env python3
"""Sorts the failing endpoints that flow/scripts/endpoint_paths.tcl lists into classes."""

import argparse
import re
import sys
from collections import defaultdict

TCU_PORTS = re.compile(r"^(walk_|inv_)")
MASTER_PORTS = re.compile(r"^m[0-9]+_")
SLICE_PIN = re.compile(r"^u_slice([0-9])/(.+)$")
# Launching registers of the register crossing, as the constraints name them
CROSSING_LAUNCH = re.compile(r"^u_regs\.(cross_request|cross_word|cross_write|cross_wdata|tbu_ack|tbu_run|tbu_rdata|tbu_error)")
SCAN_PORTS = re.compile(r"^(scan_in|scan_out)")


def is_port(name):
    return "/" not in name and "." not in name and not name.startswith("_")


# The stride detector's compare of the E1 page against every tracker
E1_REGISTERS = re.compile(r"^u_req\.d1_(vpn|vpn_next|vpn_prev|ctx)\b")
CLOCK_GATE_ENABLE = re.compile(r"/(ENA|GATE|E)$")


def unit(name):
    match = re.match(r"^(u_[a-z_]+)", name)
    return match.group(1) if match else "slice top"


def slice_class(start, end, by_unit=False):
    if start == "rst_tbu_n":
        return "reset to m_req_ready" if end == "m_req_ready" else "reset"
    if SCAN_PORTS.match(start) or SCAN_PORTS.match(end):
        return "scan"
    if is_port(start) or is_port(end):
        return "slice ports"
    if E1_REGISTERS.match(start) and CLOCK_GATE_ENABLE.search(end):
        return "E1 registers to clock-gate enables"
    if E1_REGISTERS.match(start) and end.startswith("u_stride"):
        return "E1 registers to stride detector registers"
    if by_unit:
        return f"{unit(start)} to {unit(end)}"
    return "slice pipeline stages"


def top_class(start, end, crossed):
    slices_crossed = [SLICE_PIN.match(pin) for pin in crossed + [start, end]]
    slice_pins = {match.group(2) for match in slices_crossed if match}
    if end.startswith("m") and end.endswith("_req_ready") and "rst_tbu_n" in slice_pins:
        return "reset to m_req_ready"
    if SCAN_PORTS.match(start) or SCAN_PORTS.match(end):
        return "scan"
    if CROSSING_LAUNCH.match(start):
        return "crossings"
    if is_port(start) and TCU_PORTS.match(start):
        return "TCU inputs"
    if is_port(end) and TCU_PORTS.match(end):
        return "TCU outputs"
    if (is_port(start) and MASTER_PORTS.match(start)) or (is_port(end) and MASTER_PORTS.match(end)):
        return "master ports"
    if any(pin.startswith("fill_") for pin in slice_pins):
        return "walk-cache fills to the slices"
    if any(pin.startswith("cfg_") for pin in slice_pins):
        return "configuration bus to and from the slices"
    if slice_pins:
        return "other paths through a slice"
    return "north strip"


def read_paths(path):
    rows = []
    complete = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("ENDPOINTS done"):
                complete = True
            if not line.startswith("PATH\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 11:
                sys.exit(f"endpoint_classes: {path}: unparsed line: {line.strip()}")
            _, check, slack, start, end, start_arrival, cells, wires, macro, hold_buffers, crossed = fields
            rows.append({
                "check": check, "slack": float(slack), "start": start, "end": end,
                "start_arrival": float(start_arrival), "cells": float(cells), "wires": float(wires),
                "macro": float(macro), "hold_buffers": int(hold_buffers),
                "crossed": [] if crossed == "-" else crossed.split(","),
            })
    if not complete:
        sys.exit(f"endpoint_classes: {path} has no closing line; the session did not finish")
    return rows


# What sets a path inside the level: its largest share of cell, wire or
# macro delay
def limiter(row):
    shares = {"cell delay": row["cells"], "wire": row["wires"], "macro": row["macro"]}
    name = max(shares, key=shares.get)
    return f"{name} ({row['cells']:.0f} cells, {row['wires']:.0f} wire, {row['macro']:.0f} macro, " \
           f"{row['hold_buffers']} hold buffers)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["tbu_slice", "colfax_tbu"])
    parser.add_argument("--worst", type=int, default=2, help="paths shown for each class")
    parser.add_argument("--by-unit", action="store_true", help="slice paths classed by start and end unit")
    parser.add_argument("lists", nargs="+", help="outputs of endpoint_paths.tcl")
    arguments = parser.parse_args()

    for path in arguments.lists:
        rows = read_paths(path)
        classes = defaultdict(list)
        for row in rows:
            if arguments.level == "tbu_slice":
                name = slice_class(row["start"], row["end"], arguments.by_unit)
            else:
                name = top_class(row["start"], row["end"], row["crossed"])
            classes[name].append(row)
        check = rows[0]["check"] if rows else "?"
        failing = [row for row in rows if row["slack"] < 0]
        print(f"{path}: {len(failing)} failing endpoints, {len(rows) - len(failing)} more listed")
        if not rows:
            continue
        # count and TNS are of the failing endpoints; worst is of every listed one
        width = max(len(name) for name in classes)
        print(f"  {'class':{width}} {'count':>5} {'worst':>8} {'TNS':>9}")
        for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
            worst = min(r["slack"] for r in members)
            misses = [r for r in members if r["slack"] < 0]
            total = sum(r["slack"] for r in misses)
            print(f"  {name:{width}} {len(misses):5d} {worst:8.1f} {total:9.1f}")
        for name, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
            print(f"  {name}, worst {check} paths:")
            for row in sorted(members, key=lambda r: r["slack"])[:arguments.worst]:
                print(f"    {row['slack']:7.1f}  {row['start']} -> {row['end']}: {limiter(row)}")


if __name__ == "__main__":
    main()
