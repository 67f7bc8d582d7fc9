#!/usr/bin/env python3
"""Clips the obstructions of a LEF abstract to its cell's outline, in place."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clip_lef_obs.py LEF")
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstructions = re.search(r"^\s*OBS\b.*?^\s*END\b", text, re.M | re.S)
    if not size or not obstructions:
        sys.exit(f"clip_lef_obs: {path} has no SIZE or no OBS section")
    width, height = float(size[1]), float(size[2])

    # The router's abstract grows each occupied layer's obstruction 23 nm past
    # the outline, which covers the outer edge of every pin on that layer and
    # leaves the top's router no access point.

    clipped = 0

    def clip(match):
        nonlocal clipped
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        box = (max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height))
        if box != (x1, y1, x2, y2):
            clipped += 1
        return "RECT  {:g} {:g} {:g} {:g} ;".format(*box)

    section = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", clip, obstructions[0])
    with open(path, "w") as handle:
        handle.write(text[:obstructions.start()] + section + text[obstructions.end():])
    print(f"clip_lef_obs: {clipped} obstructions clipped to {width:g} x {height:g} um")


if __name__ == "__main__":
    main()
