#!/usr/bin/env python3
"""Compare the DEF of a metal-only change with the released one, by section and by layer."""

import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "FILLS", "SPECIALNETS", "NETS")


def read_def(path):
    """Return the header lines and the entries of each section of a DEF file."""
    header = []
    sections = {}
    current = None
    entry = None
    with open(path) as file:
        for line in file:
            word = line.split(" ", 1)[0].strip()
            if current is None:
                if word in SECTIONS:
                    current = word
                    sections[current] = []
                elif line.strip() != "END DESIGN":
                    header.append(line)
                continue
            if line.startswith("END " + current):
                if entry is not None:
                    sys.exit(f"compare_layers: {path}: an entry of {current} has no end")
                current = None
                continue
            if line.lstrip().startswith("- ") and entry is None:
                entry = [line.strip()]
            elif entry is not None:
                entry.append(line.strip())
            else:
                sys.exit(f"compare_layers: {path}: line outside an entry of {current}: {line.strip()}")
            if line.rstrip().endswith(";"):
                sections[current].append(" ".join(entry))
                entry = None
    return header, sections


def entry_name(entry):
    return entry.split()[1]


def net_entry(entry):
    """A net entry with its connections sorted, since their order in the DEF carries no meaning."""
    head, mark, rest = entry.partition(" + ")
    words = head.rstrip(" ;").split()
    pins = sorted(re.findall(r"\( \S+ \S+ \)", " ".join(words[2:])))
    return " ".join(words[:2] + pins) + (" " + mark + rest if mark else " ;")


def via_layers(tech_lef, sections):
    layers = {}
    name = None
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1])
    for entry in sections.get("VIAS", []):
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if match:
            layers[entry_name(entry)] = list(match.groups())
    return layers


def wiring_shapes(entry, vias):
    """Shapes of the regular wiring of one net entry, keyed by layer."""
    shapes = collections.Counter()
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*?)(?: \+ [A-Z]+ .*)?;$", entry)
    if not match:
        return shapes
    for statement in match.group(2).split(" NEW "):
        tokens = statement.split()
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                point = (x, y, values[2] if len(values) > 2 else "")
                if previous is not None:
                    shapes[(layer, "wire") + tuple(sorted([previous, point]))] += 1
                previous = point
                index = end + 1
            elif token == "RECT":
                end = tokens.index(")", index)
                box = tuple(int(value) for value in tokens[index + 2:end])
                shapes[(layer, "rect", previous[:2], box)] += 1
                index = end + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif token in ("TAPER", "VIRTUAL"):
                index += 1
                if token == "VIRTUAL":
                    previous = None
            else:
                if token not in vias:
                    sys.exit(f"compare_layers: unknown via {token}")
                for via_layer in vias[token]:
                    shapes[(via_layer, "via", token, previous[:2])] += 1
                index += 1
    return shapes


def fill_shapes(lines):
    shapes = collections.Counter()
    for line in lines:
        words = line.split()
        shapes[(words[2], "fill", line)] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("nets_file")
    parser.add_argument("tech_lef")
    parser.add_argument("report")
    parser.add_argument("--held", nargs="*", default=["met5", "via4"])
    parser.add_argument("--kept", nargs="*", default=["met4", "via3"])
    args = parser.parse_args()

    # Every section must be equal but the components, where spare flops are
    # renamed in place, the nets whose connections changed, and the fill.
    with open(args.nets_file) as file:
        touched = {line.strip() for line in file if line.strip()}
    old_header, old = read_def(args.released)
    new_header, new = read_def(args.changed)
    vias = via_layers(args.tech_lef, old)
    faults = []
    lines = []

    if old_header != new_header:
        faults.append("the DEF headers differ")
    for name in ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if old.get(name) != new.get(name):
            faults.append(f"section {name} differs")

    # components: only spare flops renamed in place
    old_components = {entry_name(entry): entry for entry in old["COMPONENTS"]}
    new_components = {entry_name(entry): entry for entry in new["COMPONENTS"]}
    gone = {name: entry for name, entry in old_components.items() if new_components.get(name) != entry}
    came = {name: entry for name, entry in new_components.items() if old_components.get(name) != entry}
    by_place = {entry.split(None, 2)[2]: name for name, entry in gone.items()}
    renamed = []
    for name, entry in sorted(came.items()):
        old_name = by_place.pop(entry.split(None, 2)[2], None)
        if old_name is None or old_name in new_components:
            faults.append(f"component {name} added or changed")
        else:
            renamed.append((old_name, name))
    for old_name in by_place.values():
        faults.append(f"component {old_name} removed or changed")
    if len(old_components) != len(new_components):
        faults.append(f"{len(old_components)} components released, {len(new_components)} now")

    # nets: only the touched ones differ
    old_nets = {entry_name(entry): net_entry(entry) for entry in old["NETS"]}
    new_nets = {entry_name(entry): net_entry(entry) for entry in new["NETS"]}
    differing = sorted(name for name in set(old_nets) | set(new_nets) if old_nets.get(name) != new_nets.get(name))
    for name in differing:
        if name not in touched:
            faults.append(f"net {name} differs but was not touched")
        if name not in new_nets:
            faults.append(f"net {name} was removed")
    added_nets = sorted(name for name in new_nets if name not in old_nets)

    # shapes by layer
    # The shapes of all differing nets are pooled before they are compared,
    # so that a shape that only passes from one net to another leaves its
    # layer unchanged.
    before = collections.Counter()
    after = collections.Counter()
    for name in differing:
        before.update(wiring_shapes(old_nets.get(name, ""), vias))
        after.update(wiring_shapes(new_nets.get(name, ""), vias))
    removed = before - after
    added = after - before
    old_fills = collections.Counter(old["FILLS"])
    new_fills = collections.Counter(new["FILLS"])
    removed.update(fill_shapes((old_fills - new_fills).elements()))
    added.update(fill_shapes((new_fills - old_fills).elements()))
    per_layer = collections.defaultdict(lambda: [0, 0, 0, 0])
    for shape, count in removed.items():
        per_layer[shape[0]][2 if shape[1] == "fill" else 0] += count
    for shape, count in added.items():
        per_layer[shape[0]][3 if shape[1] == "fill" else 1] += count
    changed_layers = sorted(per_layer)

    lines.append(f"released {args.released}")
    lines.append(f"changed  {args.changed}")
    lines.append(f"components {len(old_components)} released, {len(new_components)} now, {len(renamed)} renamed")
    for old_name, name in renamed:
        lines.append(f"renamed {old_name} {name}")
    lines.append(f"nets {len(old_nets)} released, {len(new_nets)} now, {len(differing)} differ, {len(added_nets)} added")
    for name in differing:
        lines.append(f"differs {name}")
    lines.append(f"{'layer':8s} {'wires out':>9s} {'wires in':>9s} {'fill out':>9s} {'fill in':>9s}")
    for layer in changed_layers:
        counts = per_layer[layer]
        lines.append(f"{layer:8s} {counts[0]:9d} {counts[1]:9d} {counts[2]:9d} {counts[3]:9d}")
    lines.append("changed layers: " + (" ".join(changed_layers) if changed_layers else "none"))
    for layer in args.held:
        if layer in per_layer:
            faults.append(f"held layer {layer} changed")
    kept_changed = [layer for layer in args.kept if layer in per_layer]
    lines.append("kept layers changed: " + (" ".join(kept_changed) if kept_changed else "none"))
    for layer in kept_changed:
        faults.append(f"kept layer {layer} changed")
    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"compare_layers: {'FAIL' if faults else 'PASS'}")
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("differs ", "renamed "))))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
