#!/usr/bin/env python3
"""No withdrawn 256x128 SRAM in a netlist or in the LEF lists of the flow and sign-off."""

import argparse
import re
import sys

import netlist

WITHDRAWN = re.compile(r"fakeram7?_256x128")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", action="extend", default=[], help="netlists, read cell by cell")
    parser.add_argument("--config", nargs="+", action="extend", default=[],
                        help="settings that list LEFs and macros, searched as text")
    args = parser.parse_args()
    if not args.netlist or not args.config:
        print("no_256x128: FAIL, both netlists and configuration files must be given")
        sys.exit(1)

    findings = []
    unreadable = []
    cells = 0
    for path in args.netlist:
        try:
            modules = netlist.read([path])
        except (OSError, netlist.NetlistError) as error:
            unreadable.append(f"{path}: {error}")
            continue
        for module in modules.values():
            cells += len(module["instances"])
            for master, name, _ in module["instances"]:
                if WITHDRAWN.search(master):
                    findings.append(f"{path}: {name} is a {master}")
    for path in args.config:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            unreadable.append(f"{path}: {error}")
            continue
        if not lines:
            unreadable.append(f"{path}: empty")
        for number, line in enumerate(lines, 1):
            if WITHDRAWN.search(line):
                findings.append(f"{path}:{number}: {line.strip()[:100]}")

    for item in unreadable:
        print(f"  can't read {item}")
    for item in findings[:20]:
        print(f"  {item}")
    failed = bool(findings or unreadable)
    print(f"no_256x128: {'FAIL' if failed else 'PASS'}, {len(findings)} uses of the 256x128 in "
          f"{len(args.netlist)} netlists ({cells} instances) and {len(args.config)} settings files"
          + (f", {len(unreadable)} unreadable" if unreadable else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
