#!/usr/bin/env python3
"""Write the metal fill rules of some layers only, and print their clearances."""

import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: fill_rules.py RULES.json OUT.json LAYER...")
    rules_file, out_file, layers = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(rules_file) as file:
        rules = json.load(file)
    kept = {name: rules["layers"][name] for name in layers if name in rules["layers"]}
    rules["layers"] = kept
    with open(out_file, "w") as file:
        json.dump(rules, file, indent=2)
    for name, layer in kept.items():
        shapes = layer["non-opc"]
        print(name, shapes["space_to_non_fill"], shapes["space_to_fill"])


if __name__ == "__main__":
    main()
