import math

ITERATIONS = 14
WIDTH = 21
GUARD = 3
LATENCY = 19

# arctan(2^-i) in units of 2 pi / 65536
ANGLES = [int(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi))) for i in range(ITERATIONS)]

ROTATE = 0
VECTOR = 1


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def compensate(value):
    # 1/K ~ 2^-1 + 2^-3 - 2^-6 - 2^-9
    high = (value >> 1) + (value >> 3)
    low = (value >> 6) + (value >> 9)
    return high - low


def cordic(mode, x, y, z):
    # x, y: 18-bit signed; z: 16-bit angle, 65536 per turn
    z = wrap(z, 16)
    x <<= GUARD
    y <<= GUARD

    # quarter turns
    if mode == ROTATE:
        quadrant = (z >> 14) & 3
        if quadrant == 1:
            x, y, z = -y, x, z - 16384
        elif quadrant == 2:
            x, y, z = y, -x, z + 16384
    else:
        z = 0
        if x < 0:
            if y >= 0:
                x, y, z = y, -x, 16384
            else:
                x, y, z = -y, x, -16384

    # micro-rotations
    for i in range(ITERATIONS):
        if mode == ROTATE:
            up = z >= 0
        else:
            up = y < 0
        if up:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]
        x = wrap(x, WIDTH)
        y = wrap(y, WIDTH)
        z = wrap(z, 17)

    # gain and rounding
    x = (compensate(x) + 4) >> GUARD
    y = (compensate(y) + 4) >> GUARD
    return wrap(x, 18), wrap(y, 18), wrap(z, 16)


def rotate(x, y, angle):
    out_x, out_y, _ = cordic(ROTATE, x, y, angle)
    return out_x, out_y


def vector(x, y):
    return cordic(VECTOR, x, y, 0)[2]
