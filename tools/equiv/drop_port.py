#!/usr/bin/env python3
"""Copy a flat netlist with one output port of its top module turned into a plain wire."""

import re
import sys


def drop_port(text, top, port):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of the top module")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match[1]}wire{match[2]}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    return text


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py TOP PORT IN.v OUT.v")
    top, port, source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_port(text, top, port))
