#!/usr/bin/env python3
"""Writes design_100mhz.json, the design file of the 100 MHz grade, from design.json.

The two grades share every file and differ in the periods of core_clk (10 ns
for 12 ns) and cfg_clk (twice the core period); the bench is run at the
first clock's period. With --check the committed file is compared with what
this script would write, and a difference fails.
"""

import argparse
import json
import sys

PERIODS = {"core_clk": 10.0, "cfg_clk": 20.0}


def grade(design):
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, period in PERIODS.items():
        if port not in clocks:
            raise SystemExit(f"design_grade: design.json has no clock {port}")
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    return design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design.json")
    parser.add_argument("target", help="design_100mhz.json")
    parser.add_argument("--check", action="store_true", help="fail if the target differs")
    args = parser.parse_args()
    with open(args.source) as handle:
        design = json.load(handle)
    text = json.dumps(grade(design), indent=2) + "\n"
    if args.check:
        try:
            with open(args.target) as handle:
                committed = handle.read()
        except OSError as error:
            raise SystemExit(f"design_grade: {error}")
        if committed != text:
            raise SystemExit(f"design_grade: {args.target} differs from what scripts/design_grade.py writes from {args.source}")
        print(f"design_grade: {args.target} is current")
        return 0
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
