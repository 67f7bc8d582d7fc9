#!/usr/bin/env python3
"""Gaps between metal shapes of a level's GDS, at every edge length, over the whole die.

The sign-off command's ASAP7 deck drops a spacing marker on M1 to M3 that
touches an edge of 36 nm or less, and one on M8 and M9 whose facing parts are
shorter than 80 nm, and on a large die it reads only some windows. This check
measures every gap on M1 to M9 over the whole die, whatever the lengths of
the two edges, and fails on each place with a gap under the layer's smallest
spacing in the ASAP7 PDK Design Rule Manual:
- M1 to M3 (section 3.12, M1-M3 design rules): 18 nm between any facing
  edges (S.1's value; the values for short edges, S.2 to S.5, are larger);
- M4 to M7 (sections 3.14 and 3.16): 24 nm on M4 and M5 and 32 nm on M6 and
  M7 between any facing edges (S.1), and 40 nm between the facing ends of
  wires in their routing direction (S.2);
- M8 and M9 (section 3.18): 40 nm between any facing edges (S.1's value; the
  values for short edges are larger).
A gap under that value breaks the manual's rule for every pair of edge
lengths. Other rules (widths, areas, enclosures, cuts, the M4 to M7 rules
S.3 to S.5) are not measured here.

On M1 to M3 it also counts, without judging them, the pairs that break the
manual's larger values for short edges read by edge length (rules S.2 to S.5:
25 nm tip to side, 27 and 31 nm tip to tip), and writes them out.

Exit 0 on no gap under the smallest spacing, 1 on any, 2 when the check
can't run (a missing or unreadable GDS, no single top cell, no shape on M1 to
M3).
"""

import argparse
import collections
import pathlib
import sys
import time

import klayout.db as db

# Layer, GDS layer and datatype of the flow's layer map, and the smallest
# spacing (nm) with the rule that gives it: for every pair of facing edges
# (None), or for the edges of one direction only (0: horizontal edges, which
# face each other vertically; 90: vertical edges)
LAYERS = (
    ("M1", 19, 0, ((None, 18, "M1.S.1"),)),
    ("M2", 20, 0, ((None, 18, "M2.S.1"),)),
    ("M3", 30, 0, ((None, 18, "M3.S.1"),)),
    ("M4", 40, 0, ((None, 24, "M4.S.1"), (90, 40, "M4.S.2"))),
    ("M5", 50, 0, ((None, 24, "M5.S.1"), (0, 40, "M5.S.2"))),
    ("M6", 60, 0, ((None, 32, "M6.S.1"), (90, 40, "M6.S.2"))),
    ("M7", 70, 0, ((None, 32, "M7.S.1"), (0, 40, "M7.S.2"))),
    ("M8", 80, 0, ((None, 40, "M8.S.1"),)),
    ("M9", 90, 0, ((None, 40, "M9.S.1"),)),
)
REQUIRED = ("M1", "M2", "M3")

# Section 3.12's values by the lengths of the two facing edges: L over 36 nm,
# M from 24 to 36 nm, S under 24 nm
SHORT_EDGE_NM = {"LL": 18, "LM": 25, "LS": 25, "MM": 27, "MS": 31, "SS": 31}
SHORT_EDGE_RULE = {"LL": "S.1", "LM": "S.2", "LS": "S.2", "MM": "S.3", "MS": "S.5", "SS": "S.4"}
SHORT_EDGE_LAYERS = ("M1", "M2", "M3")


class CannotRun(Exception):
    pass


def edge_class(length, nm):
    if length > nm(36):
        return "L"
    return "M" if length >= nm(24) else "S"


def unique_pairs(pairs):
    """Flat edge pairs, each once, whatever the order of its two edges."""
    seen = {}
    for pair in pairs.each():
        first, second = sorted((str(pair.first), str(pair.second)))
        seen.setdefault((first, second), pair)
    return list(seen.values())


def markers(pairs):
    """Each place once: the edge pairs' areas merged, with the smallest gap inside each."""
    places = db.Region()
    for pair in pairs:
        places.insert(pair.bbox())
    places.merge()
    found = []
    for place in places.each():
        inside = [pair.distance() for pair in pairs if place.bbox().overlaps(pair.bbox())]
        found.append((place.bbox(), min(inside)))
    return found


def where(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.center().x:.3f}, {box.center().y:.3f})", box


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--level", required=True, help="the level's name, for the report")
    parser.add_argument("--out", required=True, help="folder for gaps.txt and short_edges.txt")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    gds = pathlib.Path(args.gds)
    if not gds.is_file():
        raise CannotRun(f"no GDS at {gds}")

    start = time.time()
    layout = db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f"{gds} has {len(tops)} top cells, not one")
    top = tops[0]
    dbu = layout.dbu

    def nm(value):
        return int(round(value / 1000.0 / dbu))

    store = db.DeepShapeStore()
    store.threads = args.threads

    gaps = []
    short_edges = collections.defaultdict(list)
    lines = []
    for name, number, datatype, rules in LAYERS:
        index = layout.find_layer(number, datatype)
        shapes = db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()
        count = shapes.count()
        if count == 0:
            if name in REQUIRED:
                raise CannotRun(f"{name} ({number}/{datatype}) has no shape in {gds}: the layer map does not match")
            lines.append(f"{name}: no shape in the GDS, so no gap")
            continue
        for angle, space_nm, rule in rules:
            # Projection metric: the gap between facing edges, measured across
            # their common run, with no filter on either edge's length
            if angle is None:
                found = shapes.space_check(nm(space_nm), False, db.Metrics.Projection)
            else:
                found = shapes.edges().with_angle(angle, False).space_check(nm(space_nm), False, db.Metrics.Projection)
            found.flatten()
            found = markers(unique_pairs(found))
            smallest = min((gap for _, gap in found), default=None)
            for box, gap in found:
                gaps.append((name, rule, space_nm, gap * dbu * 1000.0, *where(box, dbu)))
            side = "" if angle is None else (" between horizontal edges" if angle == 0 else " between vertical edges")
            text = f"{name}: {count} shapes, {len(found)} places with a gap under {space_nm} nm{side} ({rule})"
            if smallest is not None:
                text += f", smallest {smallest * dbu * 1000.0:.1f} nm"
            lines.append(text)

        if name in SHORT_EDGE_LAYERS:
            # Whole edges, so that each pair keeps the lengths of its two edges
            pairs = shapes.space_check(nm(31), True, db.Metrics.Projection)
            pairs = pairs.with_length(0, nm(36) + 1, False)
            pairs.flatten()
            for pair in unique_pairs(pairs):
                kind = "".join(sorted(edge_class(pair.first.length(), nm) + edge_class(pair.second.length(), nm)))
                if pair.distance() < nm(SHORT_EDGE_NM[kind]):
                    short_edges[name].append((kind, pair))

    with open(out / "gaps.txt", "w") as handle:
        handle.write(f"# {args.level}: gaps under the layer's smallest spacing, from {gds}\n")
        handle.write("# layer rule limit_nm gap_nm centre_x centre_y box_um\n")
        for name, rule, space_nm, gap, centre, box in sorted(gaps, key=lambda each: (each[0], each[4])):
            handle.write(f"{name} {rule} {space_nm} {gap:.1f} {centre} {box}\n")
    with open(out / "short_edges.txt", "w") as handle:
        handle.write(f"# {args.level}: pairs under section 3.12's values for short edges, read by edge length;"
                     " counted, not judged\n")
        handle.write("# layer rule classes gap_nm limit_nm first_edge_nm second_edge_nm edge_pair_um\n")
        for name in SHORT_EDGE_LAYERS:
            for kind, pair in short_edges.get(name, []):
                handle.write(f"{name} {name}.{SHORT_EDGE_RULE[kind]} {kind} {pair.distance() * dbu * 1000.0:.1f} "
                             f"{SHORT_EDGE_NM[kind]} {pair.first.length() * dbu * 1000.0:.1f} "
                             f"{pair.second.length() * dbu * 1000.0:.1f} {pair.to_dtype(dbu)}\n")

    for text in lines:
        print(text)
    for name, rule, space_nm, gap, centre, box in gaps[:20]:
        print(f"  gap {name} {gap:.1f} nm (limit {space_nm} nm, {rule}) at {centre} um")
    for name in SHORT_EDGE_LAYERS:
        kinds = collections.Counter(f"{name}.{SHORT_EDGE_RULE[kind]}" for kind, _ in short_edges.get(name, []))
        if kinds:
            print(f"note: {name}: " + ", ".join(f"{count} pairs under {rule}'s value" for rule, count in sorted(kinds.items()))
                  + " read by edge length, counted and not judged (short_edges.txt)")
    print(f"note: read {gds} whole, top cell {top.name}, in {time.time() - start:.0f} s")
    if gaps:
        by_layer = collections.Counter(each[0] for each in gaps)
        print(f"metal_gaps: FAIL {args.level}: {len(gaps)} places with a gap under the layer's smallest spacing ("
              + ", ".join(f"{name} {count}" for name, count in sorted(by_layer.items())) + f"), in {out}/gaps.txt")
        return 1
    print(f"metal_gaps: PASS {args.level}: no gap under the smallest spacing on "
          + " ".join(name for name, *_ in LAYERS) + ", whole die")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"metal_gaps: FAIL can't run: {error}")
        sys.exit(2)
