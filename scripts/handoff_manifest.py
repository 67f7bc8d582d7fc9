#!/usr/bin/env python3
"""Manifest of the hand-off folder, written from its files and check logs."""

import argparse
import pathlib
import re
import sys


def size(path):
    megabytes = path.stat().st_size / 1e6
    return f"{megabytes:.1f} MB" if megabytes >= 0.1 else f"{path.stat().st_size / 1e3:.1f} kB"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--logs", type=pathlib.Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    missing = []

    def need(path):
        if not path.exists():
            missing.append(str(path))
        return path

    sources = []
    for level in args.levels:
        inputs = need(args.logs / level / "layout_inputs.txt")
        sources.append(f"{level} (layout inputs {inputs.read_text().strip() if inputs.exists() else 'unknown'})")

    # Views
    # Liberty and SDC figures through an SRAM rest on its typical-only view.
    rows = []
    for level in args.levels:
        rows.append(["GDS", f"gds/{level}.gds", "", "no"])
        rows.append(["LEF", f"lef/{level}.lef", "", "no"])
        for corner in args.corners:
            rows.append(["Liberty", f"lib/{level}_{corner}.lib", corner, "yes"])
        rows.append(["Netlist", f"netlist/{level}.v", "", "no"])
        for corner in args.corners:
            rows.append(["SPEF", f"spef/{level}_{corner}.spef", corner, "no"])
        for mode in args.modes:
            for corner in args.corners:
                rows.append(["SDC", f"sdc/{level}_{mode}_{corner}.sdc", f"{mode}, {corner}", "yes"])
    rows.append(["Crossings", "crossings.rst", "", "no"])
    rows.append(["Crossings found", "crossings_found.tsv", "", "no"])
    for row in rows:
        path = need(args.handoff / row[1])
        row.insert(2, size(path) if path.exists() else "missing")

    # SDC against the committed constraints
    sdc_rows = []
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                text = need(args.logs / level / f"sdc_{mode}_{corner}.txt")
                numbers = re.findall(r"-?\d+\.\d+", text.read_text()) if text.exists() else []
                if len(numbers) != 4:
                    missing.append(f"slack figures of {level} {mode} at {corner}")
                    continue
                sdc_rows.append([level, mode, corner, *numbers])

    # Read-back
    readback_rows = []
    for level in args.levels:
        lef = need(args.logs / level / "lef.log")
        lef_text = lef.read_text() if lef.exists() else ""
        supply = ", ".join(f"{name} {shapes}" for name, shapes in
                           re.findall(r"^supply (\S+) \S+, (\d+ shapes on \w+)", lef_text, re.M))
        passed = "PASS" if re.search(r"^READBACK PASS", lef_text, re.M) else "FAIL"
        readback_rows.append([level, "LEF", "", passed, supply])
        for corner in args.corners:
            for mode in args.modes:
                log = need(args.logs / level / f"readback_{corner}_{mode}.log")
                text = log.read_text() if log.exists() else ""
                passed = "PASS" if re.search(r"^READBACK PASS", text, re.M) else "FAIL"
                ports = re.search(r"^ports: (.*)$", text, re.M)
                readback_rows.append([level, corner, mode, passed, ports.group(1) if ports else ""])

    # Crossings
    crossing_log = need(args.logs / "crossings.txt")
    crossing_text = crossing_log.read_text() if crossing_log.exists() else ""
    crossing_match = re.search(r"crossing_inventory: PASS, (\d+) crossings found", crossing_text)
    if not crossing_match:
        missing.append("the verdict of the crossing table")
    crossing_summary = f"{crossing_match.group(1)} crossings" if crossing_match else ""

    if missing:
        for item in missing:
            print(f"handoff_manifest: missing {item}", file=sys.stderr)
        return 1

    lines = [
        "Colfax-TBU hand-off views",
        "=========================",
        "",
        "Views of the routed levels " + " and ".join(sources) + ",",
        "collected by make handoff. The top contains four copies of tbu_slice, and",
        "its GDS holds them merged in. The crossing inventory lists every crossing",
        "between clk_fab and clk_tbu with the instance that implements it, and",
        "crossings_found.tsv lists each crossing, register by register, as the",
        "sign-off command's crossing check found it on this layout, with its row",
        "of the inventory (" + crossing_summary + ").",
        "",
        "The SPEF of every corner is the one extraction of the layout flow, because",
        "the kit's extraction rules have a single process corner. Each SDC is",
        "written from the committed constraints and reads no other file. Its port",
        "delays count from the clock arrival at one named register clock pin of",
        "the level, the one nearest the mean arrival at the SDC's own corner.",
        "Another corner can pick another register, so every level, mode and",
        "corner has its own SDC, and its first line names the corner.",
        "",
        "Views",
        "-----",
        "",
        "The last column marks the views whose timing goes through the SRAMs'",
        "typical-only Liberty, which the constraints derate 10% each way at every",
        "corner. Their figures through an SRAM are estimates.",
        "",
    ]
    lines += table(["View", "File", "Size", "Corner or mode", "Typical-only SRAM"], rows)
    lines += [
        "",
        "SDC against the committed constraints",
        "-------------------------------------",
        "",
        "Worst slack in ps with the committed constraints and with the hand-off",
        "SDC of the same corner, in sessions of the open timing tool on the",
        "netlist and SPEF above, one corner a session. The two must agree",
        "within 1 ps at every corner. These figures rest on the typical-only",
        "SRAM views.",
        "",
    ]
    lines += table(["Level", "Mode", "Corner", "Setup, committed", "Setup, hand-off", "Hold, committed",
                    "Hold, hand-off"], sdc_rows)
    lines += [
        "",
        "Read-back",
        "---------",
        "",
        "Every view but the GDS was read in a bare session of the open tools,",
        "with only the kit's cell libraries besides. The LEF was read in",
        "openroad, and the Liberty, netlist, SPEF and SDC in sta, one corner and",
        "mode a session, with the SDC written for that corner. The top's netlist",
        "was linked to the slice's Liberty of the same corner. The GDS was not",
        "read back.",
        "",
    ]
    lines += table(["Level", "Corner or view", "Mode", "Result", "Ports or supply pins"], readback_rows)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
