#!/usr/bin/env python3

# The measure is that of the floorplan stage: flops at the area of their scan
# twins, spare cells in, taps and fill out, plus the macros, over the core
# less the keep-out.
import argparse
import collections
import re
import sys

CELL = re.compile(r"(?:(?<=;)|^)\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
STATEMENT = re.compile(r"(?:(?<=;)|^)\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
PREFIX = "sky130_fd_sc_hd__"

CLASSES = [
    ("flops", r"s?e?df\w*"),
    ("latches", r"dl(x|rt|rb)\w*"),
    ("clock gates", r"s?dlclkp\w*"),
    ("adder cells", r"(fa|ha|fah|maj3)(cin)?\w*"),
    ("buffers and inverters", r"(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|dlymetal|bufinv|bufbuf|clkinvlp)_\w+"),
    ("ties", r"conb_\w+"),
]
SPARE = re.compile(r"^spare_\d+_")

# cells that the back end adds, by the names that each step gives them
ADDED = [
    ("gate copies", r"(.*\.)?u_gate_\d+"),
    ("clock tree", r"(core_trunk|core_leaf|core_clock|core_sram_clock|core_free_delay|clkbuf_|scan_clkbuf|scan_delay|"
                   r"smp_|cfg_|rec_|scan_feed|scan_clkbranch|tap_split).*"),
    ("hold buffers", r"hold\d+"),
    ("antenna repair", r"(ANTENNA|antbuf|antload).*"),
    ("scan insertion", r"(scan_lockup|scan_out_gate|scan_en_|scan_port_buffer).*"),
    ("reset trees", r"reset_(core|cfg|smp|rec)_.*"),
    ("repair", r"(rebuffer|remap|load_slew|max_cap|input|output|split|wire)\d+|.*\$_DFF\w*_\d+"),
    ("tie cells", r".*\.u_macro_\d+"),
    ("spare cells", r"spare_\d+_.*"),
    ("taps", r"TAP_.*"),
    ("fill", r"FILLER_.*"),
]


def scan_twin(master):
    match = re.match(rf"^{PREFIX}(df|edf)(.*)$", master)
    if match is None:
        return master
    return f"{PREFIX}{'sdf' if match.group(1) == 'df' else 'sedf'}{match.group(2)}"


def cell_class(master):
    if not master.startswith(PREFIX):
        return "macros"
    kind = master[len(PREFIX):]
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, kind):
            return name
    return "other logic"


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
                name = None
    if not sizes:
        sys.exit("area_report: no cell sizes read")
    return sizes


def read_settings(path, core):
    values = {"core_width": core[0], "core_height": core[1]} if core else {}
    for line in open(path):
        match = re.match(r"^set\s+(core_width|core_height|keepout_width|keepout_height)\s+([\d.]+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    missing = {"core_width", "core_height", "keepout_width", "keepout_height"} - set(values)
    if missing:
        sys.exit(f"area_report: {path} sets no {', '.join(sorted(missing))}")
    return values


def clean(name):
    return name.strip().lstrip("\\")


def unit_of(name):
    name = clean(name)
    if re.fullmatch(r"_\d+_", name):
        return None
    head = name.split(".")[0]
    return head if "." in name else "top"


def wrapper(unit):
    return "memory wrappers" if re.fullmatch(r"\w+_ram\d?", unit) else unit


def read_netlist(path):
    text = open(path).read()
    cells = []
    for match in CELL.finditer(text):
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
        cells.append((clean(match.group(2)), match.group(1), pins))
    if not cells:
        sys.exit(f"area_report: no cells read from {path}")

    # every instance statement must be read as a cell of the kit
    statements = STATEMENT.findall(text)
    if len(statements) != len(cells):
        others = collections.Counter(kind for kind, _ in statements if not kind.startswith("sky130_"))
        sys.exit(f"area_report: {len(statements)} instances in {path}, {len(cells)} read as cells"
                 + (f" ({', '.join(f'{n} {k}' for k, n in others.most_common(3))})" if others else ""))
    return cells


def attribute(cells):
    """Unit of each cell: its own name's unit, or for an unnamed cell the units
    of the named cells that its output reaches first, in equal shares."""
    loads = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append(index)
    shares = {}
    for index, (name, _, _) in enumerate(cells):
        unit = unit_of(name)
        if unit is not None:
            shares[index] = {wrapper(unit): 1.0}

    def reach(start):
        seen = {start}
        frontier = [start]
        while frontier:
            found = collections.Counter()
            following = []
            for index in frontier:
                for pin, net in cells[index][2].items():
                    if pin not in OUTPUTS:
                        continue
                    targets = loads.get(net, [])
                    if not targets:
                        found["top"] += 1
                    for target in targets:
                        if target in seen:
                            continue
                        seen.add(target)
                        unit = unit_of(cells[target][0])
                        if unit is None:
                            following.append(target)
                        else:
                            found[wrapper(unit)] += 1
            if found:
                total = sum(found.values())
                return {unit: count / total for unit, count in found.items()}
            frontier = following
        return {"top": 1.0}

    for index in range(len(cells)):
        if index not in shares:
            shares[index] = reach(index)
    return shares


def hold_paths(cells):
    """Flops whose D input is fed from their own Q through one cell: enable
    flops and recirculating multiplexers."""
    driver = {}
    for index, (_, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = index
    count = collections.Counter()
    area_cells = set()
    for index, (_, master, pins) in enumerate(cells):
        kind = cell_class(master)
        if kind != "flops":
            continue
        if "DE" in pins:
            count["enable flops"] += 1
            continue
        source = driver.get(pins.get("D"))
        if source is None:
            continue
        inputs = [net for pin, net in cells[source][2].items() if pin not in OUTPUTS]
        if pins.get("Q") in inputs:
            count["recirculating"] += 1
            area_cells.add(source)
    return count, area_cells


def backend(layout, sizes, cells):
    names = {name for name, _, _ in cells}
    text = open(layout).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"area_report: no components in {layout}")
    area = collections.Counter()
    count = collections.Counter()
    unknown = collections.Counter()
    for name, master in COMPONENT.findall(text[start:end]):
        name = name.replace("\\", "")
        if master not in sizes:
            sys.exit(f"area_report: no size for {master}")
        if name in names:
            kind = "macros" if not master.startswith(PREFIX) else "synthesized cells"
        else:
            kind = next((label for label, pattern in ADDED if re.fullmatch(pattern, name)), None)
            if kind is None:
                unknown[re.sub(r"\d+", "N", name)] += 1
                kind = "other added cells"
        area[kind] += sizes[master]
        count[kind] += 1
    print(f"{'cells in ' + layout.split('/')[-1]:24s} {'cells':>7s} {'area um2':>13s}")
    for kind in ["synthesized cells"] + [label for label, _ in ADDED] + ["other added cells", "macros"]:
        print(f"{kind:24s} {count[kind]:7d} {area[kind]:13.2f}")
    if unknown:
        print("other added cells: " + ", ".join(f"{name} {n}" for name, n in unknown.most_common(8)))
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", help="placed DEF, for the spare cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core size, for settings that derive it")
    parser.add_argument("--floorplan-log", help="floorplan log, whose figure must match")
    parser.add_argument("--limit", type=float, help="highest starting utilization in percent")
    parser.add_argument("--units", action="store_true", help="print the table by unit")
    parser.add_argument("--scanned", help="DEF of the scanned netlist before placement, for a second figure")
    parser.add_argument("--backend", help="routed DEF, whose cells are counted by the step that added them")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    settings = read_settings(args.settings, args.core)
    cells = read_netlist(args.netlist)

    def area(master):
        if master not in sizes:
            sys.exit(f"area_report: no size for {master}")
        return sizes[master]

    by_class = collections.Counter()
    counts = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    shares = attribute(cells) if args.units else {}
    for index, (name, master, _) in enumerate(cells):
        kind = cell_class(master)
        value = area(scan_twin(master))
        by_class[kind] += value
        counts[kind] += 1
        for unit, share in shares.get(index, {}).items():
            by_unit[unit if kind != "macros" else "memories"][kind] += value * share

    spare_area = 0.0
    spare_count = 0
    if args.layout:
        text = open(args.layout).read()
        start = text.find("\nCOMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"area_report: no components in {args.layout}")
        for name, master in COMPONENT.findall(text[start:end]):
            if SPARE.match(name):
                spare_area += area(master)
                spare_count += 1
        if spare_count == 0:
            sys.exit(f"area_report: no spare cells in {args.layout}")
    by_class["spare cells"] = spare_area
    counts["spare cells"] = spare_count

    free = settings["core_width"] * settings["core_height"] - settings["keepout_width"] * settings["keepout_height"]
    logic = sum(value for kind, value in by_class.items() if kind not in ("macros", "spare cells"))
    netlist_only = 100.0 * (logic + by_class["macros"]) / free
    utilization = 100.0 * (logic + by_class["macros"] + spare_area) / free

    order = [name for name, _ in CLASSES] + ["other logic", "spare cells", "macros"]
    print(f"{'class':24s} {'cells':>7s} {'area um2':>13s}")
    for kind in order:
        print(f"{kind:24s} {counts[kind]:7d} {by_class[kind]:13.2f}")
    print(f"{'cells without macros':24s} {sum(counts[k] for k in order if k != 'macros'):7d} "
          f"{logic + spare_area:13.2f}")
    holds, hold_cells = hold_paths(cells)
    hold_area = sum(area(cells[index][1]) for index in hold_cells)
    print(f"hold paths: {holds['enable flops']} enable flops, {holds['recirculating']} flops fed back "
          f"through one cell ({len(hold_cells)} cells, {hold_area:.2f} um2)")
    if args.units:
        print()
        columns = ["flops", "clock gates", "adder cells", "buffers and inverters", "other logic"]
        print(f"{'unit':14s} " + " ".join(f"{c.split()[0]:>11s}" for c in columns) + f" {'total':>11s}")
        for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
            row = by_unit[unit]
            print(f"{unit:14s} " + " ".join(f"{row[c]:11.2f}" for c in columns) + f" {sum(row.values()):11.2f}")
        print()

    figures = {"synthesized netlist": utilization}
    if args.scanned:
        text = open(args.scanned).read()
        start = text.find("\nCOMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            sys.exit(f"area_report: no components in {args.scanned}")
        scanned = 0.0
        taps = 0.0
        for name, master in COMPONENT.findall(text[start:end]):
            if name.startswith("TAP_"):
                taps += area(master)
            else:
                scanned += area(master)
        if scanned <= by_class["macros"]:
            sys.exit(f"area_report: no cells in {args.scanned}")
        figures["scanned netlist"] = 100.0 * (scanned + spare_area) / free
        print(f"area_report: scanned netlist before placement {figures['scanned netlist']:.2f}% with the spare "
              f"cells, {100.0 * (scanned + spare_area + taps) / free:.2f}% with the taps as well")

    if args.backend:
        added = backend(args.backend, sizes, cells)
        placed = sum(value for kind, value in added.items() if kind not in ("taps", "fill", "macros"))
        print(f"area_report: after the back end {100.0 * (placed + added['macros']) / free:.2f}% "
              f"without taps and fill")
        print()

    print(f"area_report: free core {free:.2f} um2")
    print(f"area_report: netlist at its scan twins with the macros {netlist_only:.2f}%")
    print(f"area_report: starting utilization {utilization:.2f}% with {spare_count} spare cells")

    status = 0
    if args.floorplan_log:
        printed = re.findall(r"floorplan: starting utilization ([\d.]+)%", open(args.floorplan_log).read())
        if not printed:
            print(f"area_report: FAIL, no starting utilization in {args.floorplan_log}")
            status = 1
        elif abs(float(printed[-1]) - round(netlist_only, 2)) > 0.005:
            print(f"area_report: FAIL, the floorplan gives {printed[-1]}%, this measure {netlist_only:.2f}%")
            status = 1
    if args.limit is not None:
        for name, value in figures.items():
            if round(value, 2) > args.limit:
                print(f"area_report: FAIL, starting utilization of the {name} {value:.2f}% is above "
                      f"{args.limit:.2f}%")
                status = 1
    if status == 0 and args.limit is not None:
        print(f"area_report: PASS, starting utilization {max(figures.values()):.2f}% at most, within "
              f"{args.limit:.2f}%")
    return status


if __name__ == "__main__":
    sys.exit(main())
