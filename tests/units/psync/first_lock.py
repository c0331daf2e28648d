#!/usr/bin/env python3
"""First locks of model/psync.py on single S2, solid or provisional.

Each trial starts a searching channel on LEAD samples of its own noise (zeros
without noise), then S1, S2 and four data symbols of random bits at a random
offset of up to 0.3 subcarrier, with AWGN and with the flat fading of
model/channel.py. The script counts the trials whose S2 gives a fall with the
arming power, the solid S2 that lock at once and the provisional frames that
lock when the guard test of data symbols 0 and 1 passes, the frames that the
test drops, the falls turned down
because the keep run before them was short, and the shortest keep run of a
lock. It fails if the frame of an S2 without noise or fading, or with noise 20
dB or more under the signal and no fading, at 400 or at 32 LSB, is not locked.
Run from the top of the repository: python3 tests/units/psync/first_lock.py [TRIALS]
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

SEED = 2028
TRIALS = 2000
CHUNK = 100
LEAD = 150
NUMBER = 0
NOISES = (None, 30.0, 20.0, 16.0, 14.0, 12.0, 10.0)
# doppler in subcarrier spacings and K in dB; a K of -60 dB is Rayleigh fading
FADINGS = ((0.0, None), (0.08, 3.0), (0.08, -60.0))
LEVELS = (400.0, 32.0)
THREADS = 12


def random_symbol(rng):
    bits = rng.integers(0, 2, size=(fmt.pairs_per_symbol(fmt.MOD_64QAM), 2))
    return transmitter.data_symbol_bins([(int(a), int(b)) for a, b in bits], fmt.MOD_64QAM)


def trial(rng, noise, fading, rms):
    symbols = [fmt.S1_BINS, fmt.S2_BINS] + [random_symbol(rng) for _ in range(4)]
    samples = np.concatenate([transmitter.ofdm_symbol(bins, rms) for bins in symbols])
    doppler, k_factor = fading
    snr = 200.0 if noise is None else noise
    air = chan.apply_channel(samples, LEAD + len(samples), LEAD, snr, float(rng.uniform(-0.3, 0.3)), doppler,
                             k_factor, rms, seed=int(rng.integers(1 << 30)))
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    falls = 0
    steady_at_lock = None
    outcome = None
    # a fade can lift a peak over full scale, which the converter clips
    air = np.clip(np.rint(air.real), -2048, 2047) + 1j * np.clip(np.rint(air.imag), -2048, 2047)
    for value in air:
        armed = channel.run == psync.ARM_COUNT
        steady = channel.steady
        before = len(unit.events)
        unit.push((NUMBER << 24) | ((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF))
        if armed and channel.run == 0 and channel.arming >= psync.MIN_POWER:
            falls += 1
        # a frame is held until the guard test, solid or not
        for event in unit.events[before:]:
            if outcome is None and event[1] in ("lock", "provisional"):
                steady_at_lock = steady
                outcome = "held solid" if event[1] == "lock" else "provisional"
            elif outcome in ("held solid", "provisional") and event[1] in ("lock", "verified", "expire"):
                if event[1] == "expire":
                    outcome = "dropped"
                else:
                    outcome = "solid" if outcome == "held solid" else "verified"
        if outcome in ("solid", "verified", "dropped"):
            break
    return falls > 0, steady_at_lock, outcome


def run(job):
    noise, fading, rms, index = job
    rng = np.random.default_rng([SEED, 0 if noise is None else int(noise), FADINGS.index(fading), int(rms), index])
    results = [trial(rng, noise, fading, rms) for _ in range(CHUNK)]
    return (noise, fading, rms), results


def main(trials):
    chunks = -(-trials // CHUNK)
    jobs = [(noise, fading, rms, index) for rms in LEVELS for noise in NOISES for fading in FADINGS
            for index in range(chunks)]
    with Pool(THREADS) as pool:
        done = pool.map(run, jobs)
    table = {}
    for key, results in done:
        table.setdefault(key, []).extend(results)

    failed = False
    print(f"{'rms':>4s} {'noise':>6s} {'fading':10s} {'trials':>6s} {'falls':>6s} {'solid':>6s} {'verified':>8s} "
          f"{'dropped':>7s} {'turned down':>11s} {'least keep run':>14s}")
    for (noise, fading, rms), results in table.items():
        level = "none" if noise is None else f"{noise:.0f} dB"
        name = "none" if fading[1] is None else "Rayleigh" if fading[1] < -20 else f"K {fading[1]:.0f} dB"
        falls = sum(1 for fell, _, _ in results if fell)
        taken = [steady for _, steady, _ in results if steady is not None]
        count = {kind: sum(1 for _, _, outcome in results if outcome == kind) for kind in ("solid", "verified", "dropped")}
        down = sum(1 for fell, steady, _ in results if fell and steady is None)
        least = min(taken) if taken else 0
        print(f"{rms:4.0f} {level:>6s} {name:10s} {len(results):6d} {falls:6d} {count['solid']:6d} "
              f"{count['verified']:8d} {count['dropped']:7d} {down:11d} {least:14d}")
        locked = count["solid"] + count["verified"]
        if (noise is None or noise >= 20) and fading[1] is None and locked != len(results):
            print(f"FAILED rms {rms:.0f} LSB, noise {level}, no fading: {len(results) - locked} frames not locked")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else TRIALS))
