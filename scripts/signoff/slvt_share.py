#!/usr/bin/env python3
"""SLVT share of the standard cells in each level's netlist."""

import argparse
import re
import sys

import netlist

LIMIT = 0.35
STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")
# Taps, fill and decap have no function, so they neither count nor dilute the share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="LEVEL=NETLIST")
    args = parser.parse_args()

    failed = False
    shares = {}
    for item in args.netlists:
        level, _, path = item.partition("=")
        try:
            modules = netlist.read([path])
            if level not in modules:
                raise netlist.NetlistError(f"module {level} is not in {path}")
        except (OSError, netlist.NetlistError) as error:
            print(f"  {level}: can't read: {error}")
            failed = True
            continue
        masters = [master for master in netlist.leaf_cells(modules, level)
                   if STANDARD_CELL.match(master) and not PHYSICAL.match(master)]
        if not masters:
            print(f"  {level}: no standard cells in {path}")
            failed = True
            continue
        slvt = sum(1 for master in masters if master.endswith("_SL"))
        share = slvt / len(masters)
        shares[level] = share
        failed |= share > LIMIT
        print(f"  {level}: {slvt} of {len(masters)} cells are SLVT, {100 * share:.1f}%")

    worst = max(shares, key=shares.get) if shares else None
    figure = f"highest share {100 * shares[worst]:.1f}% ({worst})" if worst else "no level read"
    print(f"slvt_share: {'FAIL' if failed else 'PASS'}, {figure}, limit {100 * LIMIT:.0f}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
