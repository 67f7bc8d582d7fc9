#!/usr/bin/env python3
"""Holds a placed level's DEF and flow settings to its floorplan and scan targets."""

import argparse
import json
import os
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
LEGAL_ORIENTATIONS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}
SCAN_EN_FANOUT = 64
TOLERANCE_UM = 0.05


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": "", "outputs": set()}
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["PIN"] and len(words) >= 2:
                pin = words[1]
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return masters


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[unescape(words[1])] = {
            "master": words[2], "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None}

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pins.setdefault(name, []).append({
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "use": use.group(1) if use else "SIGNAL"})

    # A routed net lists its wires after the first '+', and their points look
    # like connections, so only the part before it is read.
    nets = {}
    for item in statements(text, "NETS"):
        name = unescape(item.split()[1])
        connections = re.split(r"\s\+\s", item, maxsplit=1)[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", connections)]

    special_layers = set(re.findall(r"\+ (?:ROUTED|FIXED|SHIELD)?\s*(M\d)\b", "\n".join(statements(text, "SPECIALNETS"))))
    special_layers |= set(re.findall(r"NEW (M\d)\b", "\n".join(statements(text, "SPECIALNETS"))))
    return {"die": die, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


class Report:
    def __init__(self):
        self.misses = []

    def check(self, condition, text):
        if not condition:
            self.misses.append(text)
        return condition

    def note(self, text):
        print(f"  {text}")


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def footprint(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def check_die_and_area(design, plan, masters, report):
    die = design["die"]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, plan["die"])),
                 f"die {die} differs from the floorplan's {plan['die']}")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not report.check(master is not None and master["size"], f"no LEF size for {component['master']}"):
            continue
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    report.note(f"utilization {utilization:.4f} (cells, taps and macros {used:.1f} um2, core {core_area:.1f} um2)")
    if "utilization_max" in plan:
        low, high = plan["utilization_min"], plan["utilization_max"]
        report.check(low <= utilization <= high,
                     f"utilization {utilization:.4f} is outside {low} to {high}")


def check_macros(design, plan, masters, report):
    components = design["components"]
    macros = {name: component for name, component in components.items()
              if masters.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    matched = set()
    for site in plan["macros"]:
        found = [name for name, component in macros.items()
                 if component["master"] == site["master"] and re.fullmatch(site["pattern"], name)]
        if not report.check(len(found) == 1, f"site {site['role']} holds {len(found)} macros"):
            continue
        name = found[0]
        matched.add(name)
        component = macros[name]
        orient = LEGAL_ORIENTATIONS.get(component["orient"])
        report.check(orient == site["orient"],
                     f"{name} stands in {component['orient']}, the floorplan has {site['orient']}")
        report.check(component["status"] in ("FIXED", "COVER"), f"{name} is not fixed")
        report.check(abs(component["x"] - site["x"]) <= TOLERANCE_UM and abs(component["y"] - site["y"]) <= TOLERANCE_UM,
                     f"{name} at ({component['x']}, {component['y']}), the floorplan has ({site['x']}, {site['y']})")
    for name, component in macros.items():
        report.check(component["orient"] in LEGAL_ORIENTATIONS,
                     f"{name} stands in {component['orient']}: only R0, R180, MX and MY can be built")
        report.check(name in matched, f"{name} ({component['master']}) has no site in the floorplan")
    report.note(f"macros {len(macros)} on {len(plan['macros'])} sites")

    # Keep-outs: no cell within the halo of a macro, and no macro overlap
    halo = plan["halo"]
    boxes = {name: footprint(component, masters) for name, component in macros.items()}
    names = sorted(boxes)
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            report.check(not overlap(boxes[name], boxes[other]), f"macros {name} and {other} overlap")
    zones = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["x"] is None:
            continue
        box = footprint(component, masters)
        if any(overlap(box, zone) for zone in zones):
            intruders.append(name)
    report.check(not intruders, f"{len(intruders)} cells inside a macro keep-out of {halo} um, such as {intruders[:5]}")


def pin_side(pin, die):
    if abs(pin["y"] - die[3]) < 1.0:
        return "N"
    if abs(pin["y"] - die[1]) < 1.0:
        return "S"
    if abs(pin["x"] - die[0]) < 1.0:
        return "W"
    if abs(pin["x"] - die[2]) < 1.0:
        return "E"
    return "inside"


def check_pins(design, plan, settings, report):
    max_layer = plan["max_layer"]
    report.check(settings.get("MAX_ROUTING_LAYER") == max_layer,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the plan routes up to {max_layer}")
    for variable in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        report.check(variable in settings and abs(float(settings[variable]) - plan["halo"]) < 1e-6,
                     f"{variable} is {settings.get(variable)}, the floorplan's keep-out is {plan['halo']} um")

    signal = {name: shapes[0] for name, shapes in design["pins"].items() if shapes[0]["use"] not in ("POWER", "GROUND")}
    supply = {name: shapes for name, shapes in design["pins"].items() if shapes[0]["use"] in ("POWER", "GROUND")}
    for name, site in plan["pins"].items():
        if not report.check(name in signal, f"port {name} is missing"):
            continue
        pin = signal[name]
        side = pin_side(pin, design["die"])
        report.check(side == site["side"], f"pin {name} is on side {side}, the floorplan has {site['side']}")
        report.check(pin["layer"] == site["layer"], f"pin {name} is on {pin['layer']}, the floorplan has {site['layer']}")
    for name, pin in signal.items():
        report.check(name in plan["pins"], f"pin {name} has no site in the floorplan")
        report.check(pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) <= LAYERS.index(max_layer),
                     f"pin {name} on {pin['layer']} lies above {max_layer}")
    if plan.get("supply_pins"):
        report.check(len(supply) >= 2, "the supply nets have no pins")
        for name, shapes in supply.items():
            layers = {shape["layer"] for shape in shapes}
            report.check(layers == {plan["supply_layer"]}, f"supply pin {name} on {sorted(layers)}, not {plan['supply_layer']}")
    for layer in design["special_layers"]:
        report.check(LAYERS.index(layer) <= LAYERS.index(plan["supply_layer"]),
                     f"the supply grid uses {layer}, above {plan['supply_layer']}")
    sides = {}
    for name in signal:
        side = pin_side(signal[name], design["die"])
        sides[side] = sides.get(side, 0) + 1
    report.note("pins by side " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))


def net_index(design):
    by_pin = {}
    for net, members in design["nets"].items():
        for member in members:
            by_pin[member] = net
    return by_pin


def loads_through_buffers(net, design, masters, seen):
    """Input pins and ports reached from a net, through buffers and inverters."""
    found = []
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            found.append(("PIN", pin))
            continue
        master = design["components"][instance]["master"]
        if re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A":
            out = design["by_pin"].get((instance, "Y"))
            if out and out not in seen:
                seen.add(out)
                found.extend(loads_through_buffers(out, design, masters, seen))
        else:
            found.append((instance, pin))
    return found


def driver_through_buffers(net, design, masters):
    """The pin that drives a net, seen through buffers and inverters."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = [(instance, pin) for instance, pin in design["nets"].get(net, [])
                   if instance != "PIN" and pin in masters[design["components"][instance]["master"]]["outputs"]]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if not re.match(r"(BUF|INV|CKINV|HB)", design["components"][instance]["master"]):
            return drivers[0]
        net = design["by_pin"].get((instance, "A"))
    return None


def check_scan(design, plan, masters, report, excluded):
    design["by_pin"] = net_index(design)
    components = design["components"]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDFH")}
    on_chain = {}
    complete = 0
    for chain in plan["chain_ids"]:
        start = design["by_pin"].get(("PIN", f"scan_in[{chain}]"))
        if not report.check(start is not None, f"scan_in[{chain}] drives nothing"):
            continue
        net, length, ended = start, 0, False
        seen = {net}
        while True:
            loads = [load for load in loads_through_buffers(net, design, masters, seen)
                     if load[1] == "SI" or load == ("PIN", f"scan_out[{chain}]")]
            if len(loads) != 1:
                report.check(False, f"chain {chain} splits or breaks after {length} flops ({len(loads)} next stages)")
                break
            instance, pin = loads[0]
            if instance == "PIN":
                ended = True
                break
            if instance in on_chain:
                report.check(False, f"{instance} sits on chains {on_chain[instance]} and {chain}")
                break
            on_chain[instance] = chain
            length += 1
            net = design["by_pin"].get((instance, "QN"))
            if net is None:
                report.check(False, f"chain {chain} ends at {instance}, whose QN drives nothing")
                break
        if ended:
            complete += 1
            report.note(f"chain {chain}: {length} flops, scan_in[{chain}] to scan_out[{chain}]")
    report.check(complete == len(plan["chain_ids"]), f"{complete} complete chains, the plan has {len(plan['chain_ids'])}")
    loose = scan_flops - set(on_chain)
    report.check(not loose, f"{len(loose)} scan flops are on no chain, such as {sorted(loose)[:5]}")
    for name in on_chain:
        prefix = next((path for path in excluded if name.startswith(path + ".") or name.startswith(path + "/")), None)
        report.check(prefix is None, f"synchronizer flop {name} is on a chain")

    # Chains through the slices, at the top
    for chain, (instance, pin) in plan.get("block_chains", {}).items():
        net = design["by_pin"].get(("PIN", f"scan_in[{chain}]"))
        loads = loads_through_buffers(net, design, masters, {net}) if net else []
        report.check((instance, f"scan_in[{pin}]") in loads, f"scan_in[{chain}] does not reach {instance}/scan_in[{pin}]")
        net = design["by_pin"].get(("PIN", f"scan_out[{chain}]"))
        report.check(net is not None and driver_through_buffers(net, design, masters) == (instance, f"scan_out[{pin}]"),
                     f"scan_out[{chain}] is not driven from {instance}/scan_out[{pin}]")

    # scan_en buffer tree
    net = design["by_pin"].get(("PIN", "scan_en"))
    if report.check(net is not None, "scan_en drives nothing"):
        report.check(len(design["nets"][net]) - 1 <= SCAN_EN_FANOUT,
                     f"scan_en drives {len(design['nets'][net]) - 1} pins without a buffer tree")
        reached = {load[0] for load in loads_through_buffers(net, design, masters, {net}) if load[1] == "SE"}
        report.check(scan_flops <= reached, f"{len(scan_flops - reached)} scan flops have SE off the scan_en tree")
        gates = {name for name, component in components.items() if component["master"].startswith("ICG")}
        report.check(gates <= reached, f"{len(gates - reached)} clock gates have SE off the scan_en tree, "
                     f"such as {sorted(gates - reached)[:5]}")
        report.note(f"scan_en reaches {len(reached)} SE pins ({len(gates)} clock gates), "
                    f"{len(design['nets'][net]) - 1} loads at the port")


def main():
    # Exit status 1 on any miss, 2 when an input can't be read
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--exclude", help="scan exclusion list; default beside the plan")
    args = parser.parse_args()

    try:
        plan = json.load(open(args.plan))
        settings = read_config(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        exclude_path = args.exclude or os.path.join(os.path.dirname(args.plan), "scan_exclude.txt")
        excluded = [line.strip() for line in open(exclude_path) if line.strip() and not line.startswith("#")]
    except (OSError, ValueError, AttributeError, KeyError, json.JSONDecodeError) as error:
        print(f"check_floorplan: FAIL, can't read the inputs: {error}")
        sys.exit(2)

    report = Report()
    print(f"check_floorplan: {plan['level']} from {args.def_file}")
    check_die_and_area(design, plan, masters, report)
    check_macros(design, plan, masters, report)
    check_pins(design, plan, settings, report)
    check_scan(design, plan, masters, report, excluded)
    for miss in report.misses:
        print(f"  MISS {miss}")
    if report.misses:
        print(f"check_floorplan: FAIL, {len(report.misses)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
