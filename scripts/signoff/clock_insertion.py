#!/usr/bin/env python3
"""Flat clock insertion delay at every register and macro clock pin, from the slow-corner flat session."""

import argparse
import re
import sys

LIMIT_PS = 595.0
SRAM = re.compile(r"fakeram")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="func_slow.rpt of the flat timing run")
    parser.add_argument("--macros", type=int, required=True, help="SRAM macros in the whole chip")
    args = parser.parse_args()

    pins = {}
    unclocked = []
    count = None
    try:
        lines = open(args.report).read().splitlines()
        if not lines or lines[-1] != "end":
            raise ValueError("the report is cut short")
        if not lines[0].startswith("mode func corner slow"):
            raise ValueError(f"the report is of '{lines[0]}', not the functional mode at the slow corner")
        for line in lines:
            if not line.startswith("insertion "):
                continue
            words = line.split()
            if words[1] == "pin" and len(words) == 6:
                pins[words[2]] = (float(words[3]), words[4], words[5])
            elif words[1] == "unclocked" and len(words) == 3:
                unclocked.append(words[2])
            elif words[1] == "pins" and len(words) == 3:
                count = int(words[2])
            else:
                raise ValueError(f"can't read '{line}'")
        if count is None or count != len(pins) or not pins:
            raise ValueError("no complete insertion section")
    except (OSError, ValueError) as error:
        print(f"clock_insertion: FAIL, can't read {args.report}: {error}")
        sys.exit(1)

    latest = max(pins, key=lambda pin: pins[pin][0])
    macro_pins = [pin for pin, (_, master, _) in pins.items() if SRAM.search(master)]
    over = [pin for pin, (arrival, _, _) in pins.items() if arrival > LIMIT_PS]
    print(f"  {len(pins)} clock pins, {len(macro_pins)} of them on SRAMs")

    # Skew within each clock, the two being asynchronous
    skews = {}
    for clock in sorted({clock for _, _, clock in pins.values()}):
        members = [pin for pin in pins if pins[pin][2] == clock]
        late = max(members, key=lambda pin: pins[pin][0])
        early = min(members, key=lambda pin: pins[pin][0])
        skews[clock] = pins[late][0] - pins[early][0]
        print(f"  {clock}: {len(members)} pins, {pins[early][0]:.1f} ps at {early} to {pins[late][0]:.1f} ps at {late}, "
              f"skew {skews[clock]:.1f} ps")
    if macro_pins:
        print(f"  SRAM clock pins {min(pins[pin][0] for pin in macro_pins):.1f} to "
              f"{max(pins[pin][0] for pin in macro_pins):.1f} ps (estimate: typical-only SRAM view)")
    for pin in sorted(over, key=lambda pin: -pins[pin][0])[:10]:
        print(f"  over the limit: {pin} {pins[pin][0]:.1f} ps")
    for pin in unclocked[:10]:
        print(f"  no clock reaches {pin}")
    if len(macro_pins) != args.macros:
        print(f"  {len(macro_pins)} SRAM clock pins timed, the chip has {args.macros} SRAMs")
    failed = bool(over or unclocked) or len(macro_pins) != args.macros
    skew = ", ".join(f"{clock} {value:.1f} ps" for clock, value in skews.items())
    print(f"clock_insertion: {'FAIL' if failed else 'PASS'}, latest {pins[latest][0]:.1f} ps "
          f"(limit {LIMIT_PS:.0f} ps), skew {skew}, {len(over)} pins over, {len(unclocked)} unclocked")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
