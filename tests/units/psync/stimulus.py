#!/usr/bin/env python3
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import channel as chan  # noqa: E402
import psync  # noqa: E402
import transmitter  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "psync_unit")
HEADER = "// written by tests/units/psync/stimulus.py"
SEED = 21
SAMPLE_MAX = 2047

ENABLE = 0xFF
MODULATION = sum((number % 3) << (2 * number) for number in range(8))
FRAME_LEN = sum(3 << (6 * number) for number in range(8))

# full-scale and least-significant corners, each held for a run of samples
CORNERS = [
    (2047, 2047), (-2048, -2048), (-2048, 2047), (2047, -2048),
    (0, 0), (1, -1), (-1, 1), (-2048, 0), (0, 2047),
]


def word(number, i, q, gap=0):
    return (gap << 27) | (int(number) << 24) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


def noise(rng, count):
    return rng.integers(-SAMPLE_MAX - 1, SAMPLE_MAX + 1, size=(count, 2))


def received(number, cfo, seed):
    plan = transmitter.ChannelPlan(number, 0, 3, 2, seed)
    samples, _, _ = transmitter.transmit(plan)
    length = len(samples) + 80
    return chan.quantize(chan.apply_channel(samples, length, 40, 25.0, cfo, seed=seed))


def stream(rng):
    words = []

    # random full-range samples on every channel
    for _ in range(80):
        for number in range(8):
            i, q = noise(rng, 1)[0]
            words.append(word(number, i, q))

    # corners, rotated over the channels, every other sample of the odd channels complemented
    for corner_index in range(len(CORNERS)):
        for round_index in range(24):
            for number in range(8):
                i, q = CORNERS[(corner_index + number) % len(CORNERS)]
                if round_index % 2 and number % 2:
                    i, q = -i - 1, -q - 1
                words.append(word(number, i, q))

    # small random values, where the leak shifts round negative sums
    for _ in range(40):
        for number in rng.permutation(8):
            i, q = rng.integers(-8, 8, size=2)
            words.append(word(number, i, q))

    # a gap word leaves every delay line untrusted, then random again
    for round_index in range(60):
        for number in range(8):
            i, q = noise(rng, 1)[0]
            words.append(word(number, i, q, gap=int(round_index == 20 and number == 2)))

    # two channels lock to a frame and take a frequency estimate, channel 0 is noise
    lock_4 = received(4, 0.3, 41)
    lock_1 = received(1, -0.2, 42)
    for index in range(min(len(lock_4), len(lock_1))):
        words.append(word(4, lock_4[index].real, lock_4[index].imag))
        words.append(word(1, lock_1[index].real, lock_1[index].imag))
        i, q = noise(rng, 1)[0] // 8
        words.append(word(0, i, q))
    return words


def main(folder):
    rng = np.random.default_rng(SEED)
    words = stream(rng)

    # idle cycles before a word is shown, mostly none
    slack = [int(rng.integers(1, 40)) if rng.random() < 0.25 else 0 for _ in words]

    unit = psync.Psync()
    expected = []
    for data in words:
        unit.push(data, ENABLE, MODULATION, FRAME_LEN)
        number = (data >> 24) & 7
        sums = unit.channels[number]
        expected.append((number << 84) | ((sums.corr_re & 0x1FFFFFF) << 56)
                        | ((sums.corr_im & 0x1FFFFFF) << 28) | (sums.power & 0x1FFFFFF))
        assert -(1 << 24) <= sums.corr_re < (1 << 24) and -(1 << 24) <= sums.corr_im < (1 << 24)
        assert 0 <= sums.power < (1 << 24)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "words.hex"), "w") as handle:
        print(HEADER, file=handle)
        for data, idle in zip(words, slack):
            print(f"{idle:02x}{data:07x}", file=handle)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        print(HEADER, file=handle)
        for value in expected:
            print(f"{value:022x}", file=handle)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        print(HEADER, file=handle)
        for value in (len(words), ENABLE, MODULATION, FRAME_LEN):
            print(f"{value:012x}", file=handle)

    locks = [event for event in unit.events if event[1] in ("lock", "confirm")]
    print(f"{len(words)} words, {len(locks)} locks and confirmations, "
          f"frequencies {[c.freq for c in unit.channels]}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASE)
