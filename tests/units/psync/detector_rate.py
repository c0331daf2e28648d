#!/usr/bin/env python3
"""Falls of the S2 detector of model/psync.py on noise and on data symbols.

The detector of the model (delay line of 32, leaky sums, level, high, keep,
strong, the run of 16, the arming mean, the keep run and the strong count) is
rendered in numpy on STREAMS streams side by side, without the derotation,
which a constant frequency offset does not change, so it is not bit-exact with
the model. Two sources are rendered:

- noise: Gaussian and uniform noise from the detector's floor to full scale;
- frames: frames of random data bits in the three modulations, each frame an
  S1, an S2 and D data symbols, at a data-symbol rms of 400 LSB without noise
  and with noise 20 dB under the signal. A solid fall from 40 samples before
  the end of an S2 to 40 after it belongs to that S2 and is left out.

Every other fall whose arming mean reaches MIN_POWER is counted by the keep run
and the strong count before it. A fall with a keep run of STEADY_MIN starts a
frame of a searching channel, and one with a strong count of STRONG_MIN also
restarts the frame of a locked channel and hands data symbols to the tracker at
once. Every fall with the keep run is run again through model/psync.py on its
own stream: noise must give no lock and no data symbol, and frames must lock
once, at their first S2. The script fails if a solid fall is found or a run
again fails. It also fails if the rendering gives no fall at all or an S2 does
not give exactly one solid fall, since it would then no longer follow the
model.
Run from the top of the repository:
python3 tests/units/psync/detector_rate.py noise|frames [BILLIONS]
"""
import os
import sys
from multiprocessing import Pool

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import format as fmt  # noqa: E402
import psync  # noqa: E402
import transmitter  # noqa: E402

SEED = 2029
STREAMS = 8000
LENGTH = 25_000
CHUNK = 1000
THREADS = 10
NOISES = (("gaussian", 16), ("gaussian", 24), ("gaussian", 200), ("gaussian", 1200), ("uniform", 20),
          ("uniform", 24), ("uniform", 64))
FRAMES = ((fmt.MOD_QPSK, 13, None), (fmt.MOD_16QAM, 7, None), (fmt.MOD_64QAM, 5, None),
          (fmt.MOD_QPSK, 13, 20.0), (fmt.MOD_16QAM, 7, 20.0), (fmt.MOD_64QAM, 5, 20.0))
RMS = 400.0
OWN_S2 = 40


def magnitude(re, im):
    re = np.abs(re)
    im = np.abs(im)
    return np.maximum(re, im) + (np.minimum(re, im) >> 2) + (np.minimum(re, im) >> 3)


def noise_chunks(rng, kind, level):
    while True:
        if kind == "gaussian":
            values = np.clip(np.rint(rng.normal(0.0, level / np.sqrt(2.0), (2, STREAMS, CHUNK))), -2048, 2047)
        else:
            values = rng.integers(-level, level + 1, (2, STREAMS, CHUNK))
        yield values.astype(np.int64)


def frame_chunks(rng, modulation, frame_len, snr):
    # one frame of every stream at a time, each with its own random data
    points = np.array([point for _, point in fmt.constellation(modulation)])
    data_k = [fmt.bin_of(k) for k in fmt.DATA_K]
    pilot_k = [fmt.bin_of(k) for k in fmt.PILOT_K]
    sync = np.concatenate([transmitter.ofdm_symbol(fmt.S1_BINS, RMS), transmitter.ofdm_symbol(fmt.S2_BINS, RMS)])
    scale = fmt.N * RMS / np.sqrt(len(fmt.USED_K))
    while True:
        bins = np.zeros((STREAMS, frame_len, fmt.N), complex)
        bins[:, :, data_k] = points[rng.integers(0, len(points), (STREAMS, frame_len, len(data_k)))]
        bins[:, :, pilot_k] = fmt.PILOT_VALUE
        body = np.fft.ifft(bins, axis=-1) * scale
        data = np.concatenate([body[..., -fmt.CP:], body], axis=-1).reshape(STREAMS, -1)
        air = np.concatenate([np.broadcast_to(sync, (STREAMS, len(sync))), data], axis=1)
        if snr is not None:
            sigma = RMS / np.sqrt(2 * 10 ** (snr / 10))
            air = air + sigma * (rng.standard_normal(air.shape) + 1j * rng.standard_normal(air.shape))
        values = np.stack([np.clip(np.rint(air.real), -2048, 2047), np.clip(np.rint(air.imag), -2048, 2047)])
        yield values.astype(np.int64)


def falls(job):
    source, number, index = job
    rng = np.random.default_rng([SEED, source == "frames", number, index])
    if source == "noise":
        chunks = noise_chunks(rng, *NOISES[number])
        frame_samples = 0
    else:
        chunks = frame_chunks(rng, *FRAMES[number])
        frame_samples = (fmt.SYNC_SYMBOLS + FRAMES[number][1]) * fmt.SYMBOL_LEN
    own_end = 2 * fmt.SYMBOL_LEN - 1
    delay_re = np.zeros((STREAMS, psync.HALF), np.int64)
    delay_im = np.zeros((STREAMS, psync.HALF), np.int64)
    corr_re = np.zeros(STREAMS, np.int64)
    corr_im = np.zeros(STREAMS, np.int64)
    power = np.zeros(STREAMS, np.int64)
    run = np.zeros(STREAMS, np.int64)
    arming = np.zeros(STREAMS, np.int64)
    steady = np.zeros(STREAMS, np.int64)
    strong = np.zeros(STREAMS, np.int64)
    found = []
    own_falls = own_solid = frames = 0
    sample = 0
    while sample < LENGTH:
        values = next(chunks)
        frames += 1
        for column in range(values.shape[2]):
            now_re = (values[0, :, column] * 8) >> 4
            now_im = (values[1, :, column] * 8) >> 4
            slot = sample % psync.HALF
            old_re = delay_re[:, slot].copy()
            old_im = delay_im[:, slot].copy()
            delay_re[:, slot] = now_re
            delay_im[:, slot] = now_im
            energy = (now_re * now_re + now_im * now_im + old_re * old_re + old_im * old_im) >> 1
            sample += 1
            if sample <= psync.HALF:
                power = energy
                continue
            corr_re += (now_re * old_re + now_im * old_im - corr_re) >> psync.LEAK_SHIFT
            corr_im += (now_im * old_re - now_re * old_im - corr_im) >> psync.LEAK_SHIFT
            power += (energy - power) >> psync.LEAK_SHIFT
            level = magnitude(corr_re, corr_im)
            high = 8 * level >= psync.HIGH_EIGHTHS * power
            keep = 8 * level >= psync.KEEP_EIGHTHS * power
            above = 8 * level >= psync.STRONG_EIGHTHS * power
            armed = run == psync.ARM_COUNT
            fall = armed & ~keep
            arming[run == 0] = 0
            arming += np.where(high & ~armed, power >> 4, 0)
            taken = fall & (arming >= psync.MIN_POWER)
            if frame_samples and abs((sample - 1) % frame_samples - own_end) <= OWN_S2:
                # a solid fall this close to the end of an S2 is its own
                own = taken & (steady >= psync.STEADY_MIN) & (strong >= psync.STRONG_MIN)
                own_solid += int(np.sum(own))
                taken &= ~own
            for stream in np.nonzero(taken)[0]:
                found.append((int(steady[stream]), int(strong[stream]), sample - 1, int(stream)))
            steady = np.where(keep, np.minimum(steady + 1, psync.STEADY_LIMIT), 0)
            strong = np.where(keep, np.minimum(strong + above, psync.STRONG_LIMIT), 0)
            run = np.where(fall | ~(high | armed), 0, np.where(high & ~armed, run + 1, run))
    return source, number, STREAMS * (sample - psync.HALF), found, STREAMS * frames, own_solid


def replay(job, fall):
    # the stream of the fall through model/psync.py on channel 3, configured as the frames were
    source, number, index = job
    steady, strong, sample, stream = fall
    rng = np.random.default_rng([SEED, source == "frames", number, index])
    chunks = noise_chunks(rng, *NOISES[number]) if source == "noise" else frame_chunks(rng, *FRAMES[number])
    values = np.zeros((2, 0), np.int64)
    while values.shape[1] < sample + 2 * fmt.SYMBOL_LEN:
        values = np.concatenate([values, next(chunks)[:, stream, :]], axis=1)
    modulation, frame_len = (fmt.MOD_16QAM, 7) if source == "noise" else FRAMES[number][:2]
    unit = psync.Psync()
    channel = unit.channels[3]
    seen = []
    for position, (i, q) in enumerate(values.T.tolist()):
        armed = channel.run == psync.ARM_COUNT
        before = (channel.steady, channel.strong)
        unit.push((3 << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF), 1 << 3, modulation << 6, frame_len << 18)
        if armed and channel.run == 0 and abs(position - sample) <= 2:
            seen.append(before)
    data = sum(1 for done in unit.done if done[3])
    locks = [event for event in unit.events if event[1] == "lock"]
    near = [event[:2] for event in unit.events if abs(event[0] - sample) <= 2 and event[1] != "gap"]
    # noise must neither lock nor hand over a data symbol, and frames lock once, at the first S2
    good = not locks and not data if source == "noise" else len(locks) == 1 and locks[0][0] < sample - 2
    fall = f"a fall with keep run {seen[0][0]} and strong {seen[0][1]}" if seen else "no fall"
    print(f"replay {name(source, number)}, job {index}, stream {stream}, fall at {sample} (keep run {steady}, "
          f"strong {strong}): model {fall} and {near or 'no event'} there, {len(locks)} locks, {data} data symbols"
          + ("" if good else "  FAILED"))
    return good


def name(source, number):
    if source == "noise":
        kind, level = NOISES[number]
        return f"{kind} {'rms' if kind == 'gaussian' else '+-'}{level}"
    modulation, frame_len, snr = FRAMES[number]
    return f"{fmt.MOD_NAMES[modulation]} D {frame_len} {'no noise' if snr is None else f'{snr:.0f} dB'}"


def main(source, billions):
    kinds = len(NOISES) if source == "noise" else len(FRAMES)
    rounds = max(1, round(billions * 1e9 / (kinds * STREAMS * LENGTH)))
    jobs = [(source, number, index) for index in range(rounds) for number in range(kinds)]
    with Pool(THREADS) as pool:
        results = pool.map(falls, jobs)
    table = {}
    replays = [(job, fall) for job, result in zip(jobs, results) for fall in result[3] if fall[0] >= psync.STEADY_MIN]
    for _, number, count, found, own_count, own_solid in results:
        entry = table.setdefault(number, [0, [], 0, 0])
        entry[0] += count
        entry[1].extend(found)
        entry[2] += own_count
        entry[3] += own_solid
    print(f"{'source':24s} {'samples':>16s} {'falls':>6s} {'keep run >= ' + str(psync.STEADY_MIN):>16s} "
          f"{'solid':>6s} {'most strong':>11s}" + (f" {'S2':>9s} {'solid S2':>9s}" if source == "frames" else ""))
    total = 0
    every = []
    lost = []
    for number in sorted(table):
        count, found, own_count, own_solid = table[number]
        steady = sum(1 for run, *_ in found if run >= psync.STEADY_MIN)
        solid = sum(1 for run, strong, *_ in found if run >= psync.STEADY_MIN and strong >= psync.STRONG_MIN)
        most = max((strong for _, strong, *_ in found), default=0)
        print(f"{name(source, number):24s} {count:16,d} {len(found):6d} {steady:16d} {solid:6d} {most:11d}"
              + (f" {own_count:9d} {own_solid:9d}" if source == "frames" else ""))
        # every S2 at the stated levels gives one solid fall, or the rendering no longer follows the model
        if source == "frames" and own_solid != own_count:
            lost.append(name(source, number))
        total += count
        every.extend(found)
    steady = sum(1 for run, *_ in every if run >= psync.STEADY_MIN)
    solid = sum(1 for run, strong, *_ in every if run >= psync.STEADY_MIN and strong >= psync.STRONG_MIN)
    print(f"all: {total:,d} samples, {len(every)} falls, {steady} with a keep run of {psync.STEADY_MIN} or more, "
          f"{solid} of them solid")
    counts = np.bincount([strong for _, strong, *_ in every], minlength=psync.STRONG_LIMIT + 1)
    print("falls by strong count: " + " ".join(f"{value}:{int(counts[value])}" for value in range(len(counts))
                                              if counts[value]))
    wrong = 0
    for job, fall in replays:
        wrong += not replay(job, fall)
    if wrong:
        print(f"FAILED: {wrong} of {len(replays)} falls with a keep run of {psync.STEADY_MIN} gave a lock or a "
              f"restart in the model")
        return 1
    if not every:
        print("FAILED: no fall at all")
        return 1
    if lost:
        print("FAILED: not every S2 gave one solid fall in " + ", ".join(lost))
        return 1
    if solid:
        print(f"FAILED: {solid} solid falls")
        return 1
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2 or sys.argv[1] not in ("noise", "frames"):
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], float(sys.argv[2]) if len(sys.argv) > 2 else 12.0))
