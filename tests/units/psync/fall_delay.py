#!/usr/bin/env python3
"""Where the S2 run of model/psync.py starts and falls, on random data.

One channel carries frames of S1, S2 and two data symbols of uniformly random
bits, back to back, at each modulation and noise level, and then frames of the
transmitter with one codeword each (13, 7 and 5 data symbols), without noise,
as the cases send them. For every S2 the
script notes the sample at which the high run began (position in S2) and the
sample of the fall (position in the first data symbol), and the position that
the rise gives to the fall sample (samples since the rise less 38), which is
what the frame tracker compares with its window. Run from the top of the
repository: python3 tests/units/psync/fall_delay.py [FRAMES]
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

SEED = 2024
FRAMES = 4000
CHUNK = 100
NUMBER = 0
RMS = 400.0
SNRS = (None, 30.0, 20.0, 10.0)
MODULATIONS = (fmt.MOD_QPSK, fmt.MOD_16QAM, fmt.MOD_64QAM)
# frame lengths of one codeword, and the frames of the transmitter in a chunk
CODEWORD_FRAME = {fmt.MOD_QPSK: 13, fmt.MOD_16QAM: 7, fmt.MOD_64QAM: 5}
FRAMED = "frames"
RISE_FIRST = fmt.SYMBOL_LEN - psync.RISE_POSITION


def random_symbol(rng, modulation):
    count = fmt.pairs_per_symbol(modulation)
    bits = rng.integers(0, 2, size=(count, 2))
    return transmitter.data_symbol_bins([(int(a), int(b)) for a, b in bits], modulation)


def chunk(job):
    modulation, snr, index = job
    framed = snr == FRAMED
    rng = np.random.default_rng([SEED, modulation, 1 if framed else 0 if snr is None else int(snr), index])
    if framed:
        frame_len = CODEWORD_FRAME[modulation]
        plan = transmitter.ChannelPlan(NUMBER, modulation, frame_len, CHUNK, int(rng.integers(1 << 30)))
        samples, _, _ = transmitter.transmit(plan, RMS)
    else:
        frame_len = 2
        symbols = []
        for _ in range(CHUNK):
            symbols.extend([fmt.S1_BINS, fmt.S2_BINS, random_symbol(rng, modulation), random_symbol(rng, modulation)])
        samples = np.concatenate([transmitter.ofdm_symbol(bins, RMS) for bins in symbols])
    cfo = float(rng.uniform(-0.3, 0.3))
    length = len(samples) + fmt.SYMBOL_LEN
    noise = 200.0 if snr is None or framed else snr
    air = chan.apply_channel(samples, length, 0, noise, cfo, rms=RMS, seed=int(rng.integers(1 << 30)))
    stream = chan.quantize(air)
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    frame = (frame_len + 2) * fmt.SYMBOL_LEN
    results = []
    extra = 0
    seen = set()
    rise_at = None
    for sample, value in enumerate(stream):
        armed = channel.run == psync.ARM_COUNT
        unit.push((NUMBER << 24) | ((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF))
        if channel.since_rise == 0 and channel.run == 1:
            rise_at = sample
        if armed and channel.run == 0:
            # the fall, taken for the S2 whose end is nearest
            s2 = int(round((sample - 2 * fmt.SYMBOL_LEN) / frame)) * frame + fmt.SYMBOL_LEN
            fall = sample - (s2 + fmt.SYMBOL_LEN)
            rise = rise_at - s2 if rise_at is not None else None
            # a second fall of the same S2, or one far from any S2 end, is a false arm in the data
            if s2 in seen or not -fmt.SYMBOL_LEN < fall < fmt.SYMBOL_LEN:
                extra += 1
                continue
            seen.add(s2)
            results.append((fall, rise, channel.since_rise - RISE_FIRST))
    # the transmitter closes its frames with one more S1 and S2
    return modulation, snr, results, CHUNK + int(framed), extra


def main(frames):
    jobs = [(modulation, snr, index) for modulation in MODULATIONS for snr in SNRS + (FRAMED,)
            for index in range((frames + CHUNK - 1) // CHUNK)]
    with Pool(min(12, os.cpu_count() or 1)) as pool:
        done = pool.map(chunk, jobs)
    table = {}
    for modulation, snr, results, count, extra in done:
        entry = table.setdefault((modulation, snr), [0, [], 0])
        entry[0] += count
        entry[1].extend(results)
        entry[2] += extra
    largest = -99
    print(f"{'data':6s} {'SNR':>6s} {'S2':>6s} {'falls':>6s} {'rise 37/38':>10s} {'fall >12':>8s} "
          f"{'fall 99.9%':>10s} {'fall max':>8s} {'by rise max':>11s} {'false':>5s}")
    for (modulation, snr), (count, results, extra) in table.items():
        falls = np.array([fall for fall, _, _ in results])
        rises = [rise for _, rise, _ in results]
        timed = np.array([timed for _, _, timed in results])
        usual = sum(1 for rise in rises if rise in (37, 38))
        name = fmt.MOD_NAMES[modulation]
        level = "none" if snr is None else snr if snr == FRAMED else f"{snr:.0f} dB"
        print(f"{name:6s} {level:>6s} {count:6d} {len(results):6d} {usual:10d} {int(np.sum(falls > 12)):8d} "
              f"{float(np.percentile(falls, 99.9)):10.1f} {int(falls.max()):8d} {int(timed.max()):11d} {extra:5d}")
        histogram = np.bincount(np.clip(falls, 0, None))
        print("       fall positions: " + ", ".join(f"{position}: {histogram[position]}"
                                                      for position in range(len(histogram)) if histogram[position]))
        largest = max(largest, int(falls.max()), int(timed.max()))
    print(f"FIGURE fall_delay_max {largest}")


if __name__ == "__main__":
    main(int(sys.argv[1]) if len(sys.argv) > 1 else FRAMES)
