#!/usr/bin/env python3
"""Summary of the spare cell change: spares, nets, layers, checks and slacks against release 1.2."""

import argparse
import collections
import os
import re
import sys


def read(path, what):
    if not os.path.exists(path):
        FAULTS.append(f"{what} missing: {path}")
        return ""
    with open(path) as file:
        return file.read()


def slacks(text, path):
    """Worst slack of each corner, check and group in a report_stage log."""
    found = {}
    corner = None
    check = None
    for line in text.splitlines():
        match = re.match(r"^\S+: corner (\w+)$", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"^(max|min)_delay/(setup|hold) group (.+)$", line)
        if match:
            check = (match.group(2), match.group(3))
            continue
        match = re.match(r"^max (slew|capacitance|fanout)$", line)
        if match:
            corner = "all"
            check = ("limit", match.group(1))
            continue
        match = re.search(r"\s(-?\d+\.\d+) \((MET|VIOLATED)\)$", line)
        if match and corner and check:
            key = (corner,) + check
            value = float(match.group(1))
            # The timer marks a slack VIOLATED from its unrounded value, so a
            # negative slack that prints as -0.00 still counts below zero.
            if match.group(2) == "VIOLATED":
                value = min(value, -1e-9)
            found[key] = min(value, found.get(key, value))
    if not found:
        FAULTS.append(f"no slack found in {path}")
    return found


FAULTS = []


def check_report(path):
    """Judges the slacks of one report_stage log alone."""
    for key, value in sorted(slacks(read(path, "report"), path).items()):
        print(f"{' '.join(key)} {value:.4f}")
        if value < 0:
            FAULTS.append(f"{' '.join(key)}: slack {value:.4f}, below zero")
    for fault in FAULTS:
        print(f"FAIL {fault}")
    sys.exit(1 if FAULTS else 0)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check-report":
        check_report(sys.argv[2])
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--released", required=True, help="folder and stage of release 1.2, as DIR/STAGE")
    parser.add_argument("--figures", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    base = os.path.join(args.dir, args.stage)
    lines = [f"{args.stage}: spare cell change on {os.path.basename(args.released)}", ""]

    # spares
    choices = [line.split() for line in read(base + ".spares.rpt", "spare report").splitlines() if line.strip()]
    repeaters = [line.split() for line in read(base + ".repeaters.rpt", "repeater report").splitlines() if line.strip()]
    by_type = collections.defaultdict(list)
    for words in choices:
        by_type[words[1]].append(words[4])
    repeater_spares = 0
    for words in repeaters:
        for _ in words[2].split("+"):
            by_type[words[1]].append(words[4])
            repeater_spares += 1
    lines.append(f"Spares used: {len(choices) + repeater_spares} ({len(choices)} for the patch, "
                 f"{repeater_spares} in {len(repeaters)} repeaters)")
    lines.append(f"  {'type':10s} {'count':>5s}  clusters")
    for kind in sorted(by_type):
        clusters = sorted(by_type[kind], key=int)
        lines.append(f"  {kind:10s} {len(clusters):5d}  {' '.join(clusters)}")
    lines.append("  patch cell, type, spare, cluster and distance from the pins it joins:")
    for words in choices:
        lines.append(f"    {words[0]} {words[1]} {words[2]} {words[4]} {words[5]} um")
    lines.append("  repeater net, type, spare, cluster, distance from the driver, repeated net, loads moved and slew estimate:")
    for words in repeaters:
        lines.append(f"    {words[0]} {words[1]} {words[2]} {words[4]} {words[5]} um {' '.join(words[11:])}")
    lines.append("")

    # nets
    nets = [line.strip() for line in read(base + ".nets", "net list").splitlines() if line.strip()]
    layers = read(base + ".layers.rpt", "layer comparison")
    differing = [line.split(None, 1)[1] for line in layers.splitlines() if line.startswith("differs ")]
    lines.append(f"Nets touched and rerouted: {len(nets)} ({len(differing)} differ from release 1.2)")
    for name in nets:
        lines.append(f"  {name}")
    lines.append("")

    # layers
    lines.append("Shapes changed by layer (DEF of release 1.2 against this stage):")
    table = False
    for line in layers.splitlines():
        if line.startswith("layer "):
            table = True
        if table:
            lines.append("  " + line)
        if line.startswith("FAIL "):
            FAULTS.append(f"layers: {line[5:]}")
    if "compare_layers: PASS" not in layers:
        FAULTS.append("layer comparison did not pass")
    lines.append("")

    # fill and checks
    lines.append("Metal fill near the new wiring:")
    for line in read(base + ".fill.rpt", "fill report").splitlines():
        lines.append("  " + line)
        match = re.match(r"fill within the clearance of new wires: (\d+)", line)
        if match and int(match.group(1)):
            FAULTS.append(f"fill: {line}")
    lines.append("")
    lines.append("Checks:")
    checks = dict(line.split() for line in read(base + ".checks", "check results").splitlines() if line.strip())
    for name in ("antenna_violations", "wiring_faults", "fill_conflicts", "clock_spacing_faults"):
        value = checks.get(name)
        lines.append(f"  {name} {value}")
        if value != "0":
            FAULTS.append(f"check {name} is {value}")
    drc = read(base + ".drc.rpt", "DRC report")
    lines.append(f"  drc_report {'empty' if not drc.strip() else 'with violations'}")
    if drc.strip():
        FAULTS.append("the router's DRC check reports violations")
    lines.append("")

    # slacks
    lines.append("Worst slack (ns), release 1.2 against this stage:")
    lines.append(f"  {'mode':6s} {'corner':6s} {'check':6s} {'group':14s} {'1.2':>8s} {'now':>8s}")
    for mode in ("func", "shift"):
        before = slacks(read(f"{args.released}.{mode}.log", f"release {mode} report"), f"{args.released}.{mode}.log")
        after = slacks(read(f"{base}.{mode}.log", f"{mode} report"), f"{base}.{mode}.log")
        for key in sorted(set(before) | set(after)):
            corner, check, group = key
            old = before.get(key)
            new = after.get(key)
            lines.append(f"  {mode:6s} {corner:6s} {check:6s} {group:14s} "
                         f"{'-' if old is None else format(old, '.2f'):>8s} {'-' if new is None else format(new, '.2f'):>8s}")
            if new is None:
                FAULTS.append(f"{mode} {corner} {check} {group}: no slack reported")
            elif new < 0:
                FAULTS.append(f"{mode} {corner} {check} {group}: slack {new:.4f}, below zero")
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                if not any(key[0] == corner and key[1] == check for key in after):
                    FAULTS.append(f"{mode} {corner} {check}: missing from the report")
    lines.append("")

    # figures
    lines.append("Clock figures (the release's figures check on this stage):")
    for path in args.figures:
        text = read(path, "figures")
        mode = re.search(r"mode (\w+)", text)
        mode = mode.group(1) if mode else "?"
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 7 and words[0] in ("insertion_kept", "insertion_port_kept", "skew", "spread", "unclocked_sinks"):
                lines.append(f"  {mode:6s}" + line)
            if words and words[-1] == "FAIL":
                FAULTS.append(f"figures: {line}")
        if not text.strip():
            FAULTS.append(f"figures: {path} is empty")
    lines.append("")

    lines.append(f"{args.stage}: {'FAIL' if FAULTS else 'PASS'}")
    for fault in FAULTS:
        lines.append(f"  FAIL {fault}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if FAULTS else 0)


if __name__ == "__main__":
    main()
