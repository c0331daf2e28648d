#!/usr/bin/env python3
"""Frames of two transmissions in a row, delivered by the model chain.

One channel with every slot carries a transmission of one frame at an rms of
400 LSB and its closing S1 and S2, then GAP zero samples, then a second
transmission of two frames and its closing S1 and S2 at an rms of A LSB, each
transmission through its own AWGN and at its own frequency offset. For every
gap, level, noise, modulation and frequency step the script counts the
codewords delivered as sent and the other packets. It fails if a codeword is
lost or another packet comes at any gap and level.
Run from the top of the repository: python3 tests/units/psync/next_transmission.py [GAP_STEP]
"""
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import channel as chan  # noqa: E402
import format as fmt  # noqa: E402
import receiver  # noqa: E402
import transmitter  # noqa: E402

SEED = 4800
DATA_SYMBOLS = 13
LEAD = 60
FIRST_RMS = 400.0
LEVELS = (400.0, 200.0, 100.0, 50.0, 32.0)
NOISES = (None, 20.0)
MODULATIONS = (fmt.MOD_QPSK, fmt.MOD_16QAM, fmt.MOD_64QAM)
GAP_LAST = 300
GAP_STEP = 5
# frequency offsets of the two transmissions in subcarrier spacings, steps of 0 to 0.97 either way
OFFSETS = ((0.01, 0.01), (0.45, -0.45), (-0.4, 0.4), (-0.3, 0.3), (0.1, -0.2), (0.485, -0.485))
THREADS = 12


def transmission(seed, modulation, frames, rms, snr, first_sequence, cfo):
    plan = transmitter.ChannelPlan(0, modulation, DATA_SYMBOLS, frames, seed, first_sequence=first_sequence)
    samples, _, codewords = transmitter.transmit(plan, rms)
    air = chan.apply_channel(samples, len(samples), 0, snr, cfo, rms=rms, seed=seed + 7)
    return air, [codeword.payload for codeword in codewords]


def run(job):
    gap, rms, noise, modulation, offsets = job
    seed = SEED + 10 * gap + modulation + int(rms) * 1000
    snr = 200.0 if noise is None else noise
    first, sent_first = transmission(seed, modulation, 1, FIRST_RMS, snr, 0, offsets[0])
    second, sent_second = transmission(seed + 1, modulation, 2, rms, snr, len(sent_first), offsets[1])
    air = np.concatenate([np.zeros(LEAD), first, np.zeros(gap), second, np.zeros(8)])
    words, _ = chan.full_rate_stream({0: chan.quantize(air)})
    packets, _ = receiver.run_chain(words, (1, modulation, DATA_SYMBOLS))
    delivered = [(list(data), tuser) for data, tuser, _ in packets[0]]
    sent = [list(payload) for payload in sent_first + sent_second]
    good = sum(1 for payload in sent if (payload, 0) in delivered)
    other = sum(1 for data, tuser in delivered if tuser or data not in sent)
    return (rms, noise, modulation, offsets), gap, len(sent), good, other


def main(step):
    jobs = [(gap, rms, noise, modulation, offsets) for gap in range(0, GAP_LAST + 1, step) for rms in LEVELS
            for noise in NOISES for modulation in MODULATIONS for offsets in OFFSETS]
    with Pool(THREADS) as pool:
        done = pool.map(run, jobs)
    table = {}
    failed = False
    for key, gap, sent, good, other in done:
        entry = table.setdefault(key, [0, 0, 0, 0, []])
        entry[0] += 1
        entry[1] += sent
        entry[2] += good
        entry[3] += other
        if good != sent or other:
            entry[4].append(gap)
    print(f"{'rms':>4s} {'noise':>6s} {'data':6s} {'offsets':>12s} {'gaps':>5s} {'sent':>6s} {'as sent':>7s} "
          f"{'other':>6s}  failing gaps")
    for (rms, noise, modulation, offsets), (count, sent, good, other, gaps) in table.items():
        level = "none" if noise is None else f"{noise:.0f} dB"
        pair = f"{offsets[0]:+.2f} {offsets[1]:+.2f}"
        print(f"{rms:4.0f} {level:>6s} {fmt.MOD_NAMES[modulation]:6s} {pair:>12s} {count:5d} {sent:6d} {good:7d} "
              f"{other:6d}  {' '.join(str(gap) for gap in gaps)}")
        if gaps:
            print(f"FAILED rms {rms:.0f} LSB, noise {level}, {fmt.MOD_NAMES[modulation]}, offsets {pair}: gaps {gaps}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(int(sys.argv[1]) if len(sys.argv) > 1 else GAP_STEP))
