#!/usr/bin/env python3
"""Run summary of one routed level, as key and value lines."""

import argparse
import glob
import os
import re
import sys

STAGES = ["floorplan", "place", "cts", "grt", "route", "final"]


def summary_lines(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("SUMMARY "):
                _, key, value = line.split(None, 2)
                values[key] = value.strip()
    if not values:
        sys.exit(f"summary: {path} holds no SUMMARY lines")
    return values


def last_match(path, pattern, what):
    if not os.path.isfile(path):
        sys.exit(f"summary: {path} is missing, so the {what} is unknown")
    found = None
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match
    if found is None:
        sys.exit(f"summary: no {what} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--block-summary", help="run summary of the hardened block, for flat insertion delay")
    arguments = parser.parse_args()

    slow = summary_lines(arguments.slow)
    fast = summary_lines(arguments.fast)

    # Overflow is the total of the global router's last congestion table
    congestion = last_match(os.path.join(arguments.logs, "5_1_grt.log"),
                            r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", "congestion table")
    violations = last_match(os.path.join(arguments.logs, "5_2_route.log"),
                            r"Number of violations = (\d+)", "router violation count")

    reached = [stage for stage in STAGES if os.path.isfile(os.path.join(arguments.stamps, f"{stage}.done"))]
    seconds = 0
    for path in glob.glob(os.path.join(arguments.stamps, "*.seconds")):
        with open(path) as handle:
            seconds += int(handle.read().strip())

    rows = [
        ("level", arguments.level),
        ("stage_reached", reached[-1] if reached else "none"),
        ("setup_wns_ss_ps", slow["slow_setup_wns_ps"]),
        ("setup_tns_ss_ps", slow["slow_setup_tns_ps"]),
        ("setup_worst_slack_ss_ps", slow["slow_setup_worst_slack_ps"]),
        ("hold_worst_slack_ff_ps", fast["fast_hold_worst_slack_ps"]),
        ("hold_tns_ff_ps", fast["fast_hold_tns_ps"]),
        ("hold_worst_slack_ss_ps", slow["slow_hold_worst_slack_ps"]),
        ("grt_overflow", congestion.group(3)),
        ("router_violations", violations.group(1)),
        ("core_size_um", slow["slow_core_size_um"]),
        ("core_area_um2", slow["slow_core_area_um2"]),
        ("utilization_pct", slow["slow_utilization_pct"]),
        ("cells", slow["slow_cells"]),
        ("cell_area_um2", slow["slow_cell_area_um2"]),
        ("clock_sinks", slow["slow_clock_sinks"]),
        ("insertion_min_ss_ps", slow["slow_clk_tbu_insertion_min_ps"]),
        ("insertion_max_ss_ps", slow["slow_clk_tbu_insertion_max_ps"]),
        ("clock_skew_ss_ps", slow["slow_clk_tbu_skew_ps"]),
        ("clock_skew_timer_ss_ps", slow["slow_timer_skew_ps"]),
        ("run_time_s", str(seconds)),
    ]
    if "slow_clk_fab_insertion_max_ps" in slow:
        rows.insert(-1, ("clk_fab_insertion_min_ss_ps", slow["slow_clk_fab_insertion_min_ps"]))
        rows.insert(-1, ("clk_fab_insertion_max_ss_ps", slow["slow_clk_fab_insertion_max_ps"]))
        rows.insert(-1, ("clk_fab_skew_ss_ps", slow["slow_clk_fab_skew_ps"]))
    if "slow_block_pin_max_ps" in slow:
        rows.insert(-1, ("block_clock_pin_min_ss_ps", slow["slow_block_pin_min_ps"]))
        rows.insert(-1, ("block_clock_pin_max_ss_ps", slow["slow_block_pin_max_ps"]))
        if not arguments.block_summary:
            sys.exit("summary: a level with hardened blocks needs --block-summary")
        block = {}
        with open(arguments.block_summary) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                block[key] = value
        inner = float(block["insertion_max_ss_ps"])
        flat = max(float(slow["slow_clk_tbu_insertion_max_ps"]), float(slow["slow_block_pin_max_ps"]) + inner)
        rows.insert(-1, ("flat_insertion_max_ss_ps", f"{flat:.1f}"))

    for key, value in rows:
        print(f"{key} {value}")


if __name__ == "__main__":
    main()
