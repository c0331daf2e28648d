#!/usr/bin/env python3
import argparse
import json
import re
import sys


def load(path, name):
    with open(path) as handle:
        design = json.load(handle)
    if name not in design["modules"]:
        sys.exit(f"miter: {path} holds no module {name}")
    module = design["modules"][name]
    stored = set()
    for cell in module["cells"].values():
        if "dff" in cell["type"]:
            stored.update(cell["connections"]["Q"])
    ports = {}
    registered = set()
    for port, data in module["ports"].items():
        attributes = module["netnames"].get(port, {}).get("attributes", {})
        ports[port] = (data["direction"], len(data["bits"]), "top_port" in attributes)
        if data["direction"] == "output" and set(data["bits"]) <= stored:
            registered.add(port)
    exposed = {bit for port, data in module["ports"].items() for bit in data["bits"]}
    if not stored <= exposed:
        sys.exit(f"miter: {path} has registers that are not ports")
    return ports, registered


def local(side, name):
    return side + "_" + re.sub(r"[^A-Za-z0-9_]", "_", name.replace(".", "__"))


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def instance(side, ports, inputs):
    connections = [f"    .{p} ({p})" for p in inputs]
    connections += [f"    .{escaped(p)}({local(side, p)})" for p, (d, w, top) in sorted(ports.items()) if d == "output"]
    return [f"  {side} u_{side} (", ",\n".join(connections), "  );", ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gold")
    parser.add_argument("output")
    parser.add_argument("--gate")
    parser.add_argument("--reset", required=True)
    parser.add_argument("--unpaired", nargs="*", default=[])
    parser.add_argument("--invariants")
    parser.add_argument("--outputs-only", action="store_true")
    args = parser.parse_args()

    gold, gold_registered = load(args.gold, "gold")
    sides = {"gold": gold}
    if args.gate:
        gate, gate_registered = load(args.gate, "gate")
        sides["gate"] = gate

    # ports of the design itself
    inputs = sorted(p for p, (d, w, top) in gold.items() if top and d == "input")
    outputs = sorted(p for p, (d, w, top) in gold.items() if top and d == "output")
    if args.reset not in inputs:
        sys.exit(f"miter: no input {args.reset}")
    for port in inputs + outputs:
        if any(port not in ports or ports[port] != gold[port] for ports in sides.values()):
            sys.exit(f"miter: port {port} differs between the designs")

    # registers, paired by name
    registers = {side: {p: w for p, (d, w, top) in ports.items() if not top} for side, ports in sides.items()}
    for name in args.unpaired:
        if not any(name in found for found in registers.values()):
            sys.exit(f"miter: no register {name}")
    paired = []
    held = []
    if args.gate:
        paired = sorted(
            p for p in registers["gold"]
            if p in registers["gate"] and p not in args.unpaired
            and registers["gold"][p] == registers["gate"][p]
        )
        held = sorted(
            p for p in outputs
            if p in gold_registered and p in gate_registered and p not in args.unpaired
        )
    names = [local(side, p) for side in sides for p in sides[side]]
    if len(names) != len(set(names)):
        sys.exit("miter: two ports map to one name")

    lines = ["module miter (", ",\n".join(f"  input logic [{gold[p][1] - 1}:0] {p}" for p in inputs), ");", ""]
    for side, ports in sides.items():
        for port, (direction, width, top) in sorted(ports.items()):
            if direction == "output":
                lines.append(f"  logic [{width - 1}:0] {local(side, port)};")
    lines.append("")
    for side, ports in sides.items():
        lines += instance(side, ports, inputs)

    # start in reset, from one power-up
    lines += ["  always @* begin", "    if ($initstate) begin", f"      assume (!{args.reset});"]
    for name in held + paired:
        lines.append(f"      assume ({local('gold', name)} == {local('gate', name)});")
    lines += ["    end", "  end", ""]

    # outputs in every cycle, and the registers that pair
    if args.gate:
        lines.append("  always @* begin")
        for port in outputs:
            lines.append(f"    output_{local('', port)[1:]} : assert ({local('gold', port)} == {local('gate', port)});")
        if not args.outputs_only:
            for name in paired:
                lines.append(f"    assert ({local('gold', name)} == {local('gate', name)});")
        lines += ["  end", ""]

    if args.invariants:
        with open(args.invariants) as handle:
            lines += ["  " + line if line.strip() else "" for line in handle.read().splitlines()]
        lines.append("")

    lines.append("endmodule")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.gate:
        print(f"miter: {len(outputs)} outputs, {len(paired)} paired registers, "
              f"{len(registers['gold']) - len(paired)} unpaired in the original, "
              f"{len(registers['gate']) - len(paired)} in the mutant")
    else:
        print(f"miter: one design, {len(registers['gold'])} registers")


if __name__ == "__main__":
    main()
