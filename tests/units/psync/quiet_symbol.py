#!/usr/bin/env python3
"""Loud samples of the two symbols after an accepted S2, on real frames and on quiet input.

For every S2 that model/psync.py accepts, the script counts the samples of data
symbols 0 and 1 from position QUIET_FIRST to 74 whose power R reaches the
reference of the rule (3/8 of the arming mean), and notes whether the lock was
dropped. Real frames are S1, S2 and two data symbols of random bits, back to
back at an rms of 400 LSB, with AWGN and with the flat fading of
model/channel.py. Quiet input follows a frame and its closing S1 and S2: zeros,
uniform noise of +-k LSB, or the AWGN of the transmission, which goes on after
the closing S2 at the same level. The script fails if a real frame without
fading or noise loses its lock, or if zeros, noise of +-20 or +-40 LSB, or AWGN
10 dB or more under the signal keep it.
Run from the top of the repository: python3 tests/units/psync/quiet_symbol.py [FRAMES]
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

SEED = 2025
FRAMES = 2000
CHUNK = 100
NUMBER = 0
RMS = 400.0
WEAK_RMS = 40.0
NOISES = (None, 30.0, 20.0, 10.0)
MODULATIONS = (fmt.MOD_QPSK, fmt.MOD_16QAM, fmt.MOD_64QAM)
# doppler in subcarrier spacings and K in dB; a K of -60 dB is Rayleigh fading
FADINGS = ((0.0, None), (0.08, 3.0), (0.08, -60.0))
QUIET = ("zeros", 2, 5, 10, 20, 40, 60, 80, "20 dB", "17 dB", "15 dB", "12 dB", "10 dB", "8 dB", "6 dB")
QUIET_SYMBOLS = 4
THREADS = 6


def random_symbol(rng, modulation):
    count = fmt.pairs_per_symbol(modulation)
    bits = rng.integers(0, 2, size=(count, 2))
    return transmitter.data_symbol_bins([(int(a), int(b)) for a, b in bits], modulation)


def saturate(air):
    return np.clip(np.rint(air.real), -2048, 2047) + 1j * np.clip(np.rint(air.imag), -2048, 2047)


def measure(stream):
    # per accepted S2: sample, loud samples of symbols 0 and 1 from QUIET_FIRST, lock dropped
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    results = []
    current = None
    for sample, value in enumerate(stream):
        counted = (channel.state == psync.LOCKED and channel.symbol <= 1
                   and channel.position >= psync.QUIET_FIRST)
        symbol = channel.symbol
        before = len(unit.events)
        unit.push((NUMBER << 24) | ((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF))
        # an accepted S2, not the release of a held frame at symbol 2
        taken = [event for event in unit.events[before:]
                 if event[1] in ("lock", "confirm", "provisional") and event[3:4] != ("verified",)]
        events = [event[1] for event in unit.events[before:]]
        if taken:
            current = [sample, 0, 0, False]
            results.append(current)
        elif current is not None:
            if counted:
                current[1 + symbol] += channel.power >= channel.reference
            # a frame first locked on the closing S2 can also be dropped by the guard test at symbol 2
            current[3] = current[3] or "quiet" in events or "expire" in events
    return results


def real_job(job):
    modulation, noise, fading, rms, index = job
    rng = np.random.default_rng([SEED, modulation, 0 if noise is None else int(noise), FADINGS.index(fading),
                                 int(rms), index])
    symbols = []
    for _ in range(CHUNK):
        symbols.extend([fmt.S1_BINS, fmt.S2_BINS, random_symbol(rng, modulation), random_symbol(rng, modulation)])
    samples = np.concatenate([transmitter.ofdm_symbol(bins, rms) for bins in symbols])
    doppler, k_factor = fading
    cfo = float(rng.uniform(-0.3, 0.3))
    snr = 200.0 if noise is None else noise
    air = chan.apply_channel(samples, len(samples) + fmt.SYMBOL_LEN, 0, snr, cfo, doppler, k_factor, rms,
                             seed=int(rng.integers(1 << 30)))
    return ("real", modulation, noise, fading, rms), measure(saturate(air)), CHUNK


def quiet_job(job):
    kind, index = job
    rng = np.random.default_rng([SEED, QUIET.index(kind), index])
    block = 6 + QUIET_SYMBOLS
    symbols = []
    for _ in range(CHUNK):
        symbols.extend([fmt.S1_BINS, fmt.S2_BINS, random_symbol(rng, fmt.MOD_64QAM), random_symbol(rng, fmt.MOD_64QAM),
                        fmt.S1_BINS, fmt.S2_BINS] + [None] * QUIET_SYMBOLS)
    samples = np.concatenate([transmitter.ofdm_symbol(bins, RMS) if bins is not None
                              else np.zeros(fmt.SYMBOL_LEN, dtype=complex) for bins in symbols])
    snr = float(kind.split()[0]) if isinstance(kind, str) and kind.endswith("dB") else 200.0
    air = saturate(chan.apply_channel(samples, len(samples), 0, snr, float(rng.uniform(-0.3, 0.3)), rms=RMS,
                                      seed=int(rng.integers(1 << 30))))
    if isinstance(kind, int):
        for start in range(6 * fmt.SYMBOL_LEN, len(air), block * fmt.SYMBOL_LEN):
            count = QUIET_SYMBOLS * fmt.SYMBOL_LEN
            air[start:start + count] = rng.integers(-kind, kind + 1, count) + 1j * rng.integers(-kind, kind + 1, count)
    # keep the closing S2 of each block, whose fall lies in the first quiet symbol
    results = [result for result in measure(air)
               if (result[0] // fmt.SYMBOL_LEN) % block == 6]
    return ("quiet", kind), results, CHUNK


def run(job):
    return real_job(job) if job[0] != "quiet" else quiet_job(job[1:])


def main(frames):
    chunks = (frames + CHUNK - 1) // CHUNK
    jobs = [(modulation, noise, fading, RMS, index) for modulation in MODULATIONS for noise in NOISES
            for fading in FADINGS for index in range(chunks)]
    jobs += [(fmt.MOD_QPSK, None, FADINGS[0], WEAK_RMS, index) for index in range(chunks)]
    jobs += [("quiet", kind, index) for kind in QUIET for index in range(max(1, chunks // 4))]
    with Pool(THREADS) as pool:
        done = pool.map(run, jobs)
    table = {}
    for key, results, count in done:
        entry = table.setdefault(key, [0, []])
        entry[0] += count
        entry[1].extend(results)

    failed = False
    print(f"{'input':28s} {'S2':>6s} {'taken':>6s} {'dropped':>7s} {'0 min':>6s} {'0 max':>6s} {'0 < 16':>6s} "
          f"{'1 min':>6s} {'1 max':>6s} {'1 < 16':>6s}")
    for key, (count, results) in table.items():
        if key[0] == "real":
            _, modulation, noise, (doppler, k_factor), rms = key
            fading = "flat" if k_factor is None else "Rayleigh" if k_factor < -20 else f"K {k_factor:.0f} dB"
            level = "none" if noise is None else f"{noise:.0f} dB"
            name = f"{fmt.MOD_NAMES[modulation]} {level} {fading}" + (f" rms {rms:.0f}" if rms != RMS else "")
        else:
            kind = key[1]
            name = "quiet " + (kind if isinstance(kind, str) else f"+-{kind} LSB")
        first = np.array([result[1] for result in results])
        second = np.array([result[2] for result in results])
        dropped = sum(result[3] for result in results)
        bound = psync.QUIET_BOUND
        print(f"{name:28s} {count:6d} {len(results):6d} {dropped:7d} {int(first.min()):6d} {int(first.max()):6d} "
              f"{int(np.sum(first < bound)):6d} {int(second.min()):6d} {int(second.max()):6d} "
              f"{int(np.sum(second < bound)):6d}")
        if key[0] == "real" and key[2] is None and key[3][1] is None and dropped:
            print(f"FAILED {name}: a real frame without noise or fading lost its lock")
            failed = True
        strong_noise = isinstance(key[1], str) and key[1].endswith("dB") and float(key[1].split()[0]) >= 10.0
        if key[0] == "quiet" and (key[1] in ("zeros", 20, 40) or strong_noise) and dropped != len(results):
            print(f"FAILED {name}: a quiet symbol kept the lock")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else FRAMES))
