#!/usr/bin/env python3
"""How often noise passes the S2 detector of model/psync.py, on many streams at once.

The detector of the model (delay line of 32, leaky sums, level, high, keep,
the run of 16, the arming mean and the keep run) is rendered in numpy on
STREAMS streams side by side, without the derotation, which noise does not
notice, so it is not bit-exact with the model. Every fall whose arming mean
reaches MIN_POWER is counted with the keep run before it, and the script
prints how many of them reach STEADY_MIN and would start a frame. It fails if
the rendering gives no fall at all, which would mean it no longer follows the
model.
Run from the top of the repository: python3 tests/units/psync/noise_rate.py [BILLIONS]
"""
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import psync  # noqa: E402

SEED = 2027
STREAMS = 4000
LENGTH = 25_000
THREADS = 12
NOISES = (("gaussian", 24), ("gaussian", 200), ("gaussian", 1200), ("uniform", 24), ("uniform", 64))


def magnitude(re, im):
    re = np.abs(re)
    im = np.abs(im)
    return np.maximum(re, im) + (np.minimum(re, im) >> 2) + (np.minimum(re, im) >> 3)


def falls(job):
    kind, level, index = job
    rng = np.random.default_rng([SEED, index, level, kind == "gaussian"])
    delay_re = np.zeros((STREAMS, psync.HALF), np.int64)
    delay_im = np.zeros((STREAMS, psync.HALF), np.int64)
    corr_re = np.zeros(STREAMS, np.int64)
    corr_im = np.zeros(STREAMS, np.int64)
    power = np.zeros(STREAMS, np.int64)
    run = np.zeros(STREAMS, np.int64)
    arming = np.zeros(STREAMS, np.int64)
    steady = np.zeros(STREAMS, np.int64)
    found = []
    for sample in range(LENGTH):
        if kind == "gaussian":
            values = np.clip(np.rint(rng.normal(0.0, level / np.sqrt(2.0), (2, STREAMS))), -2048, 2047)
        else:
            values = rng.integers(-level, level + 1, (2, STREAMS))
        now_re = (values[0].astype(np.int64) * 8) >> 4
        now_im = (values[1].astype(np.int64) * 8) >> 4
        slot = sample % psync.HALF
        old_re = delay_re[:, slot].copy()
        old_im = delay_im[:, slot].copy()
        delay_re[:, slot] = now_re
        delay_im[:, slot] = now_im
        energy = (now_re * now_re + now_im * now_im + old_re * old_re + old_im * old_im) >> 1
        if sample < psync.HALF:
            power = energy
            continue
        corr_re += (now_re * old_re + now_im * old_im - corr_re) >> psync.LEAK_SHIFT
        corr_im += (now_im * old_re - now_re * old_im - corr_im) >> psync.LEAK_SHIFT
        power += (energy - power) >> psync.LEAK_SHIFT
        level_now = magnitude(corr_re, corr_im)
        high = 8 * level_now >= psync.HIGH_EIGHTHS * power
        keep = 8 * level_now >= psync.KEEP_EIGHTHS * power
        armed = run == psync.ARM_COUNT
        fall = armed & ~keep
        arming[run == 0] = 0
        arming += np.where(high & ~armed, power >> 4, 0)
        for stream in np.nonzero(fall & (arming >= psync.MIN_POWER))[0]:
            found.append(int(steady[stream]))
        steady = np.where(keep, np.minimum(steady + 1, psync.STEADY_LIMIT), 0)
        run = np.where(fall | ~(high | armed), 0, np.where(high & ~armed, run + 1, run))
    return kind, level, STREAMS * LENGTH, found


def main(billions):
    rounds = max(1, round(billions * 1e9 / (len(NOISES) * STREAMS * LENGTH)))
    jobs = [(kind, level, index) for index in range(rounds) for kind, level in NOISES]
    with Pool(THREADS) as pool:
        results = pool.map(falls, jobs)
    table = {}
    for kind, level, count, found in results:
        entry = table.setdefault((kind, level), [0, []])
        entry[0] += count
        entry[1].extend(found)
    total = 0
    runs = []
    print(f"{'noise':10s} {'level':>6s} {'samples':>16s} {'falls':>6s} {'keep run >= ' + str(psync.STEADY_MIN):>16s} "
          f"{'longest':>8s}")
    for (kind, level), (count, found) in table.items():
        unit = "rms" if kind == "gaussian" else "+-"
        taken = sum(value >= psync.STEADY_MIN for value in found)
        print(f"{kind:10s} {unit}{level:<4d} {count:16,d} {len(found):6d} {taken:16d} {max(found, default=0):8d}")
        total += count
        runs.extend(found)
    runs = np.array(runs)
    taken = int(np.sum(runs >= psync.STEADY_MIN))
    print(f"all: {total:,d} samples, {len(runs)} falls, {taken} with a keep run of {psync.STEADY_MIN} or more")
    print("falls by keep run from 24: " + " ".join(f"{value}:{int(np.sum(runs == value))}"
                                                   for value in range(24, max(int(runs.max()), 24) + 1)))
    if not len(runs):
        print("FAILED: no fall at all")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(float(sys.argv[1]) if len(sys.argv) > 1 else 10.0))
