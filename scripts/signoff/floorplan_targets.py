#!/usr/bin/env python3
"""Floorplan targets of a routed level that the floorplan check leaves out."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow")
sys.path.insert(0, FLOW)
import check_floorplan  # noqa: E402

# Utilization is held to 51 to 53% routed, inside the outline frozen at
# release 1.0. The upper bound is the plan's 53%, and the lower one keeps
# the outline from being let go empty.
UTILIZATION_MIN = 0.51
UTILIZATION_MAX = 0.53
CHANNEL_MAX_UM = 12.0
# The outline is 2.5:1 to within 2.5%, because the slice height is rounded to
# the 2.16 um row and track grid, and one step of it moves the ratio by about 2%.
ASPECT = 2.5
ASPECT_TOLERANCE = 0.025
SLICES = 4


def top_side(name):
    """Edge that the specification gives a port of the top."""
    if re.match(r"m\d_", name):
        return "S"
    if re.match(r"(walk|inv)_", name):
        return "N"
    if re.match(r"(ahb|clk|rst|scan)_", name):
        return "W"
    return None


def slice_side(name):
    return "S" if name.startswith("m_") else "N"


def without_wires(source, target):
    """Copy of a DEF without the wires of its signal nets, which the floorplan check would read as pins."""
    section = False
    wiring = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
            if section and not wiring:
                match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", line)
                if match:
                    wiring = ";" not in line[match.start():]
                    line = line[:match.start()] + (";\n" if not wiring else "\n")
            elif section and wiring:
                wiring = ";" not in line
                line = "" if wiring else ";\n"
            writer.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("tbu_slice", "colfax_tbu"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    args = parser.parse_args()
    misses = []

    # The floorplan check: utilization, macros and their orientation, keep-outs, pins against their sites, chains
    with tempfile.TemporaryDirectory() as folder:
        unwired = os.path.join(folder, "unwired.def")
        try:
            without_wires(args.def_file, unwired)
        except OSError as error:
            print(f"floorplan_targets: FAIL, can't read {args.def_file}: {error}")
            sys.exit(1)
        command = [sys.executable, os.path.join(FLOW, "check_floorplan.py"), "--def", unwired, "--plan", args.plan,
                   "--config", args.config, "--lef", *args.lef]
        result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    for line in output.splitlines():
        print(f"  | {line}")
    if result.returncode != 0 or not re.search(r"^check_floorplan: PASS$", output, re.M):
        misses.append(f"the floorplan check failed with {result.returncode}")

    try:
        masters = check_floorplan.read_lef(args.lef)
        design = check_floorplan.read_def(args.def_file)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        print(f"floorplan_targets: FAIL, can't read the inputs: {error}")
        sys.exit(1)
    die = design["die"]
    figures = []

    # Pin sides by name
    pins = {name: shapes[0] for name, shapes in design["pins"].items() if shapes[0]["use"] not in ("POWER", "GROUND")}
    if not pins:
        misses.append("the DEF has no signal pins")
    side_of = top_side if args.level == "colfax_tbu" else slice_side
    wrong = []
    for name, pin in pins.items():
        side = check_floorplan.pin_side(pin, die)
        wanted = side_of(name.split("[")[0])
        if wanted is None:
            misses.append(f"port {name} has no edge in the specification")
        elif side != wanted:
            wrong.append(f"{name} on {side}, not {wanted}")
    misses += [f"pin {item}" for item in wrong[:10]]
    if len(wrong) > 10:
        misses.append(f"{len(wrong) - 10} more pins on the wrong edge")
    figures.append(f"{len(pins) - len(wrong)} of {len(pins)} pins on their edge")

    if args.level == "tbu_slice":
        match = re.search(r"^  utilization (\d\.\d+) ", output, re.M)
        if not match:
            misses.append("the floorplan check printed no utilization")
        else:
            utilization = float(match.group(1))
            figures.append(f"utilization {100 * utilization:.2f}% (target {100 * UTILIZATION_MIN:.1f} "
                           f"to {100 * UTILIZATION_MAX:.1f})")
            if not UTILIZATION_MIN <= utilization <= UTILIZATION_MAX:
                misses.append(f"utilization {100 * utilization:.2f}% is outside {100 * UTILIZATION_MIN:.1f} "
                              f"to {100 * UTILIZATION_MAX:.1f}%")
    else:
        # Aspect ratio of the outline
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = width / height
        figures.append(f"aspect {aspect:.3f}")
        if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
            misses.append(f"aspect {aspect:.3f} is outside {ASPECT} +/- {100 * ASPECT_TOLERANCE:.1f}%")

        # Slices in a row, west to east, and the channels between them
        slices = []
        for index in range(SLICES):
            component = design["components"].get(f"u_slice{index}")
            if component is None or component["x"] is None or component["master"] not in masters:
                misses.append(f"u_slice{index} is missing or unplaced")
                continue
            left, bottom, right, top = check_floorplan.footprint(component, masters)
            slices.append((index, left, bottom, right, top))
        if len(slices) == SLICES:
            if [item[0] for item in sorted(slices, key=lambda item: item[1])] != list(range(SLICES)):
                misses.append("the slices do not stand west to east in order")
            if len({round(item[2], 3) for item in slices}) != 1:
                misses.append("the slices do not stand in one row")
            ordered = sorted(slices, key=lambda item: item[1])
            channels = [right[1] - left[3] for left, right in zip(ordered, ordered[1:])]
            figures.append("channels " + ", ".join(f"{channel:.3f}" for channel in channels) + " um")
            for channel in channels:
                if channel > CHANNEL_MAX_UM or channel < 0:
                    misses.append(f"channel of {channel:.3f} um between slices, limit {CHANNEL_MAX_UM} um")

        # Master ports in slice order along the south edge
        spans = {}
        for name, pin in pins.items():
            match = re.match(r"m(\d)_", name)
            if match:
                low, high = spans.get(int(match.group(1)), (pin["x"], pin["x"]))
                spans[int(match.group(1))] = (min(low, pin["x"]), max(high, pin["x"]))
        if sorted(spans) != list(range(SLICES)):
            misses.append(f"master ports found for slices {sorted(spans)}")
        elif any(spans[index][1] >= spans[index + 1][0] for index in range(SLICES - 1)):
            misses.append("the master ports are not in slice order along the south edge")

    for miss in misses:
        print(f"  MISS {miss}")
    print(f"floorplan_targets: {'FAIL' if misses else 'PASS'} {args.level}, " + ", ".join(figures))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
