#!/usr/bin/env python3
import re
import sys

# pairs with the same pins and another function
SWAPS = {
    "and2": "or2", "or2": "and2",
    "and3": "or3", "or3": "and3",
    "nand2": "nor2", "nor2": "nand2",
    "nand3": "nor3", "nor3": "nand3",
}
CELL = re.compile(r"^\s*(sky130_fd_sc_hd__(\w+?)_(\d+))\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
PASSING = re.compile(r"^(buf|clkbuf|inv|clkinv)$")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_gate.py NETLIST COPY NET")
    source, target, net = sys.argv[1:]
    text = open(source).read()

    drivers = {}
    for match in CELL.finditer(text):
        pins = dict(PIN.findall(match.group(5)))
        for pin in ("X", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (match, pins)

    # walk back through buffers and inverters to a gate that can be swapped
    for _ in range(16):
        if net not in drivers:
            sys.exit(f"swap_gate: nothing drives {net} in {source}")
        match, pins = drivers[net]
        kind = match.group(2)
        if kind in SWAPS:
            break
        if not PASSING.match(kind):
            sys.exit(f"swap_gate: {match.group(4)} ({match.group(1)}) drives {net} and has no swap")
        net = pins["A"]
    else:
        sys.exit(f"swap_gate: no gate found behind {sys.argv[3]}")

    swapped = f"sky130_fd_sc_hd__{SWAPS[kind]}_{match.group(3)}"
    start, end = match.span(1)
    with open(target, "w") as out:
        out.write(text[:start] + swapped + text[end:])
    print(f"swap_gate: {match.group(4)} {match.group(1)} -> {swapped}")


if __name__ == "__main__":
    main()
