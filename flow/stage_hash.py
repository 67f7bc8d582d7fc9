#!/usr/bin/env python3
"""Content hash of the inputs of one layout stage."""

import argparse
import hashlib
import os
import re
import sys

import yaml

STAGES = ["floorplan", "place", "cts", "grt", "route", "final"]
# Thread counts and tool paths do not change a result
IGNORED = {"NUM_CORES", "OPENROAD_EXE", "YOSYS_EXE", "KLAYOUT_CMD", "FLOW_HOME", "WORK_HOME"}
OWNER = {"synth": "floorplan", "test": "floorplan", "All stages": "floorplan",
         "generate_abstract": "final"}


# A stage owns every setting that it is the first to read, by the stock
# flow's table of variables. Settings that the table does not place, or that
# every stage reads, belong to the floorplan.
def owner_of(name, table):
    stages = table.get(name, {}).get("stages") or ["All stages"]
    owners = [OWNER.get(stage, stage) for stage in stages]
    owners = [stage for stage in owners if stage in STAGES]
    if not owners:
        return "floorplan"
    return min(owners, key=STAGES.index)


def setting_names(table, configs, extra):
    # The stock flow's own variables and those that the level's settings
    # export; the environment of the caller plays no part.
    names = set(table) | set(extra)
    for path in configs:
        with open(path) as handle:
            names.update(re.findall(r"^\s*export\s+([A-Za-z_][A-Za-z0-9_]*)", handle.read(), re.M))
    return sorted(names - IGNORED)


def read_settings(path, names):
    settings = {}
    pattern = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*): ?(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if match and match.group(1) in names:
                settings[match.group(1)] = match.group(2).strip()
    missing = sorted(set(names) - set(settings))
    if missing:
        sys.exit(f"stage_hash: {path} lacks the settings {' '.join(missing[:5])}")
    return settings


# Paths inside the checkout are hashed relative to it, so that a checkout
# elsewhere with the same content gives the same hash.
def portable(text):
    root = os.getcwd().rstrip(os.sep) + os.sep
    return text.replace(root, "")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        if path.endswith(".gds"):
            digest.update(gds_without_dates(handle.read()))
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


# A GDS stream carries the time it was written in its library and structure
# headers (BGNLIB, BGNSTR), so those are blanked before hashing.
def gds_without_dates(data):
    data = bytearray(data)
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            sys.exit("stage_hash: unreadable GDS record")
        if data[position + 2] in (0x01, 0x05) and data[position + 3] == 0x02:
            data[position + 4:position + length] = bytes(length - 4)
        if data[position + 2] == 0x04:
            break
        position += length
    return bytes(data)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=STAGES)
    parser.add_argument("--settings", help="values printed by the stock flow, NAME: VALUE a line")
    parser.add_argument("--config", nargs="*", default=[], help="the level's settings files")
    parser.add_argument("--extra", nargs="*", default=[], help="further setting names")
    parser.add_argument("--names", action="store_true", help="print the setting names and stop")
    parser.add_argument("--previous", help="hash file of the stage before")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--words", nargs="*", default=[])
    parser.add_argument("--list", action="store_true", help="print what is hashed")
    arguments = parser.parse_args()

    flow_home = os.path.realpath(os.environ["FLOW_HOME"])
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as handle:
        table = yaml.safe_load(handle)
    names = setting_names(table, arguments.config, arguments.extra)
    if arguments.names:
        print(" ".join(names))
        return
    if not arguments.stage or not arguments.settings:
        sys.exit("stage_hash: --stage and --settings are needed")
    settings = read_settings(arguments.settings, names)

    items = []
    if arguments.stage != "floorplan":
        if not arguments.previous or not os.path.isfile(arguments.previous):
            sys.exit(f"stage_hash: {arguments.stage} needs the hash of the stage before")
        with open(arguments.previous) as handle:
            items.append(("previous", handle.read().strip()))

    # Settings that this stage reads first, and the project files they name
    for name in sorted(settings):
        if owner_of(name, table) != arguments.stage:
            continue
        value = settings[name]
        items.append((name, portable(value)))
        for word in value.split():
            if os.path.isfile(word) and not os.path.realpath(word).startswith(flow_home + os.sep):
                items.append((portable(word), file_digest(word)))

    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"stage_hash: input {path} of stage {arguments.stage} is missing")
        items.append((portable(path), file_digest(path)))
    for word in arguments.words:
        items.append(("word", word))

    if arguments.list:
        for name, value in items:
            print(f"{name}\t{value}")
    digest = hashlib.sha256()
    for name, value in items:
        digest.update(f"{name}\0{value}\n".encode())
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
