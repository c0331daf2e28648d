#!/usr/bin/env python3
"""Worst setup endpoints at ss and worst hold endpoints at ff of each mode, from the sign-off's timing reports."""

import argparse
import os
import re
import sys

CORNERS = {"setup": "ss_100C_1v60", "hold": "ff_n40C_1v95"}
STAGE = re.compile(
    r"^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")
CLOCKED = re.compile(r"clocked by (\S+?)\)|clock (\S+?)\)$")


class ReportError(Exception):
    pass


def cell_kind(cell):
    name = cell.replace("sky130_fd_sc_hd__", "")
    if cell.startswith("sky130_sram"):
        return "SRAM"
    base = re.sub(r"_\d+$", "", name)
    if base in ("fa", "ha", "maj3") or base.startswith("xor") or base.startswith("xnor"):
        return "adder/xor"
    if base.startswith(("buf", "clkbuf", "inv", "clkinv", "dlygate", "dlymetal", "clkdlybuf")):
        return "buffer"
    if base.startswith("mux"):
        return "mux"
    if base.startswith(("sdf", "sedf", "df", "edf", "dlx", "sdlclkp")):
        return "register"
    return "logic"


def parse_path(text, source):
    lines = text.splitlines()
    start = lines[0].split(":", 1)[1].split()[0]
    start_clock = ""
    end = ""
    end_clock = ""
    check = ""
    for index, line in enumerate(lines):
        if line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
            detail = lines[index + 1].strip()
            match = CLOCKED.search(detail)
            end_clock = next((group for group in match.groups() if group), "") if match else ""
            check = detail.strip("()")
        if index <= 1 and not start_clock:
            match = CLOCKED.search(line.strip())
            start_clock = next((group for group in match.groups() if group), "") if match else ""
    slack = None
    for line in lines:
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
    stages = []
    launch = None
    for line in lines:
        if "data arrival time" in line:
            break
        if "input external delay" in line:
            launch = float(line.split()[1]) - float(line.split()[0])
            stages = []
            continue
        match = STAGE.match(line)
        if not match:
            continue
        fanout, cap, _, delay, time, _, pin, cell = match.groups()
        if launch is None and pin.startswith(start + "/"):
            launch = float(time)
            stages = []
            continue
        if launch is not None and fanout is not None:
            stages.append((pin, cell, float(delay), float(cap or 0.0)))
    if slack is None or not end:
        raise ReportError(f"{source}: a path from {start} has no slack or endpoint")
    if launch is None:
        raise ReportError(f"{source}: no launch point found for the path from {start}")
    return {"start": start, "end": end, "start_clock": start_clock, "end_clock": end_clock,
            "check": check, "slack": slack, "launch": launch, "stages": stages}


def summary(path):
    stages = path["stages"]
    total = sum(stage[2] for stage in stages)
    kinds = {}
    for _, cell, delay, _ in stages:
        count, time = kinds.get(cell_kind(cell), (0, 0.0))
        kinds[cell_kind(cell)] = (count + 1, time + delay)
    parts = [f"{kind} {count} x {time:.2f}" for kind, (count, time) in
             sorted(kinds.items(), key=lambda item: -item[1][1])]
    heaviest = max((stage[3] for stage in stages), default=0.0)
    return (f"launch clock {path['launch']:.2f} ns; data {total:.2f} ns in {len(stages)} cells "
            f"({', '.join(parts)}); largest net {heaviest:.0f} fF")


def read_paths(report):
    if not os.path.isfile(report):
        raise ReportError(f"no report {report}")
    with open(report) as handle:
        text = handle.read()
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    if not blocks:
        raise ReportError(f"{report}: no path")
    return [parse_path(block, report) for block in blocks]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    try:
        for mode in args.modes:
            for side, corner in CORNERS.items():
                report = os.path.join(args.timing, mode, corner, f"{side}.rpt")
                paths = sorted(read_paths(report), key=lambda path: path["slack"])
                seen = set()
                chosen = []
                for path in paths:
                    if path["end"] not in seen:
                        seen.add(path["end"])
                        chosen.append(path)
                if len(chosen) < args.count:
                    raise ReportError(f"{report}: {len(chosen)} endpoints, {args.count} wanted")
                print(f"{mode} {side} {corner}")
                for path in chosen[:args.count]:
                    print(f"  {path['slack']:+.3f} ns  {path['start']} ({path['start_clock'] or 'port'})"
                          f" -> {path['end']} ({path['end_clock']}; {path['check']})")
                    print(f"      {summary(path)}")
    except ReportError as error:
        print(f"worst_paths: error: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
