import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import channel as chan  # noqa: E402
import fft  # noqa: E402
import psync  # noqa: E402
import transmitter  # noqa: E402

SLOT_CYCLES = 16
SYMBOL_HALF = 37


def received(number, modulation, frame_len, frames, offset, snr_db, cfo, seed, rms=200.0):
    plan = transmitter.ChannelPlan(number, modulation, frame_len, frames, seed)
    samples, _, _ = transmitter.transmit(plan, rms=rms)
    length = offset + len(samples) + 40
    signal = chan.apply_channel(samples, length, offset, snr_db, cfo, rms=rms, seed=seed)
    return chan.quantize(signal)


def word(number, value, gap=0):
    return (gap << 27) | (number << 24) | ((int(value.real) & 0xFFF) << 12) | (int(value.imag) & 0xFFF)


def scenario(name):
    rng = np.random.default_rng(7)
    if name == "full":
        # one channel in every slot
        config = (0xFF, 0, 4 << 18)
        stream = received(3, 0, 4, 3, 60, 20.0, 0.3, 11)
        words = [word(3, value) for value in stream]
        arrival = [SLOT_CYCLES * index for index in range(len(words))]
        return words, arrival, config

    if name == "low":
        # 10 dB, where the frame is timed by the fall as often as by the rise
        config = (0xFF, 2 << 10, 3 << 30)
        stream = received(5, 2, 3, 3, 30, 10.0, -0.2, 304)
        words = [word(5, value) for value in stream]
        arrival = [SLOT_CYCLES * index for index in range(len(words))]
        return words, arrival, config

    if name == "aligned":
        # eight symbol-aligned channels fill the descriptor queue
        config = (0xFF, 0, sum(2 << (6 * number) for number in range(8)))
        streams = [received(number, 0, 2, 2, 40, 20.0, 0.05 * number - 0.2, 200 + number) for number in range(8)]
        words = [word(number, streams[number][index]) for index in range(len(streams[0])) for number in range(8)]
        arrival = [SLOT_CYCLES * index for index in range(len(words))]
        return words, arrival, config

    if name == "staggered":
        # odd channels half a symbol behind even ones, so that stage-one writes
        # of one channel meet the transform of another in the same slot
        config = (0xFF, 0, sum(2 << (6 * number) for number in range(8)))
        streams = [received(number, 0, 2, 2, 40 + (number % 2) * (SYMBOL_HALF), 20.0, 0.05 * number - 0.2,
                            600 + number) for number in range(8)]
        length = min(len(stream) for stream in streams)
        words = [word(number, streams[number][index]) for index in range(length) for number in range(8)]
        arrival = [SLOT_CYCLES * index for index in range(len(words))]
        return words, arrival, config

    # eight channels, channel 6 disabled, one gap, slack between words
    enable = 0xBF
    modulation = 0
    frame_len = 0
    streams = []
    for number in range(8):
        modulation |= (number % 3) << (2 * number)
        frame_len |= 3 << (6 * number)
        cfo = -0.3 + 0.6 * number / 7
        streams.append(received(number, number % 3, 3, 2, 20 + 9 * number, 20.0, cfo, 100 + number))
    length = min(len(stream) for stream in streams)
    words = []
    for index in range(length):
        for number in range(8):
            words.append(word(number, streams[number][index], gap=int(index == 420 and number == 0)))
    arrival = []
    cycle = 0
    for _ in words:
        arrival.append(cycle)
        cycle += SLOT_CYCLES + int(rng.integers(0, 3) == 0) * int(rng.integers(1, 20))
    return words, arrival, (enable, modulation, frame_len)


def expected(words, config):
    enable, modulation, frame_len = config
    unit = psync.Psync()
    window = {}
    st1 = []
    done = []
    jobs = []
    locks = [0]
    gaps = 0
    for data in words:
        unit.push(data, enable, modulation, frame_len)
        for slot, address, value in unit.st1:
            window[(slot, address)] = value
            st1.append((slot << 41) | (address << 32) | value)
        unit.st1.clear()
        for number, slot, valid, eq_valid, eq_mod, eq_first in unit.done:
            descriptor = (number << 10) | (slot << 8) | (valid << 4) | (eq_valid << 3) | (eq_mod << 1) | eq_first
            done.append(descriptor)
            memory = [window.get((slot, number * 64 + offset), 0) for offset in range(64)]
            result = fft.transform(memory)
            jobs.append((descriptor, result, (number << 3) | (slot << 1) | int(fft.guard_pass(result))))
        unit.done.clear()
        if unit.lock() != locks[-1]:
            locks.append(unit.lock())
        gaps += (data >> 27) & 1
    return st1, done, jobs, locks[1:], unit.events, gaps


def write(folder, name, values, digits):
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main(folder, name):
    os.makedirs(folder, exist_ok=True)
    words, arrival, config = scenario(name)
    st1, done, jobs, locks, events, gaps = expected(words, config)
    enable, modulation, frame_len = config
    write(folder, "words.hex", words, 7)
    write(folder, "arrival.hex", arrival, 8)
    sums = [value for value in st1 if not (value >> 37) & 1]
    differences = [value for value in st1 if (value >> 37) & 1]
    write(folder, "st1_sum.hex", sums or [0], 11)
    write(folder, "st1_diff.hex", differences or [0], 11)
    write(folder, "done.hex", done or [0], 4)
    write(folder, "job_desc.hex", [descriptor for descriptor, _, _ in jobs] or [0], 4)
    write(folder, "job_data.hex", [value for _, data, _ in jobs for value in data] or [0], 8)
    write(folder, "job_band.hex", [verdict for _, _, verdict in jobs] or [0], 2)
    write(folder, "locks.hex", locks or [0], 2)
    counts = [len(words), len(sums), len(differences), len(done), len(jobs), len(locks), gaps,
              enable, modulation, frame_len & 0xFFFFFF, frame_len >> 24]
    write(folder, "counts.hex", counts, 8)
    assert len(counts) == 11
    for event in events:
        print("model", name, *event)
    print(f"model {name}: {len(words)} words, {len(st1)} stage-one writes, {len(done)} symbols, "
          f"{len(locks)} lock changes, {gaps} gaps")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
