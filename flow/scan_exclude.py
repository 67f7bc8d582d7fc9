#!/usr/bin/env python3
"""Lists the synchronizer and reset-stage instances of a level, which stay out of the scan chains."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

# The slices' reset stages clear asynchronously, which no scan flop can
SYNCHRONIZERS = ("tbu_sync2", "tbu_rst_sync", "tbu_rst_stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="module not to descend into")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of instantiated cells")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        hierarchy = os.path.join(scratch, "hierarchy.json")
        commands = [f"read_liberty -lib {lib}" for lib in args.lib]
        slang = ["read_slang", "--keep-hierarchy", "--top", args.top]
        for module in args.blackbox:
            slang += ["--blackboxed-module", module]
        commands.append(" ".join(slang + args.sources))
        commands.append(f"write_json {hierarchy}")
        result = subprocess.run([os.environ.get("YOSYS_EXE", "yosys"), "-q", "-p", "; ".join(commands)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"scan_exclude: elaboration failed\n{result.stdout}{result.stderr}")
        modules = json.load(open(hierarchy))["modules"]

    # With the hierarchy kept, each elaborated module is named MODULE$TOP.PATH
    paths = []
    for name in modules:
        base, _, path = name.partition("$")
        if base in SYNCHRONIZERS:
            if not path.startswith(args.top + "."):
                sys.exit(f"scan_exclude: can't read the path of {name}")
            paths.append(path[len(args.top) + 1:])
    with open(args.out, "w") as handle:
        handle.write("# Written by flow/scan_exclude.py\n")
        handle.write("\n".join(sorted(paths)) + "\n")
    print(f"scan_exclude: {len(paths)} synchronizer instances in {args.top}")


if __name__ == "__main__":
    main()
