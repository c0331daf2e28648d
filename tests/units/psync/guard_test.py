#!/usr/bin/env python3
"""The FFT's guard test of model/fft.py on noise and on data symbols.

A transformed slot passes when its 14 guard bins (DC and 26 to 38) sum in
magnitude to less than 1/8 of its 50 used bins. Three measurements:

- rendered noise: white complex Gaussian bins, as the FFT of white noise of any
  distribution gives them, with the magnitude of the model, RENDERED slots;
- model noise: Gaussian and uniform noise through stage one of model/psync.py
  (a channel held locked) and model/fft.py, so with every rounding;
- model frames: data symbols 0 and 1 after the first S2 of a transmission of
  random codewords, 64-QAM, with AWGN, flat fading and a random frequency
  offset of up to +-0.5 spacing, through model/psync.py as it locks.

It prints the guard ratio (guard mean over used mean) and the share of slots
that pass. It fails if a data symbol without fading at 20 dB or more fails,
or if the rendered noise passes more often than once in 10^4 slots.
Run from the top of the repository: python3 tests/units/psync/guard_test.py
"""
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import channel as chan  # noqa: E402
import fft  # noqa: E402
import format as fmt  # noqa: E402
import psync  # noqa: E402
import transmitter  # noqa: E402

SEED = 2030
THREADS = 10
RENDERED = 20_000_000
BATCH = 500_000
NOISE_SYMBOLS = 2000
NOISES = (("gaussian", 16), ("gaussian", 200), ("uniform", 20), ("uniform", 512))
TRIALS = 200
FRAMES = ((None, None), (20.0, None), (10.0, None), (6.0, None), (20.0, (0.08, 3.0)), (20.0, (0.08, -60.0)),
          (10.0, (0.08, -60.0)))
GUARD = list(fft.GUARD_BINS)
USED = [index for index in range(fmt.N) if index not in fft.GUARD_BINS]


def rendered(index):
    rng = np.random.default_rng([SEED, 0, index])
    parts = np.abs(np.rint(rng.normal(0.0, 1000.0, (BATCH, fmt.N, 2)))).astype(np.int64)
    high = parts.max(axis=2)
    low = parts.min(axis=2)
    magnitude = high + (low >> 2) + (low >> 3)
    guard = magnitude[:, GUARD].sum(axis=1)
    used = magnitude[:, USED].sum(axis=1)
    return int(np.sum((guard << fft.GUARD_SHIFT) < used)), np.min(guard * len(USED) / (used * len(GUARD)))


def slot_ratios(unit):
    # guard ratio and verdict of each slot that the channel completed
    found = []
    for number, slot, passed in unit.verdicts:
        words = unit.window[number]
        result = fft.transform(words)
        guard = sum(fft.magnitude(result[offset]) for offset in range(fmt.N) if fft.bitrev6(offset) in fft.GUARD_BINS)
        used = sum(fft.magnitude(result[offset]) for offset in range(fmt.N)) - guard
        found.append((guard * len(USED) / max(used * len(GUARD), 1), passed))
    unit.verdicts.clear()
    return found


def model_noise(job):
    kind, level, index = job
    rng = np.random.default_rng([SEED, 1, level, index])
    count = NOISE_SYMBOLS // 4 * fmt.SYMBOL_LEN + 100
    if kind == "gaussian":
        values = np.clip(np.rint(rng.normal(0.0, level / np.sqrt(2.0), (count, 2))), -2048, 2047).astype(int)
    else:
        values = rng.integers(-level, level + 1, (count, 2))
    unit = psync.Psync()
    channel = unit.channels[0]
    found = []
    for position, (i, q) in enumerate(values.tolist()):
        if position == 100:
            # held locked through the stream, so that every symbol is transformed
            channel.state = psync.LOCKED
            channel.position = 0
            channel.symbol = 0
            channel.frame_len = 63
            channel.held = False
        if channel.symbol >= 60:
            channel.symbol = 0
        unit.push(((i & 0xFFF) << 12) | (q & 0xFFF), 0xFF, 0, 63)
        found += slot_ratios(unit)
        del unit.done[:], unit.st1[:], unit.events[:]
    return (kind, level), found


def model_frames(job):
    snr, fading, index = job
    rng = np.random.default_rng([SEED, 2, 0 if snr is None else int(snr), 0 if fading is None else 1 + int(fading[1] < 0),
                                 index])
    found = []
    for _ in range(TRIALS // 4):
        plan = transmitter.ChannelPlan(0, fmt.MOD_64QAM, 5, 1, int(rng.integers(1 << 30)))
        samples, _, _ = transmitter.transmit(plan, 400.0)
        length = 60 + len(samples) + 20
        doppler, k_factor = fading if fading is not None else (0.0, None)
        air = chan.apply_channel(samples, length, 60, 200.0 if snr is None else snr, float(rng.uniform(-0.5, 0.5)),
                                 doppler, k_factor, 400.0, seed=int(rng.integers(1 << 30)))
        air = np.clip(np.rint(air.real), -2048, 2047) + 1j * np.clip(np.rint(air.imag), -2048, 2047)
        unit = psync.Psync()
        ratios = []
        for value in air:
            unit.push(((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF), 0xFF, 2, 5)
            ratios += slot_ratios(unit)
        # data symbols 0 and 1 of the first frame locked
        found += ratios[:2]
    return (snr, fading), found


def main():
    with Pool(THREADS) as pool:
        rendered_results = pool.map(rendered, range(RENDERED // BATCH))
        noise_results = pool.map(model_noise, [(kind, level, index) for kind, level in NOISES for index in range(4)])
        frame_results = pool.map(model_frames, [(snr, fading, index) for snr, fading in FRAMES for index in range(4)])
    failed = False
    passes = sum(count for count, _ in rendered_results)
    least = min(value for _, value in rendered_results)
    print(f"rendered white noise: {RENDERED:,d} slots, {passes} pass (once in {RENDERED / max(passes, 1):,.0f}), "
          f"least guard ratio {least:.3f}")
    if passes * 10_000 > RENDERED:
        print("FAILED: white noise passes the guard test too often")
        failed = True
    print(f"{'input':28s} {'slots':>6s} {'pass':>6s} {'ratio median':>12s} {'ratio max':>9s} {'ratio min':>9s}")
    table = {}
    for key, found in noise_results + frame_results:
        table.setdefault(key, []).extend(found)
    for key, found in table.items():
        ratios = np.array([ratio for ratio, _ in found])
        passed = sum(1 for _, verdict in found if verdict)
        if isinstance(key[0], str):
            name = f"{key[0]} {'rms' if key[0] == 'gaussian' else '+-'}{key[1]}"
        else:
            snr, fading = key
            name = ("no noise" if snr is None else f"{snr:.0f} dB") + (
                "" if fading is None else ", Rayleigh" if fading[1] < -20 else f", K {fading[1]:.0f} dB")
        print(f"{name:28s} {len(found):6d} {passed:6d} {np.median(ratios):12.3f} {ratios.max():9.3f} "
              f"{ratios.min():9.3f}")
        if not isinstance(key[0], str) and key[1] is None and (key[0] is None or key[0] >= 20) \
                and passed != len(found):
            print(f"FAILED: {len(found) - passed} data symbols of {name} fail the guard test")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
