#!/usr/bin/env python3
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tracker  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "tracker_vector")
HEADER = "// written by tests/units/tracker_vector/vectors.py"
SEED = 18
PORT_MAX = (1 << 16) - 1
PORT_MIN = -(1 << 16)
# the tracker scales both sums below 2^15
TRACKER_LIMIT = 1 << 15


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def register_angle(x_in, y_in):
    """Angle of tracker_vector with its 18-bit x and y registers."""
    wrapped = False
    if x_in < 0:
        x, y, angle = -x_in, -y_in, 2048
    else:
        x, y, angle = x_in, y_in, 0
    for step, step_angle in enumerate(tracker.ATAN_TABLE):
        if y >= 0:
            x_next, y_next, angle = x + (y >> step), y - (x >> step), angle + step_angle
        else:
            x_next, y_next, angle = x - (y >> step), y + (x >> step), angle - step_angle
        x, y = wrap(x_next, 18), wrap(y_next, 18)
        wrapped |= x != x_next or y != y_next
    return tracker.wrap_angle(angle), wrapped


def vectors(rng):
    values = []

    # zero, the axes and the diagonals at several magnitudes
    for size in (1, 2, 3, 100, 4095, 32767, 32768, 46341, 65535):
        for x, y in ((size, 0), (-size, 0), (0, size), (0, -size),
                     (size, size), (-size, size), (size, -size), (-size, -size)):
            values.append((x, y))
    values += [(0, 0), (PORT_MIN, 0), (0, PORT_MIN), (PORT_MIN, PORT_MIN), (PORT_MIN, PORT_MAX),
               (PORT_MAX, PORT_MIN), (PORT_MAX, PORT_MAX), (-1, 0), (-1, -1), (-1, 1), (PORT_MIN, -1), (PORT_MIN, 1)]

    # the tracker's range, its edges and small values
    values += [tuple(v) for v in rng.integers(-TRACKER_LIMIT, TRACKER_LIMIT, size=(2000, 2))]
    edge = [-TRACKER_LIMIT, -TRACKER_LIMIT + 1, TRACKER_LIMIT - 1]
    values += [(x, int(y)) for x in edge for y in rng.integers(-TRACKER_LIMIT, TRACKER_LIMIT, 40)]
    values += [(int(x), y) for y in edge for x in rng.integers(-TRACKER_LIMIT, TRACKER_LIMIT, 40)]
    values += [tuple(v) for v in rng.integers(-16, 16, size=(600, 2))]

    # the whole port range, and negative x near the y axis
    values += [tuple(v) for v in rng.integers(PORT_MIN, PORT_MAX + 1, size=(1500, 2))]
    values += [(-int(x), int(y)) for x, y in zip(rng.integers(1, 64, 300), rng.integers(PORT_MIN, PORT_MAX + 1, 300))]
    return [(int(x), int(y)) for x, y in values]


def main(folder):
    rng = np.random.default_rng(SEED)
    values = vectors(rng)
    lines = []
    in_range = 0
    wrapped_count = 0
    for x, y in values:
        angle, wrapped = register_angle(x, y)
        reference = tracker.vector_angle(x, y)
        inside = -TRACKER_LIMIT <= min(x, y) and max(x, y) < TRACKER_LIMIT
        if inside:
            assert angle == reference and not wrapped, (x, y)
            in_range += 1
        assert wrapped or angle == reference, (x, y)
        wrapped_count += wrapped
        # {flags, x, y, angle}: 8 on every line, 1 where the tracker's inputs lie, 2 where the registers wrap
        flags = 8 | inside | (wrapped << 1)
        lines.append((flags << 52) | ((x & 0x1FFFF) << 32) | ((y & 0x1FFFF) << 12) | (angle & 0xFFF))

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "vectors.hex"), "w") as handle:
        print(HEADER, file=handle)
        for value in lines:
            print(f"{value:014x}", file=handle)
    print(f"{len(values)} vectors, {in_range} within the tracker's range, "
          f"{wrapped_count} that wrap the 18-bit registers")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASE)
