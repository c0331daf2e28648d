import os
import sys

import numpy as np

import format as fmt


def gf_inv(a):
    return fmt.GF_EXP[255 - fmt.GF_LOG[a]]


def gf_pow(power):
    return fmt.GF_EXP[power % 255]


def poly_eval(poly, x):
    # coefficients lowest power first
    value = 0
    for coefficient in reversed(poly):
        value = fmt.gf_mul(value, x) ^ coefficient
    return value


def syndromes(codeword):
    result = []
    for power in range(fmt.RS_PARITY):
        root = gf_pow(power)
        value = 0
        for byte in codeword:
            value = fmt.gf_mul(value, root) ^ byte
        result.append(value)
    return result


def rs_decode_float(codeword):
    # returns (corrected codeword, errors found), or (received codeword, None) if uncorrectable
    codeword = list(codeword)
    syndrome = syndromes(codeword)
    if not any(syndrome):
        return codeword, 0

    # berlekamp-massey
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    last_discrepancy = 1
    for step in range(fmt.RS_PARITY):
        discrepancy = syndrome[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= fmt.gf_mul(locator[index], syndrome[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = fmt.gf_mul(discrepancy, gf_inv(last_discrepancy))
        update = [0] * shift + [fmt.gf_mul(scale, c) for c in previous]
        candidate = [a ^ b for a, b in zip(locator + [0] * len(update), update + [0] * len(locator))]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            last_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = candidate
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    if len(locator) - 1 != length or length > fmt.RS_T:
        return codeword, None

    # chien search over the 60 sent positions, byte j is the coefficient of x^(59 - j)
    positions = [j for j in range(fmt.RS_N) if poly_eval(locator, gf_inv(gf_pow(fmt.RS_N - 1 - j))) == 0]
    if len(positions) != length:
        return codeword, None

    # forney, first root a^0
    evaluator = [0] * fmt.RS_PARITY
    for a in range(len(locator)):
        for b in range(fmt.RS_PARITY - a):
            evaluator[a + b] ^= fmt.gf_mul(locator[a], syndrome[b])
    derivative = [locator[index] if index % 2 == 1 else 0 for index in range(1, len(locator))]
    corrected = list(codeword)
    for j in positions:
        location = gf_pow(fmt.RS_N - 1 - j)
        inverse = gf_inv(location)
        denominator = poly_eval(derivative, inverse)
        if denominator == 0:
            return codeword, None
        value = fmt.gf_mul(location, fmt.gf_mul(poly_eval(evaluator, inverse), gf_inv(denominator)))
        corrected[j] ^= value
    if any(syndromes(corrected)):
        return codeword, None
    return corrected, length


def _trellis():
    outputs = np.zeros((64, 2, 2), dtype=int)
    for state in range(64):
        for bit in range(2):
            register = (bit << 6) | state
            outputs[state, bit] = (fmt.parity(register & fmt.CONV_G0), fmt.parity(register & fmt.CONV_G1))
    return outputs


TRELLIS = _trellis()


def viterbi_block(llrs):
    # llrs is 128 x 2 in step order, positive favours 0, from state 0 to state 0
    sign = 1 - 2 * TRELLIS
    metric = np.full(64, -np.inf)
    metric[0] = 0.0
    decisions = np.zeros((fmt.BLOCK_STEPS, 64), dtype=int)

    # next state (b << 5) | (s >> 1) comes from s = 2 (next & 31) or that plus 1
    next_states = np.arange(64)
    even = (next_states & 31) << 1
    odd = even + 1
    bit = next_states >> 5
    for step in range(fmt.BLOCK_STEPS):
        branch = sign[:, :, 0] * llrs[step, 0] + sign[:, :, 1] * llrs[step, 1]
        from_even = metric[even] + branch[even, bit]
        from_odd = metric[odd] + branch[odd, bit]
        take_odd = from_odd > from_even
        metric = np.where(take_odd, from_odd, from_even)
        decisions[step] = np.where(take_odd, odd, even)
    state = 0
    bits = []
    for step in reversed(range(fmt.BLOCK_STEPS)):
        bits.append(state >> 5)
        state = decisions[step, state]
    bits.reverse()
    data_bits = bits[:fmt.BLOCK_BYTES * 8]
    return [int("".join(str(b) for b in data_bits[i:i + 8]), 2) for i in range(0, len(data_bits), 8)]


def demap(values, modulation):
    # max-log soft values of every bit, b0 first, weighted by channel power
    points = fmt.constellation(modulation)
    bit_count = len(points[0][0])
    symbols = np.array([point for _, point in points])
    labels = np.array([bits for bits, _ in points])
    result = np.zeros((len(values), bit_count))
    for index, (value, weight) in enumerate(values):
        distance = np.abs(value - symbols) ** 2
        for bit in range(bit_count):
            result[index, bit] = weight * (distance[labels[:, bit] == 1].min() - distance[labels[:, bit] == 0].min())
    return result


def receive_channel(samples, offset, modulation, frame_len, frames):
    # ideal timing, gives (sequence, data, tuser, errors) for every codeword
    modulation = fmt.modulation_of(modulation)
    frame_len = fmt.frame_len_of(frame_len)
    per_subcarrier = fmt.pairs_per_subcarrier(modulation)
    packets = []
    sequence = 0
    for frame in range(frames):
        start = offset + frame * (frame_len + fmt.SYNC_SYMBOLS) * fmt.SYMBOL_LEN
        s2_start = start + fmt.SYMBOL_LEN + fmt.CP
        s2 = samples[s2_start:s2_start + fmt.N]
        cfo = np.angle(np.sum(s2[32:] * np.conj(s2[:32]))) / np.pi
        n = np.arange(len(samples))
        derotated = samples * np.exp(-2j * np.pi * cfo * n / fmt.N)

        llrs = []
        for symbol in range(frame_len):
            body_start = start + (fmt.SYNC_SYMBOLS + symbol) * fmt.SYMBOL_LEN + fmt.CP
            bins = np.fft.fft(derotated[body_start:body_start + fmt.N])
            gain = np.mean([bins[fmt.bin_of(k)] for k in fmt.PILOT_K]) / fmt.PILOT_VALUE
            values = [(bins[fmt.bin_of(k)] / gain, abs(gain) ** 2) for k in fmt.DATA_K]
            soft = demap(values, modulation)
            for row in soft:
                for pair in range(per_subcarrier):
                    llrs.append((row[2 * pair], row[2 * pair + 1]))

        for index in range(fmt.codewords_per_frame(modulation, frame_len)):
            received = []
            for block in range(fmt.BLOCKS):
                first = index * fmt.CODEWORD_PAIRS + block * fmt.BLOCK_STEPS
                sent = llrs[first:first + fmt.BLOCK_STEPS]
                received.extend(viterbi_block(np.array(fmt.deinterleave_block(sent))))
            corrected, errors = rs_decode_float(received)
            packets.append((sequence, corrected[:fmt.RS_K], errors is None, errors))
            sequence += 1
    return packets


def read_hex(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.startswith("//")]


def read_case(folder):
    samples = [int(line[0], 16) for line in read_hex(os.path.join(folder, "samples.hex"))]
    config_lines = read_hex(os.path.join(folder, "config.hex"))
    assert int(config_lines[0][0], 16) == len(config_lines) - 1
    enable = modulation = frame_len = 0
    for address, data in config_lines[1:]:
        channel = (int(address, 16) - 0x010) // 4
        value = int(data, 16)
        enable |= (value & 1) << channel
        modulation |= ((value >> 1) & 3) << (2 * channel)
        frame_len |= ((value >> 8) & 63) << (6 * channel)
    expected_lines = read_hex(os.path.join(folder, "expected.hex"))
    count = int(expected_lines[0][0], 16)
    assert len(expected_lines) == 1 + 14 * count
    expected = []
    for index in range(count):
        words = [int(line[0], 16) for line in expected_lines[1 + 14 * index:15 + 14 * index]]
        data = []
        for word in words[1:]:
            data.extend((word >> shift) & 0xFF for shift in (0, 8, 16, 24))
        expected.append((words[0] & 7, words[0] >> 16, (words[0] >> 3) & 1, data[:fmt.RS_K]))
    return samples, (enable, modulation, frame_len), expected


def split_word(value):
    high = (value >> 16) & 0xFFFF
    low = value & 0xFFFF
    return (high - 0x10000 if high & 0x8000 else high, low - 0x10000 if low & 0x8000 else low)


def transform_slot(memory):
    import fft

    # the window SRAM holds bin b at offset bitrev6(b); the tracker takes bin order
    result = fft.transform(memory)
    return [split_word(result[fmt.bitrev6(b)]) for b in range(fmt.N)]


def run_chain(samples, config):
    import deint
    import psync
    import rs
    import tracker
    import viterbi

    enable, modulation, frame_len = config
    unit = psync.Psync()
    window = {}
    bins = {}
    received = {channel: [] for channel in range(8)}
    for word in samples:
        if not word >> 31:
            continue
        unit.push(word & 0x7FFFFFF, enable, modulation, frame_len)
        for slot, address, value in unit.st1:
            window[(slot, address)] = value
        unit.st1.clear()
        for channel, slot, valid, eq_valid, eq_mod, eq_first in unit.done:
            memory = [window.get((slot, channel * 64 + offset), 0) for offset in range(fmt.N)]
            bins[(channel, slot)] = transform_slot(memory)
            if not eq_valid:
                continue
            slots = [bins.get((channel, (slot - 3 + index) & 3)) for index in range(4)]
            if slots[0] is None:
                slots[0] = [(0, 0)] * fmt.N
            pairs = tracker.track(slots, valid, eq_mod, bool(eq_first))
            for index, pair in enumerate(pairs):
                received[channel].append((pair, bool(eq_first) and index == 0))
        unit.done.clear()

    packets = {channel: [] for channel in range(8)}
    for channel in range(8):
        codeword = []
        for block in deint.blocks_of(received[channel], channel):
            if block.index == 0:
                codeword = []
            if len(codeword) != block.index * fmt.BLOCK_BYTES:
                codeword = []
                continue
            codeword.extend(viterbi.decode_block(block.pairs))
            if block.index == fmt.BLOCKS - 1:
                detail = rs.rs_decode_detail(codeword)
                corrected = not detail["uncorrectable"] and len(detail["errors"]) > 0
                packets[channel].append((list(detail["data"]), int(detail["uncorrectable"]), int(corrected)))
                codeword = []
    return packets, unit.events


def compare(expected, packets):
    rows = []
    for channel in range(8):
        wanted = [(seq, tuser, data) for chan, seq, tuser, data in expected if chan == channel]
        got = packets[channel]
        if not wanted and not got:
            continue
        matched = sum(1 for (seq, tuser, data), (gdata, gtuser, _) in zip(wanted, got)
                      if data == gdata and tuser == gtuser)
        rows.append((channel, len(wanted), len(got), matched))
    return rows


def main(names):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = names or sorted(name for name in os.listdir(root)
                            if os.path.exists(os.path.join(root, name, "samples.hex")))
    failed = False
    print(f"{'case':14s} {'channel':>7s} {'expected':>8s} {'decoded':>8s} {'matched':>8s}")
    for name in names:
        samples, config, expected = read_case(os.path.join(root, name))
        packets, _ = run_chain(samples, config)
        for channel, wanted, got, matched in compare(expected, packets):
            failed |= not (wanted == got == matched)
            print(f"{name:14s} {channel:7d} {wanted:8d} {got:8d} {matched:8d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
