#!/usr/bin/env python3
"""Boundary comparison of a timing model with the netlist it came from."""

import argparse
import re
import sys

TOLERANCE_PS = 5.0
PENDING_KEY = "handoff-boundary"


def listed_misses(path, level, mode, corner):
    # Rows of the pending list keyed handoff-boundary/LEVEL/PORT/CHECK/MODE/CORNER,
    # where MODE and CORNER may be *
    misses = {}
    for line in open(path):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or not fields[0].startswith(PENDING_KEY + "/"):
            continue
        parts = fields[0].split("/")
        if len(parts) != 6 or parts[3] not in ("setup", "hold") or len(fields) < 2:
            sys.exit(f"handoff_boundary: unparsed pending row: {line.strip()}")
        if parts[1] == level and parts[4] in ("*", mode) and parts[5] in ("*", corner):
            misses[(parts[2], parts[3])] = fields[1].strip()
    return misses


def sdc_commands(path):
    # write_sdc continues long commands with a backslash
    text = open(path).read().replace("\\\n", " ")
    return [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def write_sdc(arguments):
    # Port delays count from the clock port, since no register of the level
    # can be named from outside it. Every data input gets the same ideal edge
    # on both sides, because a Liberty pin holds only a lumped capacitance and
    # a driving cell would see the wire's resistance on one side only.
    netlist_lines, model_lines, exceptions = [], [], []
    for line in sdc_commands(arguments.sdc):
        line = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", line)
        if " -reference_pin " in line:
            sys.exit(f"handoff_boundary: reference pin left in: {line}")
        if line.startswith("set_driving_cell"):
            continue
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line:
            for port in re.findall(r"get_ports \{([^}]*)\}", line):
                exceptions.append(f"{port}\tbound without clock latency (set_max_delay -ignore_clock_latency)")
        netlist_lines.append(line)

        # Objects inside the level do not exist around the model.
        if re.search(r"get_(pins|cells|nets|lib_cells)\b", line) or line.startswith("current_design"):
            continue
        model_lines.append(line)
    edge = f"set_input_transition {arguments.input_transition} [all_inputs -no_clocks]"
    with open(arguments.netlist_sdc, "w") as handle:
        handle.write("\n".join(netlist_lines + [edge]) + "\n")
    with open(arguments.model_sdc, "w") as handle:
        handle.write("\n".join(model_lines + [edge]) + "\n")
    with open(arguments.exceptions, "w") as handle:
        handle.write("".join(f"{line}\n" for line in exceptions))


def write_wrapper(arguments):
    # The netlist's own header and port declarations around one instance of
    # the model cell
    text = open(arguments.netlist).read()
    match = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if not match or match.group(1) != arguments.level:
        sys.exit(f"handoff_boundary: no module {arguments.level} in {arguments.netlist}")
    body = text[match.end():text.index("endmodule", match.end())]
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", body, re.M)
    names = [re.sub(r"\s+", "", name) for name in match.group(2).split(",")]
    declared = []
    for declaration in declarations:
        declared += [name.strip() for name in re.sub(r"^\s*\w+\s*(\[[^]]*\])?", "", declaration).rstrip(";").split(",")]
    if sorted(declared) != sorted(names):
        sys.exit("handoff_boundary: the port list and the declarations of the netlist differ")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    with open(arguments.out, "w") as handle:
        handle.write(f"module {arguments.level}_boundary ({', '.join(names)});\n")
        handle.write("\n".join(line.strip() for line in declarations) + "\n")
        handle.write(f"  {arguments.level} u_model (\n    {connections});\n")
        handle.write("endmodule\n")


def read_ports(path):
    ports = {}
    done = False
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["PORT"]:
            if len(fields) != 5:
                sys.exit(f"handoff_boundary: unparsed line in {path}: {line.strip()}")
            ports[fields[1]] = (fields[2], fields[3], fields[4])
        elif line.startswith("BOUNDARY DONE"):
            done = True
    if not done or not ports:
        sys.exit(f"handoff_boundary: {path} is not a finished session")
    return ports


def compare(arguments):
    netlist = read_ports(arguments.netlist_log)
    model = read_ports(arguments.model_log)
    exceptions = dict(line.rstrip("\n").split("\t", 1) for line in open(arguments.exceptions) if line.strip())
    misses = listed_misses(arguments.pending, arguments.level, arguments.mode, arguments.corner)
    failures = []
    unjudged = []
    listed = []
    if set(netlist) != set(model):
        failures.append(f"ports differ: {sorted(set(netlist) ^ set(model))[:5]}")
    rows = []
    worst = 0.0
    counted = 0
    for name in sorted(set(netlist) & set(model)):
        direction, *netlist_slack = netlist[name]
        _, *model_slack = model[name]
        if name in exceptions:
            unjudged.append(f"{name} (setup {netlist_slack[0]} ps on the netlist, {model_slack[0]} ps on the model; "
                            f"{exceptions[name]})")
            rows.append((name, direction, "not compared", *netlist_slack[:1], *model_slack[:1], exceptions[name]))
            continue
        for check, left, right in zip(("setup", "hold"), netlist_slack, model_slack):
            if left == "none" and right == "none":
                continue
            if "none" in (left, right):
                failures.append(f"{name} {check}: netlist {left}, model {right}")
                rows.append((name, direction, check, left, right, "one side only"))
                continue
            gap = float(right) - float(left)
            counted += 1
            if (name, check) in misses:
                if abs(gap) <= TOLERANCE_PS:
                    failures.append(f"{name} {check} is listed as pending but agrees within {TOLERANCE_PS:.0f} ps "
                                    f"({gap:+.2f}): remove its row")
                else:
                    listed.append(f"{name} {check}: netlist {left} ps, model {right} ps ({gap:+.2f}), pending")
                rows.append((name, direction, check, left, right, f"{gap:+.2f} pending"))
                continue
            worst = max(worst, abs(gap))
            if abs(gap) > TOLERANCE_PS:
                failures.append(f"{name} {check}: netlist {left} ps, model {right} ps")
            rows.append((name, direction, check, left, right, f"{gap:+.2f}"))
    with open(arguments.table, "w") as handle:
        handle.write("port\tdirection\tcheck\tnetlist_slack_ps\tmodel_slack_ps\tgap_ps\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    unconstrained = sorted(name for name in netlist if netlist[name][1:] == ("none", "none") and model.get(name, (0, 0, 0))[1:] == ("none", "none"))
    print(f"{arguments.label}: {len(netlist)} ports, {counted} slacks compared, largest gap {worst:.2f} ps "
          f"(limit {TOLERANCE_PS:.0f}) outside {len(listed)} listed misses, {len(unconstrained)} ports without a constrained path on either side"
          + (f" ({' '.join(unconstrained[:8])}{' ...' if len(unconstrained) > 8 else ''})" if unconstrained else ""))
    for item in unjudged:
        print(f"not compared: {item}")
    for item in listed:
        print(f"listed miss: {item}")
    for failure in failures[:20]:
        print(f"BOUNDARY FAIL: {failure}")
    if failures:
        print(f"BOUNDARY FAIL {arguments.label}: {len(failures)} figures differ")
        sys.exit(1)
    print(f"BOUNDARY PASS {arguments.label}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--netlist-sdc", required=True)
    sdc.add_argument("--model-sdc", required=True)
    sdc.add_argument("--exceptions", required=True)
    sdc.add_argument("--input-transition", type=float, default=40.0, help="ps, a step of the model's tables")
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--level", required=True)
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--netlist-log", required=True)
    table.add_argument("--model-log", required=True)
    table.add_argument("--table", required=True)
    table.add_argument("--exceptions", required=True)
    table.add_argument("--pending", required=True, help="the pending list, whose handoff-boundary rows are listed misses")
    table.add_argument("--level", required=True)
    table.add_argument("--label", required=True)
    table.add_argument("--mode", required=True, help="mode of the session, for the pending rows")
    table.add_argument("--corner", required=True, help="corner of the session, for the pending rows")
    arguments = parser.parse_args()
    {"sdc": write_sdc, "wrapper": write_wrapper, "compare": compare}[arguments.command](arguments)


if __name__ == "__main__":
    main()
