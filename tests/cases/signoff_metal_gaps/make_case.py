#!/usr/bin/env python3
"""Writes the metal_gaps check's test layouts: a bad one and its good twin.

    make_case.py --out DIR

DIR/bad.gds holds the gaps that the check must find, each beside a short edge:
- M3: the end of an 18 nm wire 14 nm from the long edge of a 90 x 34 nm via
  pad, as the top's router left it beside a slice's pad beyond its outline;
- M5: a 24 nm wire's end 30 nm from the end of a strap's stub on the same
  track, as beside a slice's strap end beyond its outline;
- M8: a 40 nm strap's end 30 nm from another strap's side.
DIR/good.gds is the same with those gaps at 18, 40 and 40 nm. Both also hold
two long M3 wires at the smallest spacing of 18 nm and two long M4 wires at
24 nm, which are legal. Both are generated here at each
run and never committed.
"""

import argparse
import pathlib

import klayout.db as db


def write(path, m3_gap_nm, m5_gap_nm, m8_gap_nm):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps_case")
    m1, m2, m3, m4, m5, m8 = (layout.layer(number, 0) for number in (19, 20, 30, 40, 50, 80))

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))

    # M1 and M2 wires, far apart
    box(m1, 0, -2000, 18, -1000)
    box(m2, 0, -3000, 1000, -2982)
    # M3: a pad and a wire end above it
    box(m3, 0, 0, 90, 34)
    box(m3, 69, 34 + m3_gap_nm, 87, 400 + m3_gap_nm)
    # M3: two long wires at the smallest spacing, which is legal
    box(m3, 1000, 0, 1018, 1000)
    box(m3, 1036, 0, 1054, 1000)
    # M4: two long wires on adjacent tracks, which is legal
    box(m4, 0, 3000, 2000, 3024)
    box(m4, 0, 3048, 2000, 3072)
    # M5: a wire's end facing a stub's end on the same track
    box(m5, 5000, 0, 5120, 23)
    box(m5, 5048, 23 + m5_gap_nm, 5072, 1000)
    # M8: a strap's end facing another strap's side
    box(m8, 2000, 0, 4000, 80)
    box(m8, 2500, 80 + m8_gap_nm, 2540, 2000)
    layout.write(str(path))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write(out / "bad.gds", 14, 30, 30)
    write(out / "good.gds", 18, 40, 40)


if __name__ == "__main__":
    main()
