#!/usr/bin/env python3
import copy
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import channel as chan  # noqa: E402
import format as fmt  # noqa: E402
import psync  # noqa: E402
import transmitter  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "psync_unit")
HEADER = "// written by tests/units/psync/stimulus.py"
SEED = 21
SAMPLE_MAX = 2047

ENABLE = 0xFF
MODULATION = sum((number % 3) << (2 * number) for number in range(8))
FRAME_LEN = sum(3 << (6 * number) for number in range(8))
DATA_SYMBOLS = 3
RULES_RMS = 400.0
WEAK_RMS = 32.0
GAP = 28
VERDICT_DELAY = 4
LONE_SNR = 10.0
LONE_SEED = 54
LONE_NOISE = 400
STEP = 0.97

# full-scale and least-significant corners, each held for a run of samples
CORNERS = [
    (2047, 2047), (-2048, -2048), (-2048, 2047), (2047, -2048),
    (0, 0), (1, -1), (-1, 1), (-2048, 0), (0, 2047),
]


def word(number, i, q, gap=0):
    return (gap << 27) | (int(number) << 24) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


def symbols_samples(symbols, rms=RULES_RMS):
    return np.concatenate([transmitter.ofdm_symbol(bins, rms) for bins in symbols])


def random_symbol(rng, modulation=fmt.MOD_64QAM):
    bits = rng.integers(0, 2, size=(fmt.pairs_per_symbol(modulation), 2))
    return transmitter.data_symbol_bins([(int(a), int(b)) for a, b in bits], modulation)


def frames(rng, count, first=None):
    # frames of S1, S2 and random data, the first data symbol given if first is set, and the
    # closing S1 and S2
    symbols = []
    for _ in range(count):
        symbols.extend([fmt.S1_BINS, fmt.S2_BINS])
        symbols.extend([first if first is not None else random_symbol(rng)]
                       + [random_symbol(rng) for _ in range(DATA_SYMBOLS - 1)])
    return symbols + [fmt.S1_BINS, fmt.S2_BINS]


def burst(symbols):
    # data symbol 1 of the first frame replaced by a burst on four odd subcarriers
    return symbols[:3] + [transmitter.burst_bins()] + symbols[4:]


def late_symbol(rng):
    # a data symbol after which the S2 run falls late, past position 12 of the symbol, with no
    # noise; the rise times it, which a window of 12 samples did not
    unit = psync.Psync()
    lead = chan.quantize(symbols_samples([random_symbol(rng), fmt.S1_BINS, fmt.S2_BINS]))
    for value in lead:
        unit.push(word(0, value.real, value.imag))
    while True:
        symbol = random_symbol(rng)
        trial = copy.deepcopy(unit)
        channel = trial.channels[0]
        for position, value in enumerate(chan.quantize(symbols_samples([symbol]))):
            armed = channel.run == psync.ARM_COUNT
            trial.push(word(0, value.real, value.imag))
            if armed and channel.run == 0:
                break
        if 13 <= position <= psync.FALL_LAST - 8:
            return symbol, position


def noise(rng, count):
    return rng.integers(-SAMPLE_MAX - 1, SAMPLE_MAX + 1, size=(count, 2))


def received(number, cfo, seed):
    plan = transmitter.ChannelPlan(number, 0, 3, 2, seed)
    samples, _, _ = transmitter.transmit(plan)
    length = len(samples) + 80
    return chan.quantize(chan.apply_channel(samples, length, 40, 25.0, cfo, seed=seed))


def stream(rng):
    words = []

    # random full-range samples on every channel
    for _ in range(80):
        for number in range(8):
            i, q = noise(rng, 1)[0]
            words.append(word(number, i, q))

    # corners, rotated over the channels, every other sample of the odd channels complemented
    for corner_index in range(len(CORNERS)):
        for round_index in range(24):
            for number in range(8):
                i, q = CORNERS[(corner_index + number) % len(CORNERS)]
                if round_index % 2 and number % 2:
                    i, q = -i - 1, -q - 1
                words.append(word(number, i, q))

    # small random values, where the leak shifts round negative sums
    for _ in range(40):
        for number in rng.permutation(8):
            i, q = rng.integers(-8, 8, size=2)
            words.append(word(number, i, q))

    # a gap word leaves every delay line untrusted, then random again
    for round_index in range(60):
        for number in range(8):
            i, q = noise(rng, 1)[0]
            words.append(word(number, i, q, gap=int(round_index == 20 and number == 2)))

    # two channels lock to a frame and take a frequency estimate, channel 0 is noise
    lock_4 = received(4, 0.3, 41)
    lock_1 = received(1, -0.2, 42)
    for index in range(min(len(lock_4), len(lock_1))):
        words.append(word(4, lock_4[index].real, lock_4[index].imag))
        words.append(word(1, lock_1[index].real, lock_1[index].imag))
        i, q = noise(rng, 1)[0] // 8
        words.append(word(0, i, q))
    return words


def rules(rng):
    # Eight channels from a gap word on, each with its own delay line and frames of three data
    # symbols at an rms of 400 LSB unless said:
    #   0: 150 zero samples, two frames with a burst for data symbol 1 of the first, the closing
    #      sync symbols and zeros (minimum power, aligned correlation)
    #   2: the same with uniform noise of +-3 LSB for the zeros (minimum power)
    #   3: two frames whose first data symbols make the S2 fall late (window timed by the rise),
    #      then a lone S1 and S2 at 10 dB and loud noise (provisional frame dropped)
    #   5: three frames at an rms of 80 LSB and 20 dB, which must lock (minimum power), then a lone
    #      clean S1 and S2 and loud noise (solid frame dropped)
    #   6: three frames, disabled after the first S2 and enabled again after the second (enable)
    #   7: three frames, disabled until after the first S2 (enable)
    #   1: two frames through AWGN 12 dB under the signal, which goes on after the closing S2, and
    #      28 samples later a transmission of one frame (quiet symbol, provisional frame, an S2 that is
    #      not solid)
    #   4: two frames at an rms of 32 LSB, the least that keeps every frame, and 28 samples after
    #      their closing S2 a transmission of one frame 0.97 spacing higher, then zeros (minimum power,
    #      new transmission)
    # Each ends with zeros or noise long enough for the lock to be lost after the closing S2.
    lead = 150
    tail = 500
    late, fall = late_symbol(rng)
    streams = {
        0: np.concatenate([np.zeros(lead), chan.quantize(symbols_samples(burst(frames(rng, 2)))), np.zeros(tail)]),
        2: np.concatenate([rng.integers(-3, 4, lead) + 1j * rng.integers(-3, 4, lead),
                           chan.quantize(symbols_samples(frames(rng, 2))),
                           rng.integers(-3, 4, tail) + 1j * rng.integers(-3, 4, tail)]),
        3: np.concatenate([chan.quantize(symbols_samples([random_symbol(rng)] + frames(rng, 2, late))),
                           np.zeros(tail)]),
        6: np.concatenate([np.zeros(lead), chan.quantize(symbols_samples(frames(rng, 3))), np.zeros(tail)]),
        7: np.concatenate([np.zeros(lead), chan.quantize(symbols_samples(frames(rng, 3))), np.zeros(tail)]),
    }
    weak = transmitter.transmit(transmitter.ChannelPlan(5, 0, DATA_SYMBOLS, 3, 51), 80.0)[0]
    streams[5] = chan.quantize(chan.apply_channel(weak, lead + len(weak) + tail, lead, 20.0, 0.1, rms=80.0, seed=52))
    noisy = np.concatenate([symbols_samples(frames(rng, 2)), np.zeros(GAP), symbols_samples(frames(rng, 1))])
    streams[1] = chan.quantize(chan.apply_channel(noisy, len(noisy) + tail, 0, 12.0, -0.1, rms=RULES_RMS, seed=53))
    again = symbols_samples(frames(rng, 1), WEAK_RMS)
    again = again * np.exp(2j * np.pi * STEP * np.arange(len(again)) / fmt.N)
    streams[4] = np.concatenate([np.zeros(lead), chan.quantize(symbols_samples(frames(rng, 2), WEAK_RMS)),
                                 np.zeros(GAP), chan.quantize(again), np.zeros(tail)])
    # channel 3 then gets an S1 and S2 at 10 dB followed by noise as loud as the signal, a first lock
    # that is not solid and whose data symbols fail the FFT's guard test
    extra = np.random.default_rng(SEED + 1)
    lone = symbols_samples([fmt.S1_BINS, fmt.S2_BINS])
    lone = chan.quantize(chan.apply_channel(lone, len(lone), 0, LONE_SNR, 0.05, rms=RULES_RMS, seed=LONE_SEED))
    loud = RULES_RMS / np.sqrt(2) * (extra.standard_normal(LONE_NOISE) + 1j * extra.standard_normal(LONE_NOISE))
    streams[3] = np.concatenate([streams[3], lone, chan.quantize(loud), np.zeros(tail)])

    # channel 5 the same with a clean S2, a solid first lock whose frame is dropped in the same way
    clean = chan.quantize(symbols_samples([fmt.S1_BINS, fmt.S2_BINS]))
    loud = RULES_RMS / np.sqrt(2) * (extra.standard_normal(LONE_NOISE) + 1j * extra.standard_normal(LONE_NOISE))
    streams[5] = np.concatenate([streams[5], clean, chan.quantize(loud), np.zeros(tail)])
    length = max(len(stream) for stream in streams.values())
    words = []
    enables = []
    frame = (DATA_SYMBOLS + 2) * fmt.SYMBOL_LEN
    for index in range(length):
        enable = ENABLE
        # channel 6 from 100 samples after its first S2 to 100 after its second
        if lead + 2 * fmt.SYMBOL_LEN + 100 <= index < lead + frame + 2 * fmt.SYMBOL_LEN + 100:
            enable &= ~(1 << 6)
        # channel 7 up to 100 samples after its first S2
        if index < lead + 2 * fmt.SYMBOL_LEN + 100:
            enable &= ~(1 << 7)
        for number, stream in streams.items():
            value = stream[index] if index < len(stream) else 0
            words.append(word(number, value.real, value.imag, gap=int(index == 0 and number == 0)))
            enables.append(enable)
    return words, enables, fall


def main(folder):
    rng = np.random.default_rng(SEED)
    words = stream(rng)

    # idle cycles before a word is shown, mostly none
    slack = [int(rng.integers(1, 40)) if rng.random() < 0.25 else 0 for _ in words]
    enables = [ENABLE] * len(words)

    # the rules of the detector and the frame tracker, every word shown at once
    first_rule = len(words)
    more, more_enables, fall = rules(rng)
    words += more
    enables += more_enables
    slack += [0] * len(more)

    unit = psync.Psync()
    expected = []
    placed = []
    # the FFT's verdict on a transformed slot goes back to the bench with a later word
    verdicts = [0] * len(words)
    for index, (data, enable) in enumerate(zip(words, enables)):
        before = len(unit.events)
        unit.verdicts.clear()
        unit.push(data, enable, MODULATION, FRAME_LEN)
        for number, slot, passed in unit.verdicts:
            if index + VERDICT_DELAY < len(words):
                verdicts[index + VERDICT_DELAY] = 0x80 | (passed << 6) | (number << 2) | slot
        number = (data >> 24) & 7
        sums = unit.channels[number]
        # the position that an accepted fall gave to its own sample
        placed += [(event, sums.position - 1) for event in unit.events[before:] if event[1] in ("lock", "confirm")]
        # the sums, then the lock of every channel and the frame state of this one
        expected.append((number << 84) | ((sums.corr_re & 0x1FFFFFF) << 56)
                        | ((sums.corr_im & 0x1FFFFFF) << 28) | (sums.power & 0x1FFFFFF)
                        | (unit.lock() << 88) | (sums.position << 96) | (sums.symbol << 104)
                        | (sums.frame_len << 112) | (sums.modulation << 120))
        assert -(1 << 24) <= sums.corr_re < (1 << 24) and -(1 << 24) <= sums.corr_im < (1 << 24)
        assert 0 <= sums.power < (1 << 24)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "words.hex"), "w") as handle:
        print(HEADER, file=handle)
        for data, idle, enable, verdict in zip(words, slack, enables, verdicts):
            print(f"{verdict:02x}{enable:02x}{idle:02x}{data:07x}", file=handle)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        print(HEADER, file=handle)
        for value in expected:
            print(f"{value:032x}", file=handle)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        print(HEADER, file=handle)
        for value in (len(words), ENABLE, MODULATION, FRAME_LEN):
            print(f"{value:012x}", file=handle)

    locks = [event for event in unit.events if event[1] in ("lock", "confirm")]
    print(f"{len(words)} words, {len(locks)} locks and confirmations, "
          f"frequencies {[c.freq for c in unit.channels]}")
    print(f"rules from word {first_rule}, late fall at position {fall}")
    for event in unit.events:
        if event[0] >= first_rule:
            print("event", *event, *[position for other, position in placed if other == event])
    # channel 3 must lock and confirm on late falls timed by the rise
    late = [(event[1], position) for event, position in placed
            if event[0] >= first_rule and event[2] == 3 and event[3] == "rise" and position > 12]
    assert ("lock", fall) in late and ("confirm", fall) in late, late

    # channel 4 keeps every frame, locks at the first S2 of its second transmission and loses the lock at the
    # end of the second symbol after the closing S2; at 12 dB the first S2 of channel 1 is not solid, so its
    # first frame is provisional until the FFT's verdicts on data symbols 0 and 1, and the first S2 of its
    # second transmission is turned down, so that the old frame misses its next S2
    expected = {1: ["provisional", "lock", "confirm", "confirm", "miss", "lock", "quiet"],
                4: ["lock", "confirm", "confirm", "lock", "confirm", "quiet"]}
    # channel 3 drops the frame of its lone S2 where data symbol 0 would go to the tracker
    lone = [event for event in unit.events if event[0] >= first_rule and event[1:3] in
            (("provisional", 3), ("expire", 3))]
    assert [event[1] for event in lone] == ["provisional", "expire"], lone
    # and channel 5 drops the frame of its clean lone S2 there, with the lock it raised at the S2
    lone = [event for event in unit.events if event[0] >= first_rule and event[2:3] == (5,)]
    assert [event[1] for event in lone[-2:]] == ["lock", "expire"], lone
    for number, events in expected.items():
        seen = [event[1] for event in unit.events
                if event[0] >= first_rule and event[1] not in ("gap", "verified") and event[2] == number]
        assert seen == events, (number, seen)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else CASE)
