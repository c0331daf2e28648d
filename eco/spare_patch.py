#!/usr/bin/env python3
"""Check a spare cell patch (patch.json) and print it as Tcl lists for eco/spare_eco.tcl."""

import json
import re
import sys

CELL_KEYS = {"name", "master", "register", "pins", "clock_like", "reset_like"}
REWIRE_KEYS = {"inst", "pin", "to"}
PLAIN_REFS = {"tie_lo", "tie_hi", "clock", "reset"}


def fail(message):
    sys.stderr.write(f"spare_patch: {message}\n")
    sys.exit(1)


def database_name(name):
    # the database keeps bus brackets escaped, as the DEF writes them
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def tcl_word(text):
    if any(character in text for character in "{}\n") or text.endswith("\\"):
        fail(f"name cannot be passed on: {text!r}")
    return "{" + text + "}"


def check_ref(ref, where):
    if not isinstance(ref, str):
        fail(f"{where}: reference is not a string")
    if ref in PLAIN_REFS:
        return ref
    kind, _, value = ref.partition(":")
    if kind == "net" and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.\[\]$]*", value):
        return f"net:{database_name(value)}"
    if kind == "port" and value:
        return ref
    if kind == "net_of" and "/" in value:
        inst, _, pin = value.rpartition("/")
        if inst and pin:
            return f"net_of:{database_name(inst)}/{pin}"
    fail(f"{where}: unknown reference {ref!r}")


# Each line is either
#   cell NAME MASTER REGISTER {PIN REF ...} {CLOCK_LIKE ...} {RESET_LIKE ...}
# or
#   rewire INST PIN REF
# with instance names written as the database holds them.
def main():
    if len(sys.argv) != 2:
        fail("usage: spare_patch.py PATCH.json")
    try:
        with open(sys.argv[1]) as file:
            patch = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if not isinstance(patch, dict) or "cells" not in patch:
        fail("the patch must be an object with 'cells' and, optionally, 'rewire'")
    for key in sorted(set(patch) - {"cells", "rewire"}):
        sys.stderr.write(f"spare_patch: '{key}' is not read\n")

    lines = []
    names = set()
    for index, cell in enumerate(patch["cells"]):
        where = f"cells[{index}]"
        if not isinstance(cell, dict) or set(cell) - CELL_KEYS or not {"name", "master", "pins"} <= set(cell):
            fail(f"{where}: needs name, master and pins, and no other keys than {sorted(CELL_KEYS)}")
        name = database_name(cell["name"])
        if name in names:
            fail(f"{where}: name {cell['name']} given twice")
        names.add(name)
        master = cell["master"]
        if not re.fullmatch(r"sky130_fd_sc_hd__\w+", master):
            fail(f"{where}: master {master!r} is not a sky130_fd_sc_hd cell")
        register = cell.get("register", False)
        if not isinstance(register, bool):
            fail(f"{where}: register must be true or false")
        pins = cell["pins"]
        if not isinstance(pins, dict) or not pins:
            fail(f"{where}: pins must be a non-empty object")
        words = []
        for pin, ref in pins.items():
            words += [pin, check_ref(ref, f"{where}.{pin}")]
        refs = set(pins.values())
        clock_like = [database_name(item) for item in cell.get("clock_like", [])]
        reset_like = [database_name(item) for item in cell.get("reset_like", [])]
        if "clock" in refs and not clock_like:
            fail(f"{where}: a clock reference needs clock_like registers")
        if "reset" in refs and not reset_like:
            fail(f"{where}: a reset reference needs reset_like registers")
        if register and (pins.get("CLK") != "clock" or "RESET_B" not in pins):
            fail(f"{where}: a register needs CLK on the clock reference and RESET_B connected")
        for pin in ("SCD", "SCE"):
            if pins.get(pin, "tie_lo") != "tie_lo":
                fail(f"{where}: {pin} must stay tied low, so that the flop keeps out of the scan chains")
        lines.append(" ".join([
            "cell", tcl_word(name), tcl_word(master), "1" if register else "0",
            "{" + " ".join(tcl_word(word) for word in words) + "}",
            "{" + " ".join(tcl_word(item) for item in clock_like) + "}",
            "{" + " ".join(tcl_word(item) for item in reset_like) + "}",
        ]))

    for index, rewire in enumerate(patch.get("rewire", [])):
        where = f"rewire[{index}]"
        if not isinstance(rewire, dict) or set(rewire) != REWIRE_KEYS:
            fail(f"{where}: needs exactly inst, pin and to")
        ref = check_ref(rewire["to"], where)
        if ref in PLAIN_REFS:
            fail(f"{where}: {ref} is defined by a spare cell, not by an existing instance")
        lines.append(" ".join(["rewire", tcl_word(database_name(rewire["inst"])), tcl_word(rewire["pin"]), tcl_word(ref)]))

    if not lines:
        fail("the patch is empty")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
