#!/usr/bin/env python3
"""Sources of the GPU derivative, derived from the checkout's sources.

The derivative is the released design with twelve stream trackers in every
slice, each also keeping the run ahead of its stream: the RTL with its slice
and top modules renamed tbu_slice_gpu and colfax_tbu_gpu, and the slice's
STREAM_TRACKERS default set to 12 and its RUN_AHEAD default set. The top's
slices take those defaults, since a parameter passed down by the top would be an override in
the slice level's bench, which holds the top. The bench, the reference model
and the constraints are copied unchanged: the bench takes the top and the
tracker count from its defines. Every substitution must match exactly as
often as written here, so a change to the released sources that moves one
stops the derivation instead of passing it by.
"""

import argparse
import hashlib
import os
import shutil
import sys

TRACKERS = 12
SLICE, TOP = "tbu_slice", "colfax_tbu"
SLICE_GPU, TOP_GPU = "tbu_slice_gpu", "colfax_tbu_gpu"

# (source, derived file, [(old, new, count)])
RENAMES = [
    (f"rtl/slice/{SLICE}.sv", f"rtl/slice/{SLICE_GPU}.sv", [
        (f"module {SLICE} #(\n", f"module {SLICE_GPU} #(\n", 1),
        ("    parameter int STREAM_TRACKERS = 4,\n", f"    parameter int STREAM_TRACKERS = {TRACKERS},\n", 1),
        ("    parameter bit RUN_AHEAD = 1'b0\n", "    parameter bit RUN_AHEAD = 1'b1\n", 1),
    ]),
    (f"rtl/top/{TOP}.sv", f"rtl/top/{TOP_GPU}.sv", [
        (f"module {TOP} (\n", f"module {TOP_GPU} (\n", 1),
        (f"    {SLICE} u_slice", f"    {SLICE_GPU} u_slice", 4),
    ]),
]
TREES = ["rtl", "tb", "model", "constraints"]
HEADER = ("// GPU derivative: written by gpu/derive.py from {source}.\n"
          "// Do not edit; change the source instead.\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--from", dest="source", required=True, help="folder holding rtl/, tb/, model/ and constraints/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for tree in TREES:
        if not os.path.isdir(os.path.join(args.source, tree)):
            sys.exit(f"derive: {args.source} has no {tree}/")
        shutil.rmtree(os.path.join(args.out, tree), ignore_errors=True)
        shutil.copytree(os.path.join(args.source, tree), os.path.join(args.out, tree))

    lines = []
    for source, derived, substitutions in RENAMES:
        path = os.path.join(args.out, source)
        text = open(path).read()
        for old, new, count in substitutions:
            found = text.count(old)
            if found != count:
                sys.exit(f"derive: {source} holds {found} of {old.strip()!r}, not {count}")
            text = text.replace(old, new)
        os.remove(path)
        with open(os.path.join(args.out, derived), "w") as handle:
            handle.write(HEADER.format(source=source) + text)
        lines.append(f"{derived} from {source}: {sum(c for _, _, c in substitutions)} substitutions")

    # No released module name may stand as a module or a cell in the derived RTL
    for root, _dirs, files in os.walk(os.path.join(args.out, "rtl")):
        for name in files:
            text = open(os.path.join(root, name)).read()
            for module in (SLICE, TOP):
                for pattern in (f"module {module} ", f"module {module}(", f"module {module} #(",
                                f"    {module} #(", f"    {module} u_"):
                    if pattern in text:
                        sys.exit(f"derive: {name} still holds '{pattern.strip()}'")

    digest = hashlib.sha256()
    for root, _dirs, files in sorted(os.walk(os.path.join(args.out, "rtl"))):
        for name in sorted(files):
            digest.update(open(os.path.join(root, name), "rb").read())
    lines.append(f"trackers {TRACKERS}, derived RTL sha256 {digest.hexdigest()}")
    with open(os.path.join(args.out, "derive.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
