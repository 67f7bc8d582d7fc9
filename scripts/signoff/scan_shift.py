#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a level's netlist in simulation."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

import cell_models
import netlist

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CHECKED_BITS = 256


class TraceError(Exception):
    pass


def connectivity(module):
    loads = {}
    for index, (_, _, pins) in enumerate(module["instances"]):
        for pin, net in pins.items():
            loads.setdefault(netlist.clean(net), []).append((index, pin))
    for target, source in module["assigns"]:
        loads.setdefault(netlist.clean(source), []).append(("assign", netlist.clean(target)))
    return loads


def next_stages(module, loads, net, directions, blocks, ends, seen):
    """Chain stages reached from a net through buffers, inverters and assigns, with their inversion."""
    found = []
    if net in ends:
        found.append(("end", net, 0))
    for index, pin in loads.get(net, []):
        if index == "assign":
            if pin not in seen:
                seen.add(pin)
                found += next_stages(module, loads, pin, directions, blocks, ends, seen)
            continue
        master, name, pins = module["instances"][index]
        if directions.get(master, {}).get(pin) != "input":
            continue
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", index, 0))
        elif master in blocks and pin.startswith("scan_in["):
            found.append(("block", (index, pin), 0))
        elif PASS_THROUGH.match(master) and pin == "A":
            out = netlist.clean(pins.get("Y", ""))
            if out and out not in seen:
                seen.add(out)
                flip = 1 if INVERTING.match(master) else 0
                found += [(kind, item, parity ^ flip)
                          for kind, item, parity in next_stages(module, loads, out, directions, blocks, ends, seen)]
    return found


def trace(modules, level, chain, directions, blocks):
    """Flops and parity of one chain, through the block instances it enters."""
    module = modules[level]
    loads = connectivity(module)
    net = f"scan_in[{chain}]"
    ends = {f"scan_out[{chain}]"}
    length, parity, hops = 0, 0, []
    for _ in range(1_000_000):
        stages = next_stages(module, loads, net, directions, blocks, ends, {net})
        if len(stages) != 1:
            raise TraceError(f"chain {chain} has {len(stages)} next stages after {length} flops at net {net}")
        kind, item, flip = stages[0]
        parity ^= flip
        if kind == "end":
            return length, parity, hops
        if kind == "flop":
            master, name, pins = module["instances"][item]
            length += 1
            parity ^= 1
            net = netlist.clean(pins.get("QN", ""))
        else:
            index, pin = item
            master, name, pins = module["instances"][index]
            block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
            block_length, block_parity = blocks[master][block_chain]
            length += block_length
            parity ^= block_parity
            hops.append(f"{name}[{block_chain}]")
            net = netlist.clean(pins.get(f"scan_out[{block_chain}]", ""))
        if not net:
            raise TraceError(f"chain {chain} stops after {length} flops")
    raise TraceError(f"chain {chain} does not end")


def testbench(level, module, chains, period_ns):
    ports = module["ports"]
    clocks = [name for name in ports if name.startswith("clk_")]
    lines = ["`timescale 1ns/1ps", "module scan_tb;", "  logic clock = 0;", f"  always #{period_ns / 2} clock = ~clock;"]
    connections = []
    for name, (direction, rng) in ports.items():
        width = abs(rng[0] - rng[1]) + 1 if rng else 1
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            lines.append(f"  logic [{width - 1}:0] {name};")
            connections.append(f".{name}({name})")
        elif direction == "input":
            # Resets stay released and every other input low: shifting depends on neither
            value = f"{{{width}{{1'b{1 if name.startswith('rst_') else 0}}}}}"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {level} dut ({', '.join(connections)});")
    total = max(length for length, _ in chains.values()) + CHECKED_BITS + 2
    lines += [f"  localparam int CYCLES = {total};",
              f"  bit pattern [{len(chains)}][CYCLES];",
              f"  int lengths [{len(chains)}] = '{{{', '.join(str(chains[c][0]) for c in sorted(chains))}}};",
              f"  bit parities [{len(chains)}] = '{{{', '.join(str(chains[c][1]) for c in sorted(chains))}}};",
              f"  int errors [{len(chains)}];",
              f"  int checked [{len(chains)}];",
              "  initial begin",
              "    foreach (pattern[chain, cycle]) pattern[chain][cycle] = 1'($urandom);",
              "    scan_in = '0;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge clock);",
              "      foreach (lengths[chain]) begin",
              "        if (cycle >= lengths[chain] && cycle < lengths[chain] + " + str(CHECKED_BITS) + ") begin",
              "          checked[chain]++;",
              "          if (scan_out[chain] !== (pattern[chain][cycle - lengths[chain]] ^ parities[chain])) errors[chain]++;",
              "        end",
              "        scan_in[chain] = pattern[chain][cycle];",
              "      end",
              "    end",
              "    foreach (lengths[chain])",
              "      $display(\"chain %0d length %0d parity %0d checked %0d errors %0d\", chain, lengths[chain], "
              "parities[chain], checked[chain], errors[chain]);",
              "    $display(\"done\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files for the cell models")
    parser.add_argument("--models", nargs="+", default=[], help="models of macros and clock gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Structure: every chain from its scan_in to its scan_out
    try:
        modules = netlist.read(args.netlist)
        if args.level not in modules:
            raise netlist.NetlistError(f"module {args.level} is not in the netlists")
        masters = {master for module in modules.values() for master, _, _ in module["instances"]}
        standard = {master for master in masters if master not in modules and re.search(r"_ASAP7_75t_(R|L|SL)$", master)}
        modelled = {os.path.splitext(os.path.basename(path))[0] for path in args.models}
        cells = cell_models.read_liberty(args.liberty, standard - modelled)
        unknown = masters - set(modules) - set(cells) - modelled
        if unknown:
            raise netlist.NetlistError(f"no Liberty or model for {sorted(unknown)[:5]}")
        directions = {name: {pin: data["direction"] for pin, data in cell["pins"].items()} for name, cell in cells.items()}
        for name in modelled:
            text = open(next(path for path in args.models if os.path.basename(path).startswith(name + "."))).read()
            directions[name] = {pin: kind for kind, pin in re.findall(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^]]*\]\s*)?(\w+)", text)}
        for name, module in modules.items():
            directions[name] = {pin: kind for pin, (kind, _) in module["ports"].items()}
            directions[name].update({f"{pin}[{bit}]": kind for pin, (kind, rng) in module["ports"].items() if rng
                                     for bit in range(min(rng), max(rng) + 1)})

        blocks = {}
        for name in modules:
            if name != args.level and "scan_in" in modules[name]["ports"]:
                width = abs(modules[name]["ports"]["scan_in"][1][0] - modules[name]["ports"]["scan_in"][1][1]) + 1
                blocks[name] = {chain: trace(modules, name, chain, directions, {})[:2] for chain in range(width)}
        chains = {}
        for chain in range(args.chains):
            length, parity, hops = trace(modules, args.level, chain, directions, blocks)
            chains[chain] = (length, parity)
            print(f"  chain {chain}: {length} flops, " + ("inverting" if parity else "not inverting")
                  + (f", through {' '.join(hops)}" if hops else ""))
        width = modules[args.level]["ports"]["scan_in"][1]
        if width is None or abs(width[0] - width[1]) + 1 != args.chains:
            raise netlist.NetlistError(f"scan_in of {args.level} is not {args.chains} bits wide")
        own = {name: sum(1 for master, _, _ in module["instances"] if master.startswith("SDFH"))
               for name, module in modules.items()}
        flops = own[args.level] + sum(own[master] for master, _, _ in modules[args.level]["instances"] if master in own)
        chained = sum(length for length, _ in chains.values())
        print(f"  {chained} of {flops} scan flops on the chains")
        if chained != flops:
            raise TraceError(f"{flops - chained} scan flops are on no chain")
    except (OSError, ValueError, netlist.NetlistError, TraceError, StopIteration) as error:
        print(f"scan_shift: FAIL {args.level}, can't trace the chains: {error}")
        sys.exit(1)

    # Simulation
    try:
        with open(os.path.join(args.out, "cells.v"), "w") as handle:
            for name in sorted(cells):
                handle.write(cell_models.module(name, cells[name]))
    except ValueError as error:
        print(f"scan_shift: FAIL {args.level}, no cell model: {error}")
        sys.exit(1)
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as handle:
        handle.write(testbench(args.level, modules[args.level], chains, 10.0))
    if shutil.which(args.verilator) is None:
        print(f"scan_shift: FAIL {args.level}, {args.verilator} is not on PATH")
        sys.exit(1)
    sources = [os.path.join(args.out, "scan_tb.sv"), os.path.join(args.out, "cells.v")] + args.models + args.netlist
    build = [args.verilator, "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_tb", "-Mdir", os.path.join(args.out, "obj"), "-o", "scan_tb", *sources]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"scan_shift: FAIL {args.level}, the simulator did not build, see {log.name}")
            sys.exit(1)
    run = subprocess.run([os.path.join(args.out, "obj", "scan_tb"), f"+verilator+seed+{args.seed}",
                          "+verilator+rand+reset+2"], capture_output=True, text=True, timeout=1800)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    results = {int(chain): (int(length), int(checked), int(errors)) for chain, length, checked, errors in
               re.findall(r"^chain (\d+) length (\d+) parity \d checked (\d+) errors (\d+)$", run.stdout, re.M)}
    if run.returncode != 0 or "done" not in run.stdout.split() or sorted(results) != list(range(args.chains)):
        print(f"scan_shift: FAIL {args.level}, the simulation did not finish, see {args.out}/run.log")
        sys.exit(1)
    bad = [chain for chain, (_, checked, errors) in results.items() if errors or checked != CHECKED_BITS]
    for chain in bad:
        print(f"  chain {chain}: {results[chain][2]} of {results[chain][1]} bits wrong after {results[chain][0]} shifts")
    total = sum(length for length, _ in chains.values())
    print(f"scan_shift: {'FAIL' if bad else 'PASS'} {args.level}, {args.chains} chains, {total} flops, "
          f"{CHECKED_BITS} bits through each, {len(bad)} chains wrong")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
