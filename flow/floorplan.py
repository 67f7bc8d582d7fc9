#!/usr/bin/env python3
"""Floorplan of the slice and the top, derived from their netlists."""

import argparse
import json
import math
import os
import re
import sys

# Design targets
UTILIZATION = 0.53
UTILIZATION_MIN = 0.51

# Slice outline, frozen for chip integration at RTL freeze (um). The size
# derived from the netlist is still printed beside it.
SLICE_OUTLINE = (133.704, 174.960)

# Measured outline (--outline measured), for a slice whose outline is not yet
# frozen: release 1.3's routed slice holds 8.6% more cell area than its
# synthesized netlist with scan flops (6,296.9 against 5,797.0 um2), and its
# placed taps take 88.8 um2 of the 23,392.9 um2 core, about half the estimate
# below. The core is sized so that the routed slice lands at 52.5%.
MEASURED_GROWTH = 6296.9 / 5797.0 - 1
MEASURED_TAP_SHARE = 88.8 / 23392.9
MEASURED_TARGET = 0.525
TOP_ASPECT = 2.5
SLICE_COUNT = 4

# Grids of the kit (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M5_PITCH = 0.048
TRACK_OFFSET = 0.012
MACRO_Y_GRID = 0.048

# Keep-outs and margins (um)
# Four rows round every macro keep cells off its M4 pins. The strip is the
# walk cache's height plus two bands, which lie together below the macros and
# let slice 3's pins and the strip's rows pass under them. The walk cache's
# channel holds its compare and fill register between the two pin edges.
MACRO_HALO = 1.08
SLICE_GAP = 10.0
TOP_MARGIN = 1.08
STRIP_BAND = 3.0
# Four rows under the slices hold the master ports' buffers, and four more
# are the slices' keep-out above them.
PORT_BAND = 2.16
WCACHE_CHANNEL = 20.0
PIN_EDGE_CLEARANCE = 0.5
# The slice's north pins share M5 with its supply straps (tbu_slice/pdn.tcl:
# a VDD strap every 2.16 um from 1.14 um, 0.12 um wide). Where a pin stands
# beside a VDD strap, no via reaches the top VDD rail there, and a rail fed
# only from its channel's ends drops too far. At the released slice's phase,
# pins 0.156 um past a multiple of their 0.48 um pitch, every other VDD strap
# clears them by 0.144 um, so every outline keeps that phase.
NORTH_PIN_PITCH_NM = 480
NORTH_PIN_PHASE_NM = 156
PIN_LENGTH = 0.24
PIN_WIDTH = 0.024
# The bank rows stand one grid step apart. Abutted, the lowest read pin of an
# upper macro lies 48 nm from the lower macro's M4 obstruction, which breaks
# the M4 spacing rule in a way that no routing can mend.
BANK_ROW_GAP = 2.16

# Repair buffers and the scan_en tree, as a share of the netlist's cell area;
# the first placed slices came out within a point of the target with it.
PLACEMENT_GROWTH = 0.04

SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_netlist(path, top):
    """Ports of the top module in declaration order, and instance counts by master."""
    modules = {}
    name = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        header = re.match(r"module\s+(\S+?)\s*\(", statement)
        if header:
            name = header.group(1)
            modules[name] = {"ports": [], "cells": {}}
            continue
        if name is None:
            continue
        if statement.startswith("endmodule"):
            rest = statement[len("endmodule"):].strip()
            name = None
            header = re.match(r"module\s+(\S+?)\s*\(", rest)
            if header:
                name = header.group(1)
                modules[name] = {"ports": [], "cells": {}}
            continue
        port = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if port:
            direction, msb, lsb, names = port.groups()
            for port_name in names.replace("\n", " ").split(","):
                port_name = port_name.strip()
                if msb is None:
                    modules[name]["ports"].append((port_name, direction))
                else:
                    step = 1 if int(lsb) <= int(msb) else -1
                    for index in range(int(lsb), int(msb) + step, step):
                        modules[name]["ports"].append((f"{port_name}[{index}]", direction))
            continue
        cell = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement)
        if cell and cell.group(1) not in ("wire", "assign", "reg"):
            cells = modules[name]["cells"]
            cells[cell.group(1)] = cells.get(cell.group(1), 0) + 1
    if top not in modules:
        sys.exit(f"floorplan: module {top} not found in {path}")

    def flatten(module_name, multiplier, counts):
        for master, count in modules[module_name]["cells"].items():
            if master in modules:
                flatten(master, multiplier * count, counts)
            else:
                counts[master] = counts.get(master, 0) + multiplier * count
        return counts

    return modules[top]["ports"], flatten(top, 1, {})


def cell_areas(counts, sizes, macro_masters):
    standard = 0.0
    scan_growth = 0.0
    macros = 0.0
    for master, count in counts.items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if master in macro_masters:
            macros += width * height * count
            continue
        standard += width * height * count
        stem = master.split("_ASAP7")[0]
        if stem in SCAN_TWIN:
            twin = master.replace(stem, SCAN_TWIN[stem], 1)
            scan_growth += (sizes[twin][0] - width) * height * count
    return standard, scan_growth, macros


def tap_area(width, height, sizes):
    # A tap every 25 um, and endcaps at both ends of up to two row pieces
    tap_width, tap_height = sizes["TAPCELL_ASAP7_75t_L"]
    rows = height / ROW_HEIGHT
    per_row = math.ceil(width / 25.0) + 2 * 2
    return rows * per_row * tap_width * tap_height


def track(position, pitch, offset=TRACK_OFFSET):
    return round(offset + round((position - offset) / pitch) * pitch, 4)


def spread(names, low, high, pitch_grid, offset=TRACK_OFFSET, pitch_cap=None):
    """Places names evenly between low and high on a track grid, centred."""
    count = len(names)
    if count == 0:
        return {}, 0.0
    pitch = snap_down((high - low) / max(count - 1, 1), pitch_grid)
    if pitch_cap:
        pitch = min(pitch, pitch_cap)
    if pitch < pitch_grid:
        sys.exit(f"floorplan: {count} pins do not fit between {low:.3f} and {high:.3f}")
    span = pitch * (count - 1)
    start = track((low + high - span) / 2, pitch_grid, offset)
    if start < low - 1e-6:
        start += pitch_grid
    return {name: round(start + index * pitch, 4) for index, name in enumerate(names)}, pitch


def keep_strap_phase(xs, pitch, low, high):
    """Moves the north pins, all alike, to the phase that clears the straps."""
    if round(pitch * 1000) != NORTH_PIN_PITCH_NM:
        sys.exit(f"floorplan: north pins at {pitch:.3f} um; only a {NORTH_PIN_PITCH_NM} nm pitch is "
                 "known to clear the VDD straps")
    first = round(min(xs.values()) * 1000)
    shift = (NORTH_PIN_PHASE_NM - first) % NORTH_PIN_PITCH_NM
    if shift > NORTH_PIN_PITCH_NM // 2:
        shift -= NORTH_PIN_PITCH_NM
    moved = {name: round((round(x * 1000) + shift) / 1000, 4) for name, x in xs.items()}
    if min(moved.values()) < low - 1e-6 or max(moved.values()) > high + 1e-6:
        sys.exit("floorplan: the north pins leave the edge at the straps' phase")
    return moved


def group_ports(ports, groups):
    """Splits ports into the ordered groups of (label, regex); every port must fall in one."""
    ordered = {label: [] for label, _ in groups}
    for name, _direction in ports:
        for label, pattern in groups:
            if re.fullmatch(pattern, name):
                ordered[label].append(name)
                break
        else:
            sys.exit(f"floorplan: port {name} belongs to no pin group")
    return ordered


def bus_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Slice

SLICE_NORTH = [
    ("cfg", r"cfg_.*"),
    ("walk", r"walk_.*"),
    ("control", r"clk_tbu|rst_tbu_n|slice_id.*|scan_.*"),
    ("fill", r"fill_.*"),
    ("inv", r"inv_.*"),
]
SLICE_SOUTH = [("master", r"m_(req|rsp)_.*")]

SLICE_CONTROL_ORDER = ["scan_in", "slice_id", "clk_tbu", "rst_tbu_n", "scan_en", "scan_out"]


# A bank's macros, found by hierarchy: the bank is u_bankN or g_bank[N].u_bank,
# and the halves u_sram_hi or u_high and u_sram_lo or u_low.
BANK_PATTERN = r"(.*[./])?(u_bank{bank}|g_bank\[{bank}\][./]u_bank)[./]u_(sram_)?{half}([./].*)?"
HALVES = {"hi": "(hi|high)", "lo": "(lo|low)"}


def slice_floorplan(args, sizes):
    ports, counts = read_netlist(args.netlist, args.module)
    bank_width, bank_height = sizes["fakeram_256x64"]
    tracker_width, tracker_height = sizes["fakeram7_128x64"]
    standard, scan_growth, macros = cell_areas(counts, sizes, {"fakeram_256x64", "fakeram7_128x64"})
    if counts.get("fakeram_256x64") != 8 or counts.get("fakeram7_128x64") != 1:
        sys.exit("floorplan: the slice must hold eight fakeram_256x64 and one fakeram7_128x64")

    # Four slices, their gaps and the top's margins must make a 2.5:1 die with
    # the strip on top and the port band below: 2m + 4W + 3g = 2.5 (2m + B + H + S),
    # and W H is the core area. Taps depend on the size, so the size is found twice.
    placed = (standard + scan_growth) * (1 + PLACEMENT_GROWTH)
    strip = bank_height + 2 * STRIP_BAND
    slope = TOP_ASPECT / SLICE_COUNT
    intercept = (TOP_ASPECT * (2 * TOP_MARGIN + PORT_BAND + strip) - 2 * TOP_MARGIN
                 - (SLICE_COUNT - 1) * SLICE_GAP) / SLICE_COUNT
    width_guess, height_guess = 119.0, 152.0
    for _ in range(2):
        taps = tap_area(width_guess, height_guess, sizes)
        core_area = (placed + taps + macros) / UTILIZATION
        height_exact = (-intercept + math.sqrt(intercept ** 2 + 4 * slope * core_area)) / (2 * slope)
        width_guess, height_guess = core_area / height_exact, height_exact

    # Rows (0.27 um) and the macros' track grid (0.048 um) meet every 2.16 um,
    # so both bank rows stay on the grid with the upper one on the north edge.
    height_grid = 2.16
    derived_height = snap_near(height_exact, height_grid)
    derived_width = snap_near(core_area / derived_height, SITE_WIDTH)
    if args.outline == "measured":
        routed = (standard + scan_growth) * (1 + MEASURED_GROWTH)
        core_area = (routed + macros) / (MEASURED_TARGET - MEASURED_TAP_SHARE)
        height_exact = (-intercept + math.sqrt(intercept ** 2 + 4 * slope * core_area)) / (2 * slope)
        derived_height = snap_near(height_exact, height_grid)
        derived_width = snap_near(core_area / derived_height, SITE_WIDTH)
        width, height = derived_width, derived_height
        taps = MEASURED_TAP_SHARE * width * height
        placed = routed
    else:
        width, height = SLICE_OUTLINE
    channel = (width - 4 * bank_width) / 2
    if channel < 12.0:
        sys.exit(f"floorplan: bank channel of {channel:.2f} um is too narrow")

    # Bank pairs
    # hi is mirrored (pins east) on the west, lo upright (pins west) on the
    # east, facing the channel; the pinless backs of the two pairs abut.
    sites = []
    columns = [(0.0, "MY"), (bank_width + channel, "R0"),
               (2 * bank_width + channel, "MY"), (3 * bank_width + 2 * channel, "R0")]
    rows = [height - bank_height, height - 2 * bank_height - BANK_ROW_GAP]
    for bank in range(4):
        row = rows[bank // 2]
        pair = (bank % 2) * 2
        for half, column in (("hi", columns[pair]), ("lo", columns[pair + 1])):
            sites.append({
                "role": f"bank{bank}_{half}", "master": "fakeram_256x64",
                "pattern": BANK_PATTERN.format(bank=bank, half=HALVES[half]),
                "x": round(column[0], 4), "y": round(row, 4), "orient": column[1],
                "width": bank_width, "height": bank_height})
    sites.append({
        "role": "pftrack", "master": "fakeram7_128x64", "pattern": r".*",
        "x": 0.0, "y": 0.0, "orient": "MY", "width": tracker_width, "height": tracker_height})

    # Pins
    # North: configuration at the west, nearer the top's register block,
    # then walk, clock, reset and scan, fill and invalidation. South: the
    # master port, clear of the tracker SRAM in the corner.
    north = group_ports(ports, SLICE_NORTH + SLICE_SOUTH)
    control = sorted(north["control"], key=lambda name: (SLICE_CONTROL_ORDER.index(bus_order(name)[0]), bus_order(name)[1]))
    north_names = north["cfg"] + north["walk"] + control + north["fill"] + north["inv"]
    north_x, north_pitch = spread(north_names, PIN_EDGE_CLEARANCE, width - PIN_EDGE_CLEARANCE, M5_PITCH)
    north_x = keep_strap_phase(north_x, north_pitch, PIN_EDGE_CLEARANCE, width - PIN_EDGE_CLEARANCE)
    south_low = tracker_width + MACRO_HALO + PIN_EDGE_CLEARANCE
    south_x, south_pitch = spread(north["master"], south_low, width - PIN_EDGE_CLEARANCE, M5_PITCH, pitch_cap=1.2)
    pins = {}
    for name, x in north_x.items():
        pins[name] = {"side": "N", "layer": "M5", "x": x, "y": height}
    for name, x in south_x.items():
        pins[name] = {"side": "S", "layer": "M5", "x": x, "y": 0.0}

    utilization = (placed + taps + macros) / (width * height)
    if args.outline == "measured":
        sizing = [
            f"layout growth (release 1.3, {MEASURED_GROWTH:.1%})   {(standard + scan_growth) * MEASURED_GROWTH:9.1f} um2",
            f"taps (release 1.3's share {MEASURED_TAP_SHARE:.2%})  {taps:9.1f} um2",
            f"macros (8 x 256x64, 1 x 128x64)    {macros:9.1f} um2",
            f"core area at {MEASURED_TARGET:.1%}                {core_area:9.1f} um2",
        ]
        outline_line = f"measured outline                   {width:.3f} x {height:.3f} um, {width * height:.1f} um2"
    else:
        sizing = [
            f"placement growth ({PLACEMENT_GROWTH:.0%})             {(standard + scan_growth) * PLACEMENT_GROWTH:9.1f} um2",
            f"taps (estimate)                    {taps:9.1f} um2",
            f"macros (8 x 256x64, 1 x 128x64)    {macros:9.1f} um2",
            f"core area at {UTILIZATION:.0%}                  {core_area:9.1f} um2",
        ]
        outline_line = f"frozen outline                     {width:.3f} x {height:.3f} um"
    derivation = [
        f"standard cells in the netlist     {standard:9.1f} um2",
        f"scan flops over plain flops        {scan_growth:9.1f} um2",
        *sizing,
        f"top strip S = {bank_height} + 2 x {STRIP_BAND}          {strip:9.2f} um",
        f"top port band B                    {PORT_BAND:9.2f} um",
        f"height from the 2.5:1 top          {height_exact:9.2f} um, on the 2.16 um grid {derived_height:.2f} um",
        f"width = area / height              {derived_width:9.3f} um",
        outline_line,
        f"bank channels (W - 4 x {bank_width}) / 2 {channel:9.3f} um",
        f"expected utilization               {utilization:9.3f}",
        f"north pins {len(north_names)} at {north_pitch:.3f} um, south pins {len(south_x)} at {south_pitch:.3f} um",
    ]
    return {
        "level": "tbu_slice", "die": [0.0, 0.0, round(width, 4), round(height, 4)],
        "core": [0.0, 0.0, round(width, 4), round(height, 4)],
        "macros": sites, "halo": MACRO_HALO, "pins": pins, "max_layer": "M6", "supply_layer": "M6",
        "supply_pins": True, "chain_ids": [0, 1, 2, 3], "utilization_min": UTILIZATION_MIN, "utilization_max": UTILIZATION,
        "bank_channel": round(channel, 4), "pin_pitch": {"N": north_pitch, "S": south_pitch},
        "derivation": derivation,
    }


# Top

TOP_WEST = [
    ("ahb", r"ahb_.*"),
    ("clock", r"clk_fab|rst_fab_n|clk_tbu|rst_tbu_n"),
    ("scan", r"scan_.*"),
]
TOP_NORTH = [("walk", r"walk_.*"), ("inv", r"inv_.*")]
TOP_SOUTH = [(f"m{index}", rf"m{index}_.*") for index in range(SLICE_COUNT)]
TOP_WEST_ORDER = ["clk_fab", "rst_fab_n", "clk_tbu", "rst_tbu_n"]


def top_floorplan(args, sizes):
    ports, counts = read_netlist(args.netlist, args.module)
    slice_plan = json.load(open(args.slice_plan))
    slice_width, slice_height = slice_plan["die"][2], slice_plan["die"][3]
    cache_width, cache_height = sizes["fakeram_256x64"]
    if counts.get(args.slice_module) != SLICE_COUNT or counts.get("fakeram_256x64") != 2:
        sys.exit(f"floorplan: the top must hold four {args.slice_module} and two fakeram_256x64")

    # Slices
    # Each stands on the M5 track grid, so that the top's master pins line up
    # with its own; the gap is the nearest to 10 um that keeps that grid.
    pitch = snap_up(slice_width + SLICE_GAP, M5_PITCH)
    gap = pitch - slice_width
    x0 = snap_up(TOP_MARGIN, M5_PITCH)
    y0 = TOP_MARGIN + PORT_BAND
    strip = cache_height + 2 * STRIP_BAND
    row_width = 2 * x0 + (SLICE_COUNT - 1) * pitch + slice_width
    die_width = 2 * TOP_MARGIN + snap_up(row_width - 2 * TOP_MARGIN, SITE_WIDTH)
    die_height = 2 * TOP_MARGIN + snap_up(PORT_BAND + slice_height + strip, ROW_HEIGHT)
    strip_bottom = y0 + slice_height
    strip_top = die_height - TOP_MARGIN

    sites = []
    for index in range(SLICE_COUNT):
        sites.append({
            "role": f"slice{index}", "master": args.slice_module, "pattern": rf"u_slice{index}",
            "x": round(x0 + index * pitch, 4), "y": round(y0, 4), "orient": "R0",
            "width": slice_width, "height": slice_height})

    # Walk cache at the strip's east end, against the north edge
    # At the strip's centre the pair left the nets that cross it (over 800)
    # only M6 above the macros and the two 3 um bands, and global routing
    # overflowed there. At the east end only slice 3's east pins lie under it,
    # and they leave through the 6 um band below it.
    cache_x = snap_down(die_width - TOP_MARGIN - cache_width, SITE_WIDTH)
    cache_y = snap_down(strip_top - cache_height, MACRO_Y_GRID)
    for half, x, orient in (("hi", cache_x - WCACHE_CHANNEL - cache_width, "MY"),
                            ("lo", cache_x, "R0")):
        sites.append({
            "role": f"wcache_{half}", "master": "fakeram_256x64",
            "pattern": rf"(.*[./])?u_wcache[./]u_sram_{half}([./].*)?",
            "x": round(x, 4), "y": round(cache_y, 4), "orient": orient,
            "width": cache_width, "height": cache_height})

    groups = group_ports(ports, TOP_WEST + TOP_NORTH + TOP_SOUTH)
    pins = {}

    # Master ports under the slice pins that they feed
    for index in range(SLICE_COUNT):
        for name in groups[f"m{index}"]:
            inner = "m_" + name.split("_", 1)[1]
            if inner not in slice_plan["pins"]:
                sys.exit(f"floorplan: {name} has no pin {inner} on the slice")
            x = sites[index]["x"] + slice_plan["pins"][inner]["x"]
            pins[name] = {"side": "S", "layer": "M5", "x": round(x, 4), "y": 0.0}

    north_names = groups["walk"] + groups["inv"]
    # The walk queue sits west of the pair, so the walk and invalidation
    # pins spread over the 150 um beside it.
    north_end = cache_x - WCACHE_CHANNEL - cache_width - MACRO_HALO
    north_x, north_pitch = spread(north_names, north_end - 150.0, north_end, M5_PITCH, pitch_cap=0.96)
    for name, x in north_x.items():
        pins[name] = {"side": "N", "layer": "M5", "x": x, "y": die_height}

    clock = sorted(groups["clock"], key=TOP_WEST_ORDER.index)
    west_names = groups["ahb"] + clock + groups["scan"]
    west_y, west_pitch = spread(list(reversed(west_names)), strip_bottom + MACRO_HALO + PIN_EDGE_CLEARANCE,
                                strip_top - PIN_EDGE_CLEARANCE, M4_PITCH)
    for name, y in west_y.items():
        pins[name] = {"side": "W", "layer": "M4", "x": 0.0, "y": y}

    derivation = [
        f"slice die                          {slice_width:.3f} x {slice_height:.3f} um",
        f"slice pitch on the M5 grid         {pitch:9.3f} um, gap {gap:.3f} um",
        f"port band below the slices         {PORT_BAND:9.2f} um, slices at y {y0:.3f}",
        f"strip = {cache_height} + 2 x {STRIP_BAND}              {strip:9.2f} um",
        f"die                                {die_width:.3f} x {die_height:.3f} um, aspect {die_width / die_height:.3f}",
        f"walk cache channel                 {WCACHE_CHANNEL:9.2f} um, macros at y {cache_y:.3f}",
        f"north pins {len(north_names)} at {north_pitch:.3f} um, west pins {len(west_names)} at {west_pitch:.3f} um",
    ]
    return {
        "level": "colfax_tbu", "die": [0.0, 0.0, round(die_width, 4), round(die_height, 4)],
        "core": [TOP_MARGIN, TOP_MARGIN, round(die_width - TOP_MARGIN, 4), round(die_height - TOP_MARGIN, 4)],
        "macros": sites, "halo": MACRO_HALO, "pins": pins, "max_layer": "M7", "supply_layer": "M9",
        "supply_pins": True, "chain_ids": [16, 17, 18],
        "block_chains": {str(chain): [f"u_slice{chain // 4}", chain % 4] for chain in range(16)}, "slice_gap": round(gap, 4), "strip": [round(strip_bottom, 4), round(strip_top, 4)],
        "pin_pitch": {"N": north_pitch, "W": west_pitch}, "derivation": derivation,
    }


def write_outputs(plan, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)

    die = " ".join(f"{value:.4f}" for value in plan["die"])
    core = " ".join(f"{value:.4f}" for value in plan["core"])
    with open(os.path.join(out, "floorplan.mk"), "w") as handle:
        handle.write("# Written by flow/floorplan.py\n")
        handle.write(f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")

    with open(os.path.join(out, "floorplan.tcl"), "w") as handle:
        handle.write("# Written by flow/floorplan.py\n")
        handle.write("set ::floorplan_macros {\n")
        for site in plan["macros"]:
            handle.write(f"  {{{site['role']} {site['master']} {{{site['pattern']}}} "
                         f"{site['x']} {site['y']} {site['orient']}}}\n")
        handle.write("}\nset ::floorplan_pins {\n")
        for name, pin in sorted(plan["pins"].items()):
            handle.write(f"  {{{name}}} {{{pin['side']} {pin['layer']} {pin['x']} {pin['y']}}}\n")
        handle.write("}\n")
        handle.write(f"set ::floorplan_pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}\n")

    with open(os.path.join(out, "floorplan.txt"), "w") as handle:
        handle.write("\n".join(plan["derivation"]) + "\n")
    print("\n".join(plan["derivation"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["tbu_slice", "colfax_tbu"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--module", help="the level's module, if not named like the level")
    parser.add_argument("--slice-module", default="tbu_slice", help="the slice's module, for the top")
    parser.add_argument("--outline", choices=["frozen", "measured"], default="frozen",
                        help="the slice's frozen outline, or one sized from release 1.3's layout growth")
    parser.add_argument("--slice-plan", help="floorplan.json of the slice, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.module = args.module or args.level
    sizes = read_lef_sizes(args.lef)
    if args.level == "tbu_slice":
        plan = slice_floorplan(args, sizes)
    else:
        if not args.slice_plan:
            sys.exit("floorplan: the top needs --slice-plan")
        plan = top_floorplan(args, sizes)
    write_outputs(plan, args.out)


if __name__ == "__main__":
    main()
