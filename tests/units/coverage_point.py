#!/usr/bin/env python3
"""Count of a branch point in Verilator's coverage data, found by the text of its line.

usage: coverage_point.py COVERAGE.dat RTL_FILE LINE_TEXT KIND
"""
import sys


def main(data, source, text, kind):
    with open(source) as handle:
        lines = [number for number, line in enumerate(handle, 1) if line.strip() == text]
    if len(lines) != 1:
        sys.exit(f"{source}: {len(lines)} lines read '{text}', one expected")
    line = lines[0]

    name = source.rsplit("/", 1)[-1]
    count = 0
    points = 0
    with open(data, errors="replace") as handle:
        for record in handle:
            if not record.startswith("C '"):
                continue
            key, value = record.rstrip("\n").rsplit(" ", 1)
            fields = dict(field.split("\x02", 1) for field in key[3:-1].split("\x01") if "\x02" in field)
            if (fields.get("f", "").rsplit("/", 1)[-1] == name and fields.get("l") == str(line)
                    and fields.get("t") == "branch" and fields.get("o") == kind):
                points += 1
                count += int(value)
    if points == 0:
        sys.exit(f"{data}: no {kind} point at {name}:{line}")
    print(f"{source}:{line} {kind}: {count} in {points} point(s)")
    if count == 0:
        sys.exit(f"{source}:{line} {kind}: not reached")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
