#!/usr/bin/env python3
"""The power R of model/psync.py on silence, low-level noise and weak signals.

Noise: one channel carries uniform integer noise of +-k LSB on I and Q. For
each k the script gives the mean and largest R, the largest R of a sample that
passes the ratio test of ``high`` (8 level >= 5 R), the runs of 16 such samples
in a row, each of which arms the detector, and the largest arming mean (the sum
of R / 16 over the 16 samples) of these runs, which MIN_POWER must exceed.

Signal: one channel carries frames of S1, S2 and two random data symbols at a
data-symbol rms of A LSB. For every S2 the script takes the arming mean of the
run that arms the detector, as a fraction of A^2.

Lock: the same frames at lower levels; the S2 whose fall the model accepts
within 40 samples of the S2 end.

Run from the top of the repository: python3 tests/units/psync/min_power.py
"""
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import channel as chan  # noqa: E402
import format as fmt  # noqa: E402
import psync  # noqa: E402
import transmitter  # noqa: E402
from fall_delay import random_symbol  # noqa: E402

SEED = 2025
NOISE_SAMPLES = 400000
NOISE_LEVELS = (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 32, 80)
FRAMES = 500
SIGNAL_RMS = 400.0
SNRS = (None, 20.0, 10.0)
NUMBER = 0
LOCK_LEVELS = (22.0, 24.0, 26.0, 28.0, 30.0, 32.0, 34.0, 40.0)
LOCK_FRAMES = 100


def word(value_i, value_q):
    return (NUMBER << 24) | ((int(value_i) & 0xFFF) << 12) | (int(value_q) & 0xFFF)


def ratio_high(channel):
    return 8 * psync.magnitude(channel.corr_re, channel.corr_im) >= psync.HIGH_EIGHTHS * channel.power


def noise(level):
    rng = np.random.default_rng([SEED, level])
    values = rng.integers(-level, level + 1, size=(NOISE_SAMPLES, 2))
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    powers = []
    high_max = 0
    streak = []
    arms = 0
    arm_max = 0
    for value_i, value_q in values:
        trusted = channel.fill == psync.HALF
        unit.push(word(value_i, value_q))
        if not trusted:
            continue
        powers.append(channel.power)
        if ratio_high(channel):
            high_max = max(high_max, channel.power)
            streak.append(channel.power)
            if len(streak) == psync.ARM_COUNT:
                arms += 1
                arm_max = max(arm_max, sum(power >> 4 for power in streak))
                streak = []
        else:
            streak = []
    return level, float(np.mean(powers)), max(powers), high_max, arms, arm_max


def signal(job):
    modulation, snr, index = job
    rng = np.random.default_rng([SEED, modulation, 0 if snr is None else int(snr), index])
    symbols = []
    for _ in range(FRAMES // 10):
        symbols.extend([fmt.S1_BINS, fmt.S2_BINS, random_symbol(rng, modulation), random_symbol(rng, modulation)])
    samples = np.concatenate([transmitter.ofdm_symbol(bins, SIGNAL_RMS) for bins in symbols])
    cfo = float(rng.uniform(-0.3, 0.3))
    air = chan.apply_channel(samples, len(samples), 0, 200.0 if snr is None else snr, cfo, rms=SIGNAL_RMS,
                             seed=int(rng.integers(1 << 30)))
    stream = chan.quantize(air)
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    smallest = []
    streak = []
    for value in stream:
        trusted = channel.fill == psync.HALF
        armed = channel.run == psync.ARM_COUNT
        unit.push(word(value.real, value.imag))
        if trusted and not armed and ratio_high(channel):
            streak.append(channel.power)
            if len(streak) == psync.ARM_COUNT:
                smallest.append(sum(power >> 4 for power in streak) / SIGNAL_RMS ** 2)
        else:
            streak = []
    return modulation, snr, smallest


def detected(job):
    rms, snr = job
    rng = np.random.default_rng([SEED, int(rms), 0 if snr is None else int(snr)])
    symbols = []
    for _ in range(LOCK_FRAMES):
        symbols.extend([fmt.S1_BINS, fmt.S2_BINS, random_symbol(rng, fmt.MOD_QPSK), random_symbol(rng, fmt.MOD_QPSK)])
    samples = np.concatenate([transmitter.ofdm_symbol(bins, rms) for bins in symbols])
    air = chan.apply_channel(samples, len(samples), 0, 200.0 if snr is None else snr, float(rng.uniform(-0.3, 0.3)),
                             rms=rms, seed=int(rng.integers(1 << 30)))
    stream = chan.quantize(air)
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    frame = 4 * fmt.SYMBOL_LEN
    found = set()
    for sample, value in enumerate(stream):
        before = len(unit.events)
        unit.push(word(value.real, value.imag))
        if any(event[1] in ("lock", "confirm", "provisional") and event[3:4] != ("verified",)
               for event in unit.events[before:]):
            end = int(round((sample - 2 * fmt.SYMBOL_LEN) / frame)) * frame + 2 * fmt.SYMBOL_LEN
            if 0 <= sample - end < 40:
                found.add(end)
    return rms, snr, len(found)


def main():
    with Pool(min(12, os.cpu_count() or 1)) as pool:
        noise_rows = pool.map(noise, NOISE_LEVELS)
        jobs = [(modulation, snr, index) for modulation in (fmt.MOD_QPSK, fmt.MOD_16QAM, fmt.MOD_64QAM)
                for snr in SNRS for index in range(10)]
        signal_rows = pool.map(signal, jobs)
        lock_rows = pool.map(detected, [(rms, snr) for snr in (None, 20.0) for rms in LOCK_LEVELS])
    print(f"noise, {NOISE_SAMPLES} samples each, R without the minimum power")
    print(f"{'+-LSB':>6s} {'mean R':>8s} {'max R':>6s} {'max R high':>10s} {'arms':>5s} {'max arming mean':>15s}")
    for level, mean, largest, high_max, arms, arm_max in noise_rows:
        print(f"{level:6d} {mean:8.2f} {largest:6d} {high_max:10d} {arms:5d} {arm_max:15d}")
    print(f"signal, arming mean of each S2 over A^2 (A = {SIGNAL_RMS:.0f} LSB)")
    table = {}
    for modulation, snr, smallest in signal_rows:
        table.setdefault((modulation, snr), []).extend(smallest)
    lowest = 1.0
    for (modulation, snr), values in table.items():
        level = "none" if snr is None else f"{snr:.0f} dB"
        values = np.array(values)
        lowest = min(lowest, float(values.min()))
        print(f"{fmt.MOD_NAMES[modulation]:6s} {level:>6s} {len(values):5d} arming runs, "
              f"median {float(np.median(values)):.4f}, smallest {float(values.min()):.4f}")
    print(f"FIGURE arming_mean_min_over_a2 {lowest:.4f}")
    print(f"S2 accepted of {LOCK_FRAMES}, QPSK data, MIN_POWER {psync.MIN_POWER}")
    for rms, snr, found in lock_rows:
        level = "none" if snr is None else f"{snr:.0f} dB"
        print(f"  rms {rms:4.0f} LSB, noise {level:>6s}: {found:3d}")


if __name__ == "__main__":
    main()
