#!/usr/bin/env python3
"""Spare cluster sites within a Manhattan radius of every register."""

import argparse
import functools
import sys


def read_input(path):
    registers = []
    blocked = []
    area = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            values = [float(value) for value in fields[1:]]
            if kind == "register" and len(values) == 2:
                registers.append(tuple(values))
            elif kind == "blocked" and len(values) == 4:
                blocked.append(tuple(values))
            elif kind == "area" and len(values) == 4:
                area = tuple(values)
            else:
                sys.exit(f"spare_sites: {path}:{number}: cannot read '{line.strip()}'")
    if area is None or not registers:
        sys.exit(f"spare_sites: {path} gives no area or no register")
    return registers, blocked, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--step", type=float, required=True)
    args = parser.parse_args()

    registers, blocked, (x0, y0, x1, y1) = read_input(args.input)
    radius = args.radius

    # registers binned on a square grid of the radius
    bins = {}
    for index, (x, y) in enumerate(registers):
        bins.setdefault((int(x // radius), int(y // radius)), []).append(index)

    @functools.lru_cache(maxsize=None)
    def covered(x, y):
        found = []
        column = int(x // radius)
        row = int(y // radius)
        for i in range(column - 1, column + 2):
            for j in range(row - 1, row + 2):
                for index in bins.get((i, j), ()):
                    rx, ry = registers[index]
                    if abs(rx - x) + abs(ry - y) <= radius:
                        found.append(index)
        return frozenset(found)

    def allowed(x, y):
        return x0 <= x <= x1 and y0 <= y <= y1 and not any(
            bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blocked)

    def snap(value, low):
        return low + round((value - low) / args.step) * args.step

    # In u = x + y and v = x - y a Manhattan circle is a square of side
    # twice the radius. Strips of that width are cut into squares along the
    # other axis, and each square's registers get the allowed grid site
    # nearest the middle of the region that lies within reach of all of them.
    # Several strip offsets and both axes are tried, and the fewest sites kept.
    def rotated(point):
        return point[0] + point[1], point[0] - point[1]

    def place(group):
        us = [rotated(registers[index])[0] for index in group]
        vs = [rotated(registers[index])[1] for index in group]
        u_low, u_high = max(us) - radius, min(us) + radius
        v_low, v_high = max(vs) - radius, min(vs) + radius
        u_middle, v_middle = (u_low + u_high) / 2, (v_low + v_high) / 2
        x_middle = snap((u_middle + v_middle) / 2, x0)
        y_middle = snap((u_middle - v_middle) / 2, y0)
        rings = int(radius / args.step) + 1
        for ring in range(rings):
            best = None
            for i in range(-ring, ring + 1):
                for j in range(-ring, ring + 1):
                    if max(abs(i), abs(j)) != ring:
                        continue
                    x = x_middle + i * args.step
                    y = y_middle + j * args.step
                    u, v = x + y, x - y
                    if u_low <= u <= u_high and v_low <= v <= v_high and allowed(x, y):
                        distance = max(abs(u - u_middle), abs(v - v_middle))
                        if best is None or distance < best[0]:
                            best = (distance, (x, y))
            if best is not None:
                return [(best[1], covered(*best[1]))]

        # no allowed site reaches the whole group: cover it site by site
        left = set(group)
        sites = []
        xs = [registers[index][0] for index in group]
        ys = [registers[index][1] for index in group]
        y = snap(min(ys) - radius, y0)
        while y <= max(ys) + radius:
            x = snap(min(xs) - radius, x0)
            while x <= max(xs) + radius:
                if allowed(x, y):
                    sites.append((x, y))
                x += args.step
            y += args.step
        result = []
        while left:
            site = max(sites, key=lambda item: len(left.intersection(covered(*item))))
            cover = covered(*site)
            if not left.intersection(cover):
                sys.exit(f"spare_sites: {len(left)} registers lie farther than {radius} um from every allowed site")
            result.append((site, cover))
            left -= cover
        return result

    def cover_all(axis, offset):
        def key(index):
            u, v = rotated(registers[index])
            return (u, v) if axis == 0 else (v, u)
        order = sorted(range(len(registers)), key=key)
        base = key(order[0])[0] - offset
        chosen = []
        position = 0
        while position < len(order):
            strip_end = base + 2 * radius
            while key(order[position])[0] > strip_end:
                base = strip_end
                strip_end = base + 2 * radius
            strip = []
            while position < len(order) and key(order[position])[0] <= strip_end:
                strip.append(order[position])
                position += 1
            base = strip_end
            strip.sort(key=lambda index: key(index)[1])
            start = 0
            while start < len(strip):
                end = start
                while end < len(strip) and key(strip[end])[1] <= key(strip[start])[1] + 2 * radius:
                    end += 1
                chosen.extend(place(strip[start:end]))
                start = end
        return chosen

    def prune(chosen):
        counts = [0] * len(registers)
        for _, cover in chosen:
            for register in cover:
                counts[register] += 1
        kept = []
        for site, cover in sorted(chosen, key=lambda item: len(item[1])):
            if all(counts[register] > 1 for register in cover):
                for register in cover:
                    counts[register] -= 1
            else:
                kept.append((site, cover))
        if any(count == 0 for count in counts):
            sys.exit("spare_sites: a register is left without a site")
        return kept

    trials = [(axis, step * radius / 8) for axis in (0, 1) for step in range(16)]
    kept = min((prune(cover_all(axis, offset)) for axis, offset in trials), key=len)

    with open(args.output, "w") as handle:
        for (x, y), _ in sorted(kept, key=lambda item: (item[0][1], item[0][0])):
            handle.write(f"{x:.2f} {y:.2f}\n")
    print(f"spare_sites: {len(kept)} sites for {len(registers)} registers within {radius} um")


if __name__ == "__main__":
    main()
