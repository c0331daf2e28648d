#!/usr/bin/env python3
"""Frames delivered by the model chain on weak lanes.

One channel with every slot carries runs of 16 frames of 13 data symbols, one
or more codewords each, and the closing S1 and S2, at a data-symbol rms of A
LSB through AWGN, with a lead of zeros. For each level, noise and modulation
the script counts the codewords delivered as sent, those delivered with tuser
set, and the S2 that a locked channel missed. It fails if a frame is lost at
or above MINIMUM_RMS without noise or at 20 dB or more.
Run from the top of the repository: python3 tests/units/psync/weak_lanes.py [RUNS]
"""
import os
import sys
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import channel as chan  # noqa: E402
import format as fmt  # noqa: E402
import receiver  # noqa: E402
import transmitter  # noqa: E402

SEED = 4500
RUNS = 12
FRAMES = 16
DATA_SYMBOLS = 13
LEAD = 60
LEVELS = (24.0, 26.0, 28.0, 30.0, 32.0, 34.0, 36.0, 40.0, 44.0)
NOISES = (None, 30.0, 20.0, 10.0)
MODULATIONS = (fmt.MOD_QPSK, fmt.MOD_16QAM, fmt.MOD_64QAM)
MINIMUM_RMS = 32.0
THREADS = 6


def run(job):
    rms, noise, modulation, index = job
    seed = SEED + 1000 * index + 10 * modulation + (0 if noise is None else int(noise))
    plan = transmitter.ChannelPlan(0, modulation, DATA_SYMBOLS, FRAMES, seed)
    samples, _, codewords = transmitter.transmit(plan, rms)
    length = LEAD + len(samples) + 8
    snr = 200.0 if noise is None else noise
    air = chan.quantize(chan.apply_channel(samples, length, LEAD, snr, 0.01, rms=rms, seed=seed + 7))
    words, _ = chan.full_rate_stream({0: air})
    packets, events = receiver.run_chain(words, (1, modulation, DATA_SYMBOLS))
    delivered = packets[0]
    good = sum(1 for codeword in codewords
               if any(list(data) == list(codeword.payload) and not tuser for data, tuser, _ in delivered))
    flagged = sum(1 for _, tuser, _ in delivered if tuser)
    misses = sum(1 for event in events if event[1] == "miss")
    return (rms, noise, modulation), len(codewords), good, flagged, misses


def main(runs):
    jobs = [(rms, noise, modulation, index) for rms in LEVELS for noise in NOISES for modulation in MODULATIONS
            for index in range(runs)]
    with Pool(THREADS) as pool:
        done = pool.map(run, jobs)
    table = {}
    for key, sent, good, flagged, misses in done:
        entry = table.setdefault(key, [0, 0, 0, 0, 0])
        entry[0] += 1
        entry[1] += sent
        entry[2] += good
        entry[3] += flagged
        entry[4] += misses
    failed = False
    print(f"{'rms':>4s} {'noise':>6s} {'data':6s} {'runs':>5s} {'sent':>6s} {'as sent':>7s} {'tuser':>6s} {'missed S2':>9s}")
    for (rms, noise, modulation), (count, sent, good, flagged, misses) in table.items():
        level = "none" if noise is None else f"{noise:.0f} dB"
        print(f"{rms:4.0f} {level:>6s} {fmt.MOD_NAMES[modulation]:6s} {count:5d} {sent:6d} {good:7d} {flagged:6d} "
              f"{misses:9d}")
        if rms >= MINIMUM_RMS and (noise is None or noise >= 20.0) and good != sent:
            print(f"FAILED rms {rms:.0f} LSB, noise {level}, {fmt.MOD_NAMES[modulation]}: {sent - good} codewords lost")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else RUNS))
