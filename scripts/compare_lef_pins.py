#!/usr/bin/env python3
"""Compares a level's LEF with an earlier release's: size, pins, layers and shapes."""

import argparse
import re
import sys


def read_macro(path, name):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        sys.exit(f"compare_lef_pins: {path} has no macro {name}")
    body = match.group(1)

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"compare_lef_pins: {path} gives no size for {name}")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    sys.exit(f"compare_lef_pins: {path} pin {pin.group(1)} has a shape before a layer")
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[0] in ("DIRECTION", "USE"):
                shapes.append((words[0], words[1]))
        pins[pin.group(1)] = sorted(shapes)
    if not pins:
        sys.exit(f"compare_lef_pins: {path} has no pins for {name}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the earlier release")
    parser.add_argument("candidate", help="LEF of this build")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    reference_size, reference_pins = read_macro(arguments.reference, arguments.macro)
    candidate_size, candidate_pins = read_macro(arguments.candidate, arguments.macro)

    faults = []
    if reference_size != candidate_size:
        faults.append(f"size {candidate_size[0]} x {candidate_size[1]} differs from {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) - set(candidate_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(candidate_pins) - set(reference_pins)):
        faults.append(f"pin {name} is new")
    for name in sorted(set(reference_pins) & set(candidate_pins)):
        if reference_pins[name] != candidate_pins[name]:
            faults.append(f"pin {name} differs: {candidate_pins[name]} against {reference_pins[name]}")

    shapes = sum(len(shapes) for shapes in reference_pins.values())
    print(f"compare_lef_pins: {arguments.macro} {reference_size[0]} x {reference_size[1]} um, "
          f"{len(reference_pins)} pins and {shapes} pin shapes and attributes in the reference")
    for fault in faults[:40]:
        print(f"compare_lef_pins: {fault}")
    if faults:
        print(f"compare_lef_pins: FAIL, {len(faults)} differences")
        sys.exit(1)
    print("compare_lef_pins: PASS, size and every pin's direction, use, layer and shape are equal")


if __name__ == "__main__":
    main()
