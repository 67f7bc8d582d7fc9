#!/usr/bin/env python3
"""Setup and hold of the whole chip, flat, in every mode at the slow and the fast corner."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast")
SESSION = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_session.tcl")


def run_session(args, mode, sdc, corner):
    report = os.path.join(args.out, f"{mode}_{corner}.rpt")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(report):
        os.remove(report)
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc, FLAT_REPORT=report,
                       FLAT_TOP=args.top, FLAT_TOP_NETLIST=args.top_netlist, FLAT_BLOCK_NETLIST=args.block_netlist,
                       FLAT_TOP_SPEF=args.spef[f"top_{corner}"], FLAT_BLOCK_SPEF=args.spef[f"block_{corner}"],
                       FLAT_INSTANCES=" ".join(args.instances))
    # The layout flow's relaxation of scan_en must not reach sign-off timing
    environment.pop("FLOW_SDC", None)
    with open(log, "w") as handle:
        try:
            status = subprocess.run([args.sta, "-no_splash", "-exit", SESSION], env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {args.timeout} s, log {log}"
    if status != 0:
        return f"the timer exited with {status}, log {log}"
    return None


def read_report(path):
    figures = {}
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise ValueError(f"{path} is cut short")
    for line in lines:
        match = re.fullmatch(r"(setup|hold) wns (-?[\d.]+|INF) tns (-?[\d.]+)", line)
        if match:
            figures[match.group(1)] = (float(match.group(2).replace("INF", "inf")), float(match.group(3)))
    for check in ("setup", "hold"):
        if check not in figures:
            raise ValueError(f"{path} has no {check} line")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="colfax_tbu")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True,
                        help="top_slow=FILE top_fast=FILE block_slow=FILE block_fast=FILE")
    parser.add_argument("--mode", nargs="+", required=True, help="NAME=SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    # Inputs
    args.spef = dict(item.split("=", 1) for item in args.spef)
    modes = dict(item.split("=", 1) for item in args.mode)
    needed = [args.top_netlist, args.block_netlist] + list(modes.values())
    needed += [args.spef.get(f"{level}_{corner}", f"<{level}_{corner} SPEF not given>")
               for level in ("top", "block") for corner in CORNERS]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing or shutil.which(args.sta) is None:
        for path in missing:
            print(f"  missing input {path}")
        if shutil.which(args.sta) is None:
            print(f"  the timer {args.sta} is not on PATH")
        print("flat_timing: FAIL, inputs missing, nothing timed")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # One session for each mode and corner
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {(mode, corner): pool.submit(run_session, args, mode, sdc, corner)
                for mode, sdc in modes.items() for corner in CORNERS}
    failed = False
    worst = {"setup": None, "hold": None}
    print(f"  {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11}  (ps)")
    for (mode, corner), job in jobs.items():
        problem = job.result()
        if problem is None:
            try:
                figures = read_report(os.path.join(args.out, f"{mode}_{corner}.rpt"))
            except (OSError, ValueError) as error:
                problem = str(error)
        if problem:
            print(f"  {mode:6} {corner:6} not timed: {problem}")
            failed = True
            continue
        (setup_wns, setup_tns), (hold_wns, hold_tns) = figures["setup"], figures["hold"]
        print(f"  {mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:11.1f} {hold_wns:10.1f} {hold_tns:11.1f}")
        for check, wns in (("setup", setup_wns), ("hold", hold_wns)):
            failed |= wns < 0
            if worst[check] is None or wns < worst[check][0]:
                worst[check] = (wns, f"{mode} {corner}")

    figure = ", ".join(f"worst {check} {value[0]:.1f} ps ({value[1]})" for check, value in worst.items() if value)
    print(f"flat_timing: {'FAIL' if failed else 'PASS'}, {figure or 'nothing timed'}; reports in {args.out}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
