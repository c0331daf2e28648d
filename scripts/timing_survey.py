#!/usr/bin/env python3
"""Groups the endpoints of a timing survey (scripts/timing_survey.tcl) and writes its tables.

Gives the failing endpoints and their total negative slack, the slack
histogram, the endpoints within the window of failing grouped by unit and by
path class, and the two worst paths of each class with a one-line summary of
their stages. An unparsed line, an empty survey or a missing file fails.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    ("inside", "register to register inside a unit"),
    ("between", "between units"),
    ("sram_read", "SRAM read data into its capture register"),
    ("sram_in", "into an SRAM"),
    ("gate_enable", "bank gate enables"),
    ("recovery", "reset recovery"),
    ("port", "ports"),
]
GATE_CELLS = ("sky130_fd_sc_hd__sdlclkp", "sky130_fd_sc_hd__dlclkp")
ASYNC_PINS = ("RESET_B", "SET_B")


class SurveyError(Exception):
    pass


def instance_of(pin):
    """The instance part of a pin name, or None for a port."""
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0]


def unit_of(pin):
    instance = instance_of(pin)
    if instance is None:
        return "ports"
    head = re.split(r"[.\[]", instance, 1)[0]
    return head[2:] if head.startswith("u_") else head


def classify(end, cells):
    endpoint, startpoint = end["endpoint"], end["startpoint"]
    end_instance = instance_of(endpoint)
    start_instance = instance_of(startpoint)
    if end_instance is None or start_instance is None:
        return "port"
    if endpoint.rsplit("/", 1)[1] in ASYNC_PINS:
        return "recovery"
    if cells.get(end_instance, "").startswith(GATE_CELLS):
        return "gate_enable"
    if cells.get(end_instance, "").startswith("sky130_sram"):
        return "sram_in"
    if cells.get(start_instance, "").startswith("sky130_sram"):
        return "sram_read"
    return "inside" if unit_of(endpoint) == unit_of(startpoint) else "between"


def cell_kind(cell):
    name = re.sub(r"_\d+$", "", cell.replace("sky130_fd_sc_hd__", ""))
    if cell.startswith("sky130_sram"):
        return "SRAM"
    if name in ("fa", "ha", "maj3") or name.startswith(("xor", "xnor")):
        return "adder/xor"
    if name.startswith(("buf", "clkbuf", "inv", "clkinv", "dlygate", "dlymetal", "clkdlybuf")):
        return "buffer"
    if name.startswith("mux"):
        return "mux"
    if name.startswith(("sdf", "sedf", "df", "edf", "dlx", "sdlclkp", "dlclkp")):
        return "register"
    return "logic"


def read_survey(path):
    ends = []
    cells = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SurveyError(str(error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["record", "slack"]:
            raise SurveyError(f"{path}: not a timing survey")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 6:
                try:
                    slack = float(fields[1])
                except ValueError:
                    raise SurveyError(f"{path}:{number}: slack {fields[1]!r}")
                ends.append({"slack": slack, "endpoint": fields[2], "startpoint": fields[3],
                             "launch": fields[4], "capture": fields[5], "stages": []})
            elif fields[0] == "cell" and len(fields) == 3:
                cells[fields[1].replace("\\", "")] = fields[2]
            elif fields[0] == "stage" and len(fields) == 4 and ends:
                ends[-1]["stages"].append((float(fields[1]), fields[2], fields[3]))
            else:
                raise SurveyError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ends:
        raise SurveyError(f"{path}: no endpoint")
    if not cells:
        raise SurveyError(f"{path}: no cell")
    return ends, cells


def summary(end):
    """One line: cells and their kinds, time in cells and in wires."""
    stages = end["stages"]
    if not stages:
        raise SurveyError(f"no stages for {end['endpoint']}")
    kinds = collections.Counter()
    cell_time = wire_time = 0.0
    cells = 0
    previous = None
    for arrival, pin, cell in stages:
        if previous is not None:
            step = arrival - previous[0]
            same_instance = instance_of(pin) is not None and instance_of(pin) == instance_of(previous[1])
            if same_instance:
                cell_time += step
                cells += 1
                kinds[cell_kind(cell)] += 1
            else:
                wire_time += step
        previous = (arrival, pin, cell)
    kind_text = ", ".join(f"{count} {kind}" for kind, count in kinds.most_common())
    launch = stages[0][0]
    return (f"{cells} cells ({kind_text}); {cell_time:.2f} ns in cells, {wire_time:.2f} ns on wires, "
            f"data leaves its register at {launch:.2f} ns")


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("survey", help="the TSV of scripts/timing_survey.tcl")
    parser.add_argument("--window", type=float, default=1.5)
    parser.add_argument("--worst", type=int, default=2)
    parser.add_argument("--title", default="survey")
    args = parser.parse_args()
    try:
        ends, cells = read_survey(args.survey)
    except (OSError, SurveyError) as error:
        print(f"timing_survey: {error}", file=sys.stderr)
        return 1

    failing = [end for end in ends if end["slack"] < 0]
    print(f"{args.title}: {len(ends)} endpoints; {len(failing)} fail, TNS {sum(e['slack'] for e in failing):.3f} ns, "
          f"WNS {min(e['slack'] for e in ends):.3f} ns")
    print()

    edges = [-1.5, -1.0, -0.5, 0.0, 0.5, 1.0, 1.5, 2.0, 3.0, 5.0]
    bins = collections.Counter()
    for end in ends:
        slot = next((index for index, edge in enumerate(edges) if end["slack"] < edge), len(edges))
        bins[slot] += 1
    rows = []
    for slot in range(len(edges) + 1):
        low = "" if slot == 0 else f"{edges[slot - 1]:+.1f}"
        high = "" if slot == len(edges) else f"{edges[slot]:+.1f}"
        label = f"below {high}" if not low else (f"{low} and above" if not high else f"{low} to {high}")
        rows.append((label, bins[slot]))
    print(table(rows, ("slack (ns)", "endpoints")))
    print()

    for end in ends:
        end["class"] = classify(end, cells)
    rows = []
    for key, text in CLASSES:
        group = [end for end in ends if end["class"] == key]
        worst = f"{min(end['slack'] for end in group):+.3f}" if group else "none"
        rows.append((key, len(group), worst))
    print("Every endpoint by class:")
    print()
    print(table(rows, ("class", "endpoints", "worst slack (ns)")))
    print()

    near = [end for end in ends if end["slack"] < args.window]
    for end in near:
        end["unit"] = unit_of(end["endpoint"])
    units = sorted({end["unit"] for end in near})
    header = ["unit"] + [key for key, _ in CLASSES] + ["all", "failing"]
    rows = []
    for unit in units:
        mine = [end for end in near if end["unit"] == unit]
        rows.append([unit] + [sum(1 for end in mine if end["class"] == key) for key, _ in CLASSES]
                    + [len(mine), sum(1 for end in mine if end["slack"] < 0)])
    rows.append(["all"] + [sum(1 for end in near if end["class"] == key) for key, _ in CLASSES]
                + [len(near), len(failing)])
    print(f"Endpoints within {args.window} ns of failing, by the unit of the endpoint and by class:")
    print()
    print(table(rows, header))
    print()
    for key, text in CLASSES:
        group = sorted((end for end in near if end["class"] == key), key=lambda end: end["slack"])
        print(f"{key} ({text}): {len(group)} endpoints, {sum(1 for end in group if end['slack'] < 0)} failing")
        for end in group[:args.worst]:
            print(f"  {end['slack']:+.3f}  {end['startpoint']} -> {end['endpoint']}")
            print(f"          {summary(end)}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
