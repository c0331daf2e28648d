import argparse
import os
import sys

import numpy as np

import format as fmt
import deint

METRIC_BITS = 8
METRIC_MASK = (1 << METRIC_BITS) - 1
METRIC_HALF = 1 << (METRIC_BITS - 1)
STATES = 1 << (fmt.CONV_K - 1)

# the first six steps can only leave the even predecessor, because the block starts in state 0
FORCED_STEPS = fmt.CONV_K - 1


def label_of(state, bit):
    register = (bit << 6) | state
    return (fmt.parity(register & fmt.CONV_G0) << 1) | fmt.parity(register & fmt.CONV_G1)


def branch_costs(llr0, llr1):
    # a label {c0, c1} costs the magnitudes of the soft values whose sign disagrees with it
    costs = []
    for label in range(4):
        cost = 0
        for bit, llr in ((label >> 1, llr0), (label & 1, llr1)):
            hard = 1 if llr < 0 else 0
            if bit != hard:
                cost += abs(llr)
        costs.append(cost)
    return costs


def add_compare_select(llrs):
    # llrs holds 128 pairs (llr0, llr1) in step order
    metric = [0] * STATES
    decisions = []
    for step, (llr0, llr1) in enumerate(llrs):
        costs = branch_costs(int(llr0), int(llr1))
        new_metric = [0] * STATES
        decision = [0] * STATES
        for state in range(STATES):
            bit = state >> 5
            candidate = []
            for oldest in (0, 1):
                previous = ((state << 1) & (STATES - 1)) | oldest
                start = 0 if step == 0 else metric[previous]
                candidate.append((start + costs[label_of(previous, bit)]) & METRIC_MASK)

            # wrap-around comparison, ties keep the even predecessor
            difference = (candidate[1] - candidate[0]) & METRIC_MASK
            take_odd = difference >= METRIC_HALF and step >= FORCED_STEPS
            decision[state] = int(take_odd)
            new_metric[state] = candidate[1] if take_odd else candidate[0]
        metric = new_metric
        decisions.append(decision)
    return decisions


def traceback(decisions):
    # from state 0 after the last step
    state = 0
    bits = [0] * len(decisions)
    for step in reversed(range(len(decisions))):
        bits[step] = state >> 5
        state = ((state << 1) & (STATES - 1)) | decisions[step][state]
    return bits


def bytes_of(bits):
    data = []
    for index in range(fmt.BLOCK_BYTES):
        value = 0
        for bit in bits[8 * index:8 * index + 8]:
            value = (value << 1) | bit
        data.append(value)
    return data


def decode_block(llrs):
    return bytes_of(traceback(add_compare_select(llrs)))


def output_order(block):
    # the traceback runs backwards, so the last byte of a block comes first
    return [block * fmt.BLOCK_BYTES + index for index in reversed(range(fmt.BLOCK_BYTES))]


def soft_pairs(pairs, amplitude, sigma, rng):
    values = []
    for c0, c1 in pairs:
        noisy = []
        for bit in (c0, c1):
            level = amplitude * (1 - 2 * bit) + sigma * rng.standard_normal()
            noisy.append(int(np.clip(np.rint(level), -fmt.LLR_MAX, fmt.LLR_MAX)))
        values.append(tuple(noisy))
    return values


def pack_pair(llr0, llr1):
    return ((llr1 & 15) << 4) | (llr0 & 15)


class Stream:
    def __init__(self):
        self.entries = []
        self.idle = 0

    def wait(self, cycles):
        self.idle += cycles

    def send(self, chan, pair, first=False):
        self.entries.append((self.idle, int(first), chan, pair))
        self.idle = 0


def unit_case(seed):
    rng = np.random.default_rng(seed)
    stream = Stream()
    sent = {chan: [] for chan in range(8)}
    truth = {}

    # channels 0 to 3 decode without errors, 4 to 7 carry enough noise to leave some
    quality = [(5, 0.0), (4, 0.8), (6, 1.0), (3, 0.5), (3, 2.0), (2, 2.2), (2, 3.0), (1, 3.0)]

    def block_pairs(chan, ordinal):
        data = [int(value) for value in rng.integers(0, 256, fmt.BLOCK_BYTES)]
        if chan == 7 and ordinal % 3 == 2:
            # raw random values, -8 included, to reach the widest metric spread
            llrs = [tuple(int(v) for v in rng.integers(-8, 8, 2)) for _ in range(fmt.BLOCK_STEPS)]
        else:
            amplitude, sigma = quality[chan]
            llrs = soft_pairs(fmt.encode_block(data), amplitude, sigma, rng)
        truth[(chan, ordinal)] = (data, chan < 4)
        return [pack_pair(*llr) for llr in fmt.interleave_block(llrs)]

    queues = {chan: [] for chan in range(8)}
    ordinals = {chan: 0 for chan in range(8)}

    def next_pair(chan):
        if not queues[chan]:
            queues[chan] = block_pairs(chan, ordinals[chan])
            ordinals[chan] += 1
        return queues[chan].pop(0)

    def restart(chan):
        # a frame start discards the partial block
        if queues[chan]:
            ordinals[chan] -= 1
            del truth[(chan, ordinals[chan])]
            queues[chan] = []

    # eight symbol-aligned channels at 64-QAM, 144 pairs a channel-symbol, one symbol every 9600 cycles
    symbol_period = 9600
    pairs_per_symbol = 144
    for symbol in range(10):
        used = 0
        for chan in range(8):
            first = symbol in (0, 9)
            if first:
                restart(chan)
            for index in range(pairs_per_symbol):
                pair = next_pair(chan)
                stream.send(chan, pair, first and index == 0)
                sent[chan].append((pair, first and index == 0))
                used += 1
        stream.wait(symbol_period - used)
    for chan in range(8):
        restart(chan)
    stream.wait(20000)

    # channel 5 sends three blocks back to back, and the third finds its partition still being read
    for ordinal in range(4):
        if ordinal == 3:
            stream.wait(6000)
        pairs = block_pairs(5, ordinals[5])
        ordinals[5] += 1
        for index, pair in enumerate(pairs):
            first = ordinal == 0 and index == 0
            stream.send(5, pair, first)
            sent[5].append((pair, first))
    dropped = {(5, ordinals[5] - 2)}
    stream.wait(6000)

    # channel 2 alone, where the block that opens the second codeword is full while
    # the last block of the first is still decoding and must wait for the slot
    for ordinal in range(5):
        pairs = block_pairs(2, ordinals[2])
        ordinals[2] += 1
        for index, pair in enumerate(pairs):
            first = ordinal == 0 and index == 0
            stream.send(2, pair, first)
            sent[2].append((pair, first))
        stream.wait(1200 if ordinal < 3 else 0)
    stream.wait(6000)

    expected = []
    overruns = 0
    wrong = 0
    for chan in range(8):
        for block in deint.blocks_of(sent[chan], chan, dropped):
            if block.dropped:
                overruns += 1
                continue
            llrs = [unpack_pair(pair) for pair in block.pairs]
            data = decode_block(llrs)
            reference, clean = truth[(chan, block.ordinal)]
            if clean and data != reference:
                raise SystemExit(f"clean block {block.ordinal} of channel {chan} decodes wrongly")
            wrong += data != reference
            for position in output_order(block.index):
                expected.append((chan, 0, position, data[position - block.index * fmt.BLOCK_BYTES]))
            expected.append((chan, 1, block.index, 0))
    return stream, expected, overruns, wrong


def unpack_pair(pair):
    llr0 = pair & 15
    llr1 = pair >> 4
    return (llr0 - 16 if llr0 & 8 else llr0, llr1 - 16 if llr1 & 8 else llr1)


def write_case(folder, seed):
    stream, expected, overruns, wrong = unit_case(seed)
    os.makedirs(folder, exist_ok=True)
    note = f"// generated by model/viterbi.py --case {os.path.basename(folder)} --seed {seed}\n"
    with open(os.path.join(folder, "llr.hex"), "w") as handle:
        handle.write(note)
        for idle, first, chan, pair in stream.entries:
            handle.write(f"{idle:04x}{(first << 3) | chan:01x}{pair:02x}\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write(note)
        for chan, done, position, value in expected:
            handle.write(f"{(done << 3) | chan:01x}{position:02x}{value:02x}\n")
    with open(os.path.join(folder, "counts.hex"), "w") as handle:
        handle.write(note)
        handle.write(f"{len(stream.entries):08x}\n{len(expected):08x}\n{overruns:08x}\n")
    return len(stream.entries), len(expected), overruns, wrong


def self_test(seed):
    rng = np.random.default_rng(seed)
    failures = 0
    for trial in range(40):
        data = [int(value) for value in rng.integers(0, 256, fmt.BLOCK_BYTES)]
        pairs = fmt.encode_block(data)
        llrs = soft_pairs(pairs, 7, 0.0, rng) if trial % 2 else soft_pairs(pairs, 4, 1.0, rng)
        if decode_block(llrs) != data:
            failures += 1

    # the wrap-around metrics must agree with an unbounded Viterbi on any input
    for trial in range(20):
        llrs = [tuple(int(v) for v in rng.integers(-8, 8, 2)) for _ in range(fmt.BLOCK_STEPS)]
        if decode_block(llrs) != exact_decode(llrs):
            failures += 1
    return failures


def exact_decode(llrs):
    metric = [0] + [None] * (STATES - 1)
    decisions = []
    for llr0, llr1 in llrs:
        costs = branch_costs(llr0, llr1)
        new_metric = [None] * STATES
        decision = [0] * STATES
        for state in range(STATES):
            bit = state >> 5
            best = None
            for oldest in (0, 1):
                previous = ((state << 1) & (STATES - 1)) | oldest
                if metric[previous] is None:
                    continue
                value = metric[previous] + costs[label_of(previous, bit)]
                if best is None or value < best:
                    best = value
                    decision[state] = oldest
            new_metric[state] = best
        metric = new_metric
        decisions.append(decision)
    return bytes_of(traceback(decisions))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", help="write the unit case into tests/cases/CASE")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--check", action="store_true", help="decode known blocks and compare with an unbounded decoder")
    arguments = parser.parse_args()
    if arguments.check:
        failures = self_test(arguments.seed)
        print(f"model check: {failures} failures")
        sys.exit(1 if failures else 0)
    if arguments.case:
        root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", arguments.case)
        entries, outputs, overruns, wrong = write_case(os.path.normpath(root), arguments.seed)
        print(f"{entries} pairs, {outputs} expected outputs, {overruns} overruns, {wrong} blocks left with errors")


if __name__ == "__main__":
    main()
