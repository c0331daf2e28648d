#!/usr/bin/env python3
"""Turn the clock gates of a flattened design into register enables.

The mutant proofs take one step of the solver as one clock cycle and ignore
the clock net of a register, so a register behind a clock gate would load
in every cycle. A latch-based gate passes an edge when its enable (or its
test enable) is high ahead of that edge, which is a register enable in cycle
terms. This script reads the design that Yosys wrote as JSON with every
clock_gate kept as a cell, moves each register behind a gate onto the gate's
own clock with the enable of the gate (the AND of the enables along a chain
of gates), removes the gates and writes the design again.

It stops on anything it does not know: a gated clock that reaches a pin
other than a register's clock, a register type without an enable form, a
gate whose clock is not a single bit.
"""
import argparse
import json
import sys

# the register types that proc and memory write, with their enable forms
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe",
               "$dffsr": "$dffsre", "$dffsre": "$dffsre", "$aldff": "$aldffe", "$aldffe": "$aldffe"}
GATE = "clock_gate"


def fail(message):
    sys.exit(f"gates_to_enables: {message}")


def one_bit(cell, pin, name):
    bits = cell["connections"].get(pin)
    if not bits or len(bits) != 1:
        fail(f"{name}: pin {pin} is not one bit")
    return bits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        fail(f"no module {args.top}")
    module = design["modules"][args.top]
    cells = module["cells"]
    next_bit = 1 + max((b for c in cells.values() for bits in c["connections"].values()
                        for b in bits if isinstance(b, int)), default=1)
    next_bit = max(next_bit, 1 + max((b for n in module["netnames"].values() for b in n["bits"]
                                       if isinstance(b, int)), default=1))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    def add_cell(name, kind, a, b):
        y = new_bit()
        cells[name] = {
            "hide_name": 1, "type": kind,
            "parameters": {"A_SIGNED": "0", "A_WIDTH": "1", "B_SIGNED": "0", "B_WIDTH": "1", "Y_WIDTH": "1"},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [a], "B": [b], "Y": [y]},
        }
        module["netnames"][name + "$y"] = {"hide_name": 1, "bits": [y], "attributes": {}}
        return y

    # each gate: its clock, its enable and its output
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            enable = add_cell(f"$gate_enable${name}", "$or",
                              one_bit(cell, "enable", name), one_bit(cell, "test_enable", name))
            gates[one_bit(cell, "clk_gated", name)] = (name, one_bit(cell, "clk", name), enable)
    if not gates:
        fail(f"{args.top} holds no {GATE}")

    # walk each gated clock back to a free one, ANDing the enables on the way
    resolved = {}

    def resolve(bit, depth=0):
        if bit not in gates:
            return bit, None
        if bit in resolved:
            return resolved[bit]
        if depth > len(gates):
            fail("the gates form a loop")
        name, clock, enable = gates[bit]
        root, upper = resolve(clock, depth + 1)
        if upper is not None:
            enable = add_cell(f"$gate_chain${name}", "$and", upper, enable)
        resolved[bit] = (root, enable)
        return resolved[bit]

    # every reader of a gated clock must be a register's clock pin or a gate's clock pin
    moved = 0
    for name, cell in list(cells.items()):
        if cell["type"] == GATE:
            for pin in ("enable", "test_enable"):
                if cell["connections"][pin][0] in gates:
                    fail(f"{name}: a gated clock reaches pin {pin}")
            continue
        for pin, bits in list(cell["connections"].items()):
            if pin not in cell.get("port_directions", {}):
                fail(f"{name} ({cell['type']}): pin {pin} has no direction")
            if cell["port_directions"][pin] != "input":
                continue
            if not any(b in gates for b in bits):
                continue
            if pin != "CLK" or cell["type"] not in WITH_ENABLE:
                fail(f"{name} ({cell['type']}): a gated clock reaches pin {pin}")
            if cell["parameters"].get("CLK_POLARITY", "1") not in ("1", "00000000000000000000000000000001"):
                fail(f"{name}: a gated clock on a falling edge")
            root, enable = resolve(bits[0])
            if "EN" in cell["connections"]:
                if cell["parameters"].get("EN_POLARITY", "1") not in ("1", "00000000000000000000000000000001"):
                    fail(f"{name}: an enable that is active low")
                enable = add_cell(f"$gate_and${name}", "$and", enable, cell["connections"]["EN"][0])
            cell["type"] = WITH_ENABLE[cell["type"]]
            cell["connections"]["CLK"] = [root]
            cell["connections"]["EN"] = [enable]
            cell["port_directions"]["EN"] = "input"
            cell["parameters"]["EN_POLARITY"] = "1"
            moved += 1
    for port, data in module["ports"].items():
        if data["direction"] == "output" and any(b in gates for b in data["bits"]):
            fail(f"a gated clock reaches output {port}")

    for bit, (name, clock, enable) in gates.items():
        del cells[name]
    design["modules"].pop(GATE, None)
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"gates_to_enables: {len(gates)} gates, {moved} registers moved onto enables")


if __name__ == "__main__":
    main()
