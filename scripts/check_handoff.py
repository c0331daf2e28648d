import argparse
import os
import re
import sys
from decimal import Decimal

from pin_map import pin_map, read_lef
from pin_table import SUPPLY_USES, read_shapes, read_table

TOP = "flrx"
VIEWS = [
    f"{TOP}.gds",
    f"{TOP}.lef",
    f"{TOP}.v",
    f"{TOP}.pg.v",
    f"{TOP}.func.sdc",
    f"{TOP}_100mhz.func.sdc",
    f"{TOP}.shift.sdc",
    f"{TOP}.capture.sdc",
    f"{TOP}_slow.lib",
    f"{TOP}_fast.lib",
    f"{TOP}_100mhz_slow.lib",
    f"{TOP}_100mhz_fast.lib",
    f"{TOP}.slow.spef",
    f"{TOP}.fast.spef",
]
CORNERS = {f"{TOP}_slow.lib": (1.60, 100.0), f"{TOP}_fast.lib": (1.95, -40.0),
           f"{TOP}_100mhz_slow.lib": (1.60, 100.0), f"{TOP}_100mhz_fast.lib": (1.95, -40.0)}
SUPPLY_LAYER = "met5"
KEEPOUT = (250.0, 200.0)
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
FILL_CELL = "sky130_fd_sc_hd__fill_"

SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "current_design", "current_instance", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "group_path", "set_case_analysis", "set_clock_gating_check", "set_clock_groups",
    "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path",
    "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one",
    "set_logic_zero", "set_max_area", "set_max_capacitance", "set_max_delay", "set_max_fanout",
    "set_max_time_borrow", "set_max_transition", "set_min_capacitance", "set_min_delay",
    "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_propagated_clock", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_mode", "set_wire_load_model", "list", "expr",
}
MACHINE_PATH = re.compile(r"(?:^|[\s{\"'=])(?:~|/[A-Za-z0-9_.+-]+)/[A-Za-z0-9_.+-]")

results = []


def record(name, passed, detail):
    print(f"check_handoff: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    results.append(passed)


def check(name, body):
    # a check that cannot run is a failure, never a silent pass
    try:
        passed, detail = body()
    except Exception as error:
        passed, detail = False, f"could not run: {error}"
    record(name, passed, detail)


def missing_list(names, limit=5):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def read_ports(netlist):
    with open(netlist) as verilog:
        text = verilog.read()
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {TOP}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ValueError(f"module {TOP} declares no ports")
    return ports, body


def check_netlists(folder):
    ports, body = read_ports(os.path.join(folder, f"{TOP}.v"))
    signal_ports = {name: direction for name, direction in ports.items() if name not in SUPPLIES}

    def plain():
        problems = []
        if set(ports) & set(SUPPLIES):
            problems.append("has supply ports")
        if FILL_CELL in body:
            problems.append("holds fill cells")
        return not problems, "; ".join(problems) or f"{len(ports)} ports, no supply ports, no fill cells"

    def powered():
        pg_ports, pg_body = read_ports(os.path.join(folder, f"{TOP}.pg.v"))
        problems = []
        absent = [name for name in SUPPLIES if pg_ports.get(name) != "inout"]
        if absent:
            problems.append(f"no supply port {missing_list(absent)}")
        signals = {name: direction for name, direction in pg_ports.items() if name not in SUPPLIES}
        if signals != signal_ports:
            problems.append("its signal ports differ from the netlist's")
        if FILL_CELL in pg_body:
            problems.append("holds fill cells")
        return not problems, "; ".join(problems) or f"{len(pg_ports)} ports with {', '.join(SUPPLIES)}, no fill cells"

    check(f"netlist/{TOP}.v", plain)
    check(f"netlist/{TOP}.pg.v", powered)
    return signal_ports


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def check_lef(folder, ports):
    macro = read_lef(os.path.join(folder, f"{TOP}.lef"))
    width, height = macro["size"]
    keepout = (width - KEEPOUT[0], height - KEEPOUT[1], width, height)
    pins = macro["pins"]
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}

    def signal_pins():
        if not ports:
            return False, "no port list from the netlist"
        absent = [name for name in ports if name not in pins]
        wrong = [name for name in ports if name in pins and directions.get(pins[name]["direction"]) != ports[name]]
        extra = [name for name in pins if name not in ports and name not in SUPPLIES]
        shapeless = [name for name in ports if name in pins and not pins[name]["shapes"]]
        problems = []
        if absent:
            problems.append(f"no pin for {len(absent)} of {len(ports)} ports ({missing_list(absent)})")
        if wrong:
            problems.append(f"wrong direction on {len(wrong)} pins ({missing_list(wrong)})")
        if extra:
            problems.append(f"no port for {len(extra)} pins ({missing_list(extra)})")
        if shapeless:
            problems.append(f"no shape for {len(shapeless)} pins ({missing_list(shapeless)})")
        return not problems, "; ".join(problems) or f"every one of {len(ports)} ports is a pin with a shape"

    def supply_pins():
        problems = []
        for name, use in SUPPLIES.items():
            pin = pins.get(name)
            if pin is None or pin["use"] != use:
                problems.append(f"no {use.lower()} pin {name}")
            elif not pin["shapes"] or {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
                problems.append(f"{name} is not on {SUPPLY_LAYER} alone")
        counts = ", ".join(f"{name} {len(pins[name]['shapes'])}" for name in SUPPLIES if name in pins)
        return not problems, "; ".join(problems) or f"straps on {SUPPLY_LAYER}: {counts}"

    def keepout_free():
        obstructions = macro["obstructions"]
        below = [layer for layer in obstructions if layer != SUPPLY_LAYER]
        problems = []
        if not {"met1", "met2", "met3", "met4"} <= set(below):
            problems.append(f"met1 to met4 are not all obstructed (found {', '.join(sorted(obstructions)) or 'none'})")
        blocked = [layer for layer in below if any(overlaps(box, keepout) for box in obstructions[layer])]
        if blocked:
            problems.append(f"obstructed in the keep-out on {', '.join(sorted(blocked))}")
        pinned = [name for name, pin in pins.items()
                  if any(layer != SUPPLY_LAYER and overlaps(box, keepout) for layer, box in pin["shapes"])]
        if pinned:
            problems.append(f"pins in the keep-out ({missing_list(pinned)})")
        detail = (f"{KEEPOUT[0]:g} x {KEEPOUT[1]:g} um at the north-east corner open on "
                  f"{len(below)} layers below {SUPPLY_LAYER}")
        return not problems, "; ".join(problems) or detail

    check("lef_pins", signal_pins)
    check("lef_supply", supply_pins)
    check("keepout_lef", keepout_free)
    return keepout


def check_gds(folder, keepout):
    def keepout_empty():
        import klayout.db as db
        layout = db.Layout()
        layout.read(os.path.join(folder, f"{TOP}.gds"))
        top = layout.cell(TOP)
        if top is None:
            return False, f"no cell {TOP}"
        box = db.Box(*(round(value / layout.dbu) for value in keepout))
        # met5, its fill and the boundary
        allowed = {(72, None), (59, 28), (235, 4)}
        found = []
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, None) in allowed or (info.layer, info.datatype) in allowed:
                continue
            region = db.Region(db.RecursiveShapeIterator(layout, top, index, box, True)) & db.Region(box)
            if not region.is_empty():
                found.append(f"{info.layer}/{info.datatype}")
        if found:
            return False, f"shapes in the keep-out on layers {', '.join(found)}"
        return True, f"only met5 in the keep-out of cell {TOP}"

    check("keepout_gds", keepout_empty)


def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", text, re.M):
        pins[name] = body
    pg_pins = re.findall(r"^\s*pg_pin\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    return cells, pins, pg_pins, voltage and float(voltage.group(1)), temperature and float(temperature.group(1))


def check_liberty(folder, ports):
    for view, (voltage, temperature) in CORNERS.items():
        def body(view=view, voltage=voltage, temperature=temperature):
            cells, pins, pg_pins, found_voltage, found_temperature = read_liberty(os.path.join(folder, view))
            if not ports:
                return False, "no port list from the netlist"
            problems = []
            if cells != [TOP]:
                problems.append(f"cells {cells}, not {TOP} alone")
            absent = [name for name in ports if name not in pins]
            wrong = [name for name in ports if name in pins and pins[name] != ports[name]]
            if absent:
                problems.append(f"no pin for {len(absent)} of {len(ports)} ports ({missing_list(absent)})")
            if wrong:
                problems.append(f"wrong direction on {len(wrong)} pins ({missing_list(wrong)})")
            if set(pg_pins) != set(SUPPLIES):
                problems.append(f"supply pins {sorted(pg_pins)}")
            if found_voltage != voltage or found_temperature != temperature:
                problems.append(f"corner {found_voltage} V {found_temperature} C, not {voltage} V {temperature} C")
            detail = f"every one of {len(ports)} ports, {voltage} V {temperature:g} C"
            return not problems, "; ".join(problems) or detail
        check(f"liberty_pins/{view}", body)


def check_spef(folder, ports):
    for corner in ("slow", "fast"):
        def body(corner=corner):
            names = {}
            listed = set()
            nets = 0
            section = None
            design = None
            with open(os.path.join(folder, f"{TOP}.{corner}.spef")) as spef:
                for line in spef:
                    if line.startswith("*DESIGN "):
                        design = line.split('"')[1]
                    elif line.startswith("*D_NET"):
                        nets += 1
                        section = None
                    elif line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                        section = line.split()[0]
                    elif section == "*NAME_MAP" and line.startswith("*"):
                        index, name = line.split()[:2]
                        names[index] = name.replace("\\", "")
                    elif section == "*PORTS" and line.strip():
                        token = line.split()[0]
                        listed.add(names.get(token, token))
            if not ports:
                return False, "no port list from the netlist"
            absent = [name for name in ports if name not in listed]
            problems = []
            if design != TOP:
                problems.append(f"design {design}, not {TOP}")
            if not nets:
                problems.append("no net")
            if absent:
                problems.append(f"{len(absent)} of {len(ports)} ports not listed ({missing_list(absent)})")
            return not problems, "; ".join(problems) or f"{nets} nets, every port listed"
        check(f"spef/{TOP}.{corner}.spef", body)


def check_pin_table(folder, table_path):
    def body():
        if not table_path:
            return False, "no pin table given (--pin-table)"
        fixed = {}
        for row in read_table(table_path):
            box = tuple(Decimal(row[column]) for column in ("x_lo", "y_lo", "x_hi", "y_hi"))
            fixed.setdefault(row["pin"], []).append((row["direction"], row["layer"], box))
        built = {}
        for shape in read_shapes(os.path.join(folder, f"{TOP}.lef"))[1]:
            if shape["use"] not in SUPPLY_USES:
                built.setdefault(shape["name"], []).append(
                    (shape["direction"], shape["layer"], tuple(Decimal(value) for value in shape["box"])))
        missing = [name for name in fixed if name not in built]
        extra = [name for name in built if name not in fixed]
        moved = [name for name in fixed if name in built and sorted(fixed[name]) != sorted(built[name])]
        problems = []
        if moved:
            first = moved[0]
            def shown(shapes):
                return ", ".join(f"{direction} {layer} {' '.join(map(str, box))}"
                                 for direction, layer, box in sorted(shapes))
            problems.append(f"{len(moved)} moved or reshaped ({missing_list(moved)}), {first} is "
                            f"{shown(built[first])} in the LEF against {shown(fixed[first])} in the table")
        if missing:
            problems.append(f"{len(missing)} missing from the LEF ({missing_list(missing)})")
        if extra:
            problems.append(f"{len(extra)} in the LEF but not in the table ({missing_list(extra)})")
        shapes = sum(len(boxes) for boxes in fixed.values())
        return not problems, "; ".join(problems) or (
            f"{len(fixed)} signal pins match {table_path} in direction, layer, shape and "
            f"position ({shapes} shapes)")
    check("pin_table", body)


def sdc_commands(text):
    command = ""
    for number, line in enumerate(text.splitlines(), 1):
        if not command:
            start = number
        command += line
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        stripped = command.strip()
        command = ""
        if stripped and not stripped.startswith("#"):
            yield start, stripped


# the constraint files: func of the 83.3 MHz grade, func of the 100 MHz
# grade, and the two test modes that both grades share
SDC_FILES = [f"{TOP}.func.sdc", f"{TOP}_100mhz.func.sdc", f"{TOP}.shift.sdc", f"{TOP}.capture.sdc"]


def check_sdc(folder):
    for name in SDC_FILES:
        def body(name=name):
            with open(os.path.join(folder, name)) as sdc:
                text = sdc.read()
            problems = []
            commands = 0
            for number, line in sdc_commands(text):
                commands += 1
                words = line.split()
                if words[0] == "source":
                    problems.append(f"line {number} sources {words[1] if len(words) > 1 else 'a file'}")
                    continue
                if words[0] == "set" and len(words) > 1 and words[1] == "sdc_version":
                    continue
                literal = line
                while True:
                    stripped = re.sub(r"\{[^{}]*\}", "", literal)
                    if stripped == literal:
                        break
                    literal = stripped
                unknown = [name for name in [words[0]] + re.findall(r"\[\s*([^\s\[\]]+)", literal)
                           if name not in SDC_COMMANDS]
                if unknown:
                    problems.append(f"line {number} uses {', '.join(sorted(set(unknown)))}")
                if "{*}" in line or "$" in literal:
                    problems.append(f"line {number} expands a Tcl variable")
            for number, line in enumerate(text.splitlines(), 1):
                if MACHINE_PATH.search(line):
                    problems.append(f"line {number} names a path")
            if not commands:
                problems.append("holds no command")
            shown = "; ".join(problems[:5]) + (f"; and {len(problems) - 5} more" if len(problems) > 5 else "")
            return not problems, shown or f"{commands} commands, all SDC, no source line, no path"
        check(f"standalone/{name}", body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--pin-map", help="committed pin map to compare with the LEF")
    parser.add_argument("--pin-table", help="fixed pin table that every signal pin of the LEF must follow")
    arguments = parser.parse_args()
    folder = arguments.folder

    for view in VIEWS:
        path = os.path.join(folder, view)
        if not os.path.isfile(path):
            record(f"view/{view}", False, "missing")
        elif os.path.getsize(path) == 0:
            record(f"view/{view}", False, "empty")
        else:
            record(f"view/{view}", True, f"{os.path.getsize(path)} bytes")

    ports = {}
    try:
        ports = check_netlists(folder)
    except Exception as error:
        record(f"netlist/{TOP}.v", False, f"could not run: {error}")
    if not ports:
        record("ports", False, "no port list, so the views cannot be compared with it")
    keepout = None
    try:
        keepout = check_lef(folder, ports)
    except Exception as error:
        for name in ("lef_pins", "lef_supply", "keepout_lef"):
            record(name, False, f"could not run: {error}")
    if keepout is None:
        record("keepout_gds", False, "could not run: no keep-out from the LEF")
    else:
        check_gds(folder, keepout)
    check_liberty(folder, ports)
    check_spef(folder, ports)
    check_sdc(folder)
    check_pin_table(folder, arguments.pin_table)

    if arguments.pin_map:
        def current():
            with open(arguments.pin_map) as page:
                committed = page.read()
            generated = pin_map(os.path.join(folder, f"{TOP}.lef"), f"{TOP}.lef")
            if committed != generated:
                return False, f"{arguments.pin_map} differs from the LEF, run make pin-map"
            return True, f"{arguments.pin_map} matches the LEF"
        check("pin_map", current)

    failed = results.count(False)
    print(f"check_handoff: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
