#!/usr/bin/env python3
"""Locks that noise alone raises in model/psync.py, and the data symbols they give.

One enabled channel (16-QAM, 7 data symbols) receives Gaussian noise of a
complex rms from the detector's floor to full scale, and uniform integer noise
of +-k LSB on I and Q, in streams of STREAM samples. For each level the script
counts the locks, the provisional frames, the S2 taken by a locked channel,
and the symbol-done descriptors of a data symbol (eq_valid), which would hand a
data symbol to the tracker. It fails if any data symbol is handed over, or if fewer samples than
asked for were run.
Run from the top of the repository:
python3 tests/units/psync/noise_lock.py [MILLIONS_PER_KIND]
"""
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import psync  # noqa: E402

SEED = 2026
NUMBER = 3
ENABLE = 1 << NUMBER
MODULATION = 1 << (2 * NUMBER)
FRAME_LEN = 7 << (6 * NUMBER)
STREAM = 1_000_000
MILLIONS = 110
THREADS = 12
# complex rms in LSB; 16 LSB gives the arming floor of 64, and 1,448 LSB clips one sample in 20
GAUSSIAN = (16, 20, 24, 32, 48, 64, 128, 256, 512, 1024, 1448)
# +-k LSB on I and Q
UNIFORM = (12, 16, 24, 32, 64, 128, 256, 512, 1024, 2047)


def samples(kind, level, index):
    rng = np.random.default_rng([SEED, 0 if kind == "gaussian" else 1, level, index])
    if kind == "gaussian":
        values = rng.normal(0.0, level / np.sqrt(2.0), size=(STREAM, 2))
        return np.clip(np.rint(values), -2048, 2047).astype(int)
    return rng.integers(-level, level + 1, size=(STREAM, 2))


def run(job):
    kind, level, index = job
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    locks = provisional = confirms = data = 0
    locked = False
    for i, q in samples(kind, level, index).tolist():
        before_events = len(unit.events)
        before_done = len(unit.done)
        unit.push((NUMBER << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF), ENABLE, MODULATION, FRAME_LEN)
        for event in unit.events[before_events:]:
            locks += event[1] == "lock"
            provisional += event[1] == "provisional"
            confirms += event[1] == "confirm"
        data += sum(1 for done in unit.done[before_done:] if done[3])
        del unit.done[:], unit.st1[:], unit.events[:]
        locked = channel.state == psync.LOCKED
    return kind, level, STREAM, locks, provisional, confirms, data, locked


def main(millions):
    streams = {}
    for kind, levels in (("gaussian", GAUSSIAN), ("uniform", UNIFORM)):
        per_level = -(-millions * 1_000_000 // (len(levels) * STREAM))
        for level in levels:
            streams[(kind, level)] = per_level
    jobs = [(kind, level, index) for (kind, level), count in streams.items() for index in range(count)]
    with Pool(THREADS) as pool:
        results = pool.map(run, jobs)

    table = {}
    for kind, level, count, locks, provisional, confirms, data, _ in results:
        entry = table.setdefault((kind, level), [0, 0, 0, 0, 0])
        for position, value in enumerate((count, locks, provisional, confirms, data)):
            entry[position] += value

    failed = False
    totals = {"gaussian": 0, "uniform": 0}
    print(f"{'noise':10s} {'level':>6s} {'samples':>12s} {'locks':>6s} {'provisional':>11s} {'S2 taken locked':>16s} "
          f"{'data symbols':>13s}")
    for (kind, level), (count, locks, provisional, confirms, data) in table.items():
        unit = "rms" if kind == "gaussian" else "+-"
        print(f"{kind:10s} {unit}{level:<4d} {count:12,d} {locks:6d} {provisional:11d} {confirms:16d} {data:13d}")
        totals[kind] += count
        if data:
            print(f"FAILED {kind} {level}: noise handed {data} data symbols to the tracker")
            failed = True
    for kind, count in totals.items():
        print(f"{kind}: {count:,d} samples")
        if count < millions * 1_000_000:
            print(f"FAILED {kind}: {count:,d} samples run, fewer than {millions:,d} million")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else MILLIONS))
