#!/usr/bin/env python3
"""Crossing inventory against the crossings that the crossing check found, both ways."""

import argparse
import csv
import re
import sys

# Columns are found by their names, because the layout of the crossing check's
# table has only been seen in the hand-made cases so far.
SOURCE_COLUMNS = ("from", "source", "launch", "start")
TARGET_COLUMNS = ("to", "destination", "target", "capture", "end", "receiver")


class ReadError(Exception):
    pass


def normal(name):
    return name.replace("\\", "").replace("/", ".").strip()


def read_inventory(path):
    """Rows of the simple table that follows the Inventory heading."""
    lines = open(path).read().splitlines()
    try:
        start = lines.index("Inventory")
    except ValueError:
        raise ReadError(f"{path}: no Inventory section")
    rules = [index for index in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[index])]
    if len(rules) < 3:
        raise ReadError(f"{path}: the inventory table is not closed")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    header = [lines[rules[0] + 1][a:b if i < len(spans) - 1 else None].strip() for i, (a, b) in enumerate(spans)]
    for column in ("Row", "Launched by", "Received by"):
        if column not in header:
            raise ReadError(f"{path}: the inventory has no column '{column}'")

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        cells = [line[a:b if i < len(spans) - 1 else None].strip() for i, (a, b) in enumerate(spans)]
        if cells[0]:
            if not re.fullmatch(r"X\d+", cells[0]):
                raise ReadError(f"{path}: can't read the row '{line.strip()[:60]}'")
            rows.append({column: "" for column in header})
            rows[-1]["Row"] = cells[0]
        elif not rows:
            raise ReadError(f"{path}: the table starts with a continuation line")
        for column, text in zip(header[1:], cells[1:]):
            rows[-1][column] += " " + text

    inventory = {}
    for row in rows:
        launch = [normal(name) for name in re.findall(r"``([^`]+)``", row["Launched by"])]
        receive = [normal(name) for name in re.findall(r"``([^`]+)``", row["Received by"])]
        if not launch or not receive:
            raise ReadError(f"{path}: row {row['Row']} names no launching or receiving instance")
        inventory[row["Row"]] = {"launch": launch, "receive": receive}
    if not inventory:
        raise ReadError(f"{path}: the inventory has no rows")
    return inventory


def read_findings(path):
    with open(path, newline="") as handle:
        table = list(csv.reader(handle, delimiter="\t"))
    if not table:
        raise ReadError(f"{path}: empty")
    header = [column.strip().lower() for column in table[0]]
    source = next((header.index(name) for name in SOURCE_COLUMNS if name in header), None)
    target = next((header.index(name) for name in TARGET_COLUMNS if name in header), None)
    if source is None or target is None:
        raise ReadError(f"{path}: no source or destination column in the header {table[0]}")
    findings = []
    for number, row in enumerate(table[1:], 2):
        if not any(cell.strip() for cell in row):
            continue
        if len(row) != len(header) or not row[source].strip() or not row[target].strip():
            raise ReadError(f"{path}:{number}: can't read '{' | '.join(row)[:80]}'")
        findings.append((normal(row[source]), normal(row[target]), row))
    return table[0], findings


def covers(instance, name):
    """An inventory instance covers a register or port of that name or below it."""
    return name == instance or re.match(re.escape(instance) + r"(\.|\[|_reg|\$|/)", name) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--inventory", required=True, help="the crossing inventory document")
    parser.add_argument("--found", required=True, help="crossings.tsv of the crossing check")
    parser.add_argument("--table", help="write every crossing found with its inventory row to this file")
    args = parser.parse_args()
    try:
        inventory = read_inventory(args.inventory)
        header, findings = read_findings(args.found)
    except (OSError, ReadError) as error:
        print(f"crossing_inventory: FAIL, can't read the inputs: {error}")
        sys.exit(1)

    # Every finding in some row
    outside = []
    found_rows = set()
    found_launch = set()
    table = []
    for source, target, row_cells in findings:
        rows = [row for row, entry in inventory.items()
                if any(covers(name, source) for name in entry["launch"])
                and any(covers(name, target) for name in entry["receive"])]
        if not rows:
            outside.append(f"{source} -> {target}")
        table.append(["+".join(rows) or "outside"] + row_cells)
        found_rows.update(rows)
        found_launch.update(name for row in rows for name in inventory[row]["launch"] if covers(name, source))

    # Every row and every launching instance found
    missing = [row for row in inventory if row not in found_rows]
    unseen = [name for entry in inventory.values() for name in entry["launch"] if name not in found_launch]

    for item in outside[:20]:
        print(f"  crossing outside the inventory: {item}")
    for row in missing:
        print(f"  row {row} ({', '.join(inventory[row]['launch'])}) matches no crossing found")
    for name in unseen:
        print(f"  launching instance {name} is in no crossing found")
    failed = bool(outside or missing or unseen)
    if args.table:
        with open(args.table, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/signoff/crossing_inventory.py from {args.found}\n")
            writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
            writer.writerow(["row"] + header)
            writer.writerows(table)
    print(f"crossing_inventory: {'FAIL' if failed else 'PASS'}, {len(findings)} crossings found, "
          f"{len(inventory)} rows, {len(outside)} outside the inventory, {len(missing)} rows not found")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
