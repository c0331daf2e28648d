#!/usr/bin/env python3
"""Splice the wiring of the changed nets from the scratch route into the patched DEF."""

import argparse
import sys


def fail(message):
    sys.stderr.write(f"splice_def: {message}\n")
    sys.exit(1)


def read_sections(path):
    """Return the lines before NETS, the net entries in order, and the lines after."""
    with open(path) as file:
        lines = file.readlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path} has no NETS section")
    entries = []
    current = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if current is not None:
                fail(f"{path}: net entry {current[0]} has no end")
            current = (line.split()[1], [line])
        elif current is None:
            fail(f"{path}: line outside a net entry: {line.strip()}")
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        fail(f"{path}: net entry {current[0]} has no end")
    return lines[:start + 1], entries, lines[end:]


def header(entry_lines):
    """Connections and properties of a net entry, without its wiring."""
    text = " ".join(line.strip() for line in entry_lines).rstrip(";").strip()
    return text.split(" + ROUTED ")[0].split(" + FIXED ")[0].split(" + COVER ")[0].strip()


def section(lines, name):
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
        end = next(index for index, line in enumerate(lines) if line.startswith("END " + name))
    except StopIteration:
        fail(f"no {name} section")
    return lines[start:end + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as file:
        changed = [line.strip() for line in file if line.strip()]
    if not changed:
        fail("no changed nets listed")

    before, patched_entries, after = read_sections(args.patched)
    scratch_before, scratch_entries, _ = read_sections(args.scratch)
    scratch = dict(scratch_entries)

    # the router must not have moved, added or removed a cell
    if section(before, "COMPONENTS") != section(scratch_before, "COMPONENTS"):
        fail("the components of the scratch route differ from the patched layout")

    names = [name for name, _ in patched_entries]
    if len(set(names)) != len(names):
        fail("a net is listed twice in the patched layout")
    missing = [name for name in changed if name not in scratch or name not in names]
    if missing:
        fail(f"changed nets missing from a layout: {' '.join(missing)}")

    changed_set = set(changed)
    spliced = 0
    out_entries = []
    for name, entry_lines in patched_entries:
        if name in changed_set:
            new_lines = scratch[name]
            if header(new_lines) != header(entry_lines):
                fail(f"net {name} is connected differently in the scratch route")
            if any("+ ROUTED" in line for line in entry_lines):
                fail(f"net {name} still has wiring in the patched layout")
            out_entries.extend(new_lines)
            spliced += 1
        else:
            out_entries.extend(entry_lines)

    with open(args.output, "w") as file:
        file.writelines(before)
        file.writelines(out_entries)
        file.writelines(after)
    routed = sum(1 for name in changed if any("+ ROUTED" in line for line in scratch[name]))
    print(f"splice_def: {spliced} nets spliced into {args.output}, {routed} of them with wiring")


if __name__ == "__main__":
    main()
