from dataclasses import dataclass, field

import numpy as np

import format as fmt

from rs import gf_mul, gf_pow, rs_encode

# the four subcarriers and points of a burst symbol, one point in each quadrant
BURST_K = (-21, -7, 5, 19)
BURST_POINTS = (1 + 1j, -1 + 1j, -1 - 1j, 1 - 1j)


def encode_codeword(data):
    return list(rs_encode(list(data)))


@dataclass
class Codeword:
    channel: int
    sequence: int
    payload: list
    sent: list
    corrupted: tuple = ()
    last_sample: int = 0
    frame: int = 0


@dataclass
class ChannelPlan:
    channel: int
    modulation: int
    frame_len: int
    frames: int
    seed: int
    corrupt: dict = field(default_factory=dict)
    absent_sync: tuple = ()
    bursts: tuple = ()
    first_sequence: int = 0
    first_frame: int = 0
    payloads: tuple = ()


def make_payload(channel, sequence, rng):
    rest = rng.integers(0, 256, fmt.RS_K - 2)
    return [channel, sequence & 0xFF] + [int(byte) for byte in rest]


def corrupt_codeword(codeword, count, rng):
    # positions 0 and 1 stay intact so that the packet can still be identified
    positions = sorted(int(p) for p in rng.choice(np.arange(2, fmt.RS_N), count, replace=False))
    damaged = list(codeword)
    for position in positions:
        damaged[position] ^= int(rng.integers(1, 256))
    return damaged, tuple(positions)


def corrupt_positions(codeword, positions, rng):
    damaged = list(codeword)
    for position in positions:
        damaged[position] ^= int(rng.integers(1, 256))
    return damaged, tuple(sorted(positions))


def tenth_syndrome_error(first):
    # a multiple of (x - a^0) ... (x - a^8) leaves the first nine syndromes zero and the tenth
    # not, which the decoder takes as a locator of length ten
    poly = [1]
    for root in range(fmt.RS_PARITY - 1):
        factor = gf_pow(root)
        shifted = poly + [0]
        scaled = [0] + [gf_mul(c, factor) for c in poly]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    error = [0] * fmt.RS_N
    error[first:first + len(poly)] = poly
    return error


def corrupt_tenth_syndrome(codeword, first):
    error = tenth_syndrome_error(first)
    damaged = [byte ^ value for byte, value in zip(codeword, error)]
    return damaged, tuple(position for position, value in enumerate(error) if value)


def apply_corruption(codeword, kind, rng):
    if isinstance(kind, int):
        return corrupt_codeword(codeword, kind, rng)
    if kind[0] == "tenth_syndrome":
        return corrupt_tenth_syndrome(codeword, kind[1])
    return corrupt_positions(codeword, kind, rng)


def data_symbol_bins(pairs, modulation):
    per_subcarrier = fmt.pairs_per_subcarrier(modulation)
    bins = np.zeros(fmt.N, dtype=complex)
    for k in fmt.PILOT_K:
        bins[fmt.bin_of(k)] = fmt.PILOT_VALUE
    for index, k in enumerate(fmt.DATA_K):
        chunk = pairs[index * per_subcarrier:(index + 1) * per_subcarrier]
        bins[fmt.bin_of(k)] = fmt.map_pairs(chunk, modulation)
    return bins


def burst_bins():
    # no pilots, and four strong subcarriers that stand for a narrow-band burst
    bins = np.zeros(fmt.N, dtype=complex)
    for k, point in zip(BURST_K, BURST_POINTS):
        bins[fmt.bin_of(k)] = point / np.sqrt(2)
    return bins


def frame_bins(codewords, modulation, frame_len, absent_sync=False, bursts=()):
    frame_len = fmt.frame_len_of(frame_len)
    per_symbol = fmt.pairs_per_symbol(modulation)
    pairs = []
    for codeword in codewords:
        pairs.extend(fmt.codeword_pairs(codeword))
    # pairs after the last whole codeword carry prbs7 bits, restarted in every frame; zero bits
    # would put every data subcarrier on one point, and that peak would limit the signal level
    spare = frame_len * per_symbol - len(pairs)
    assert spare >= 0
    bits = fmt.lfsr_bits(2 * spare)
    pairs.extend(zip(bits[0::2], bits[1::2]))
    # an absent preamble is sent as S1 twice, so the receiver finds no S2
    symbols = [fmt.S1_BINS, fmt.S1_BINS if absent_sync else fmt.S2_BINS]
    for symbol in range(frame_len):
        if symbol in bursts:
            symbols.append(burst_bins())
        else:
            symbols.append(data_symbol_bins(pairs[symbol * per_symbol:(symbol + 1) * per_symbol], modulation))
    return symbols


def ofdm_symbol(bins, rms):
    # a data symbol has 50 unit subcarriers, so this gives it an rms of exactly rms
    body = np.fft.ifft(bins) * fmt.N * rms / np.sqrt(len(fmt.USED_K))
    return np.concatenate([body[-fmt.CP:], body])


def transmit(plan, rms=200.0):
    rng = np.random.default_rng(plan.seed)
    modulation = fmt.modulation_of(plan.modulation)
    per_frame = fmt.codewords_per_frame(modulation, plan.frame_len)
    per_symbol = fmt.pairs_per_symbol(modulation)
    symbols = []
    codewords = []
    sequence = plan.first_sequence
    for frame in range(plan.first_frame, plan.first_frame + plan.frames):
        frame_start = len(symbols)
        sent = []
        for index in range(per_frame):
            if plan.payloads:
                payload = list(plan.payloads[sequence - plan.first_sequence])
            else:
                payload = make_payload(plan.channel, sequence, rng)
            codeword = encode_codeword(payload)
            positions = ()
            if sequence in plan.corrupt:
                codeword, positions = apply_corruption(codeword, plan.corrupt[sequence], rng)
            last_pair = (index + 1) * fmt.CODEWORD_PAIRS - 1
            last_symbol = frame_start + fmt.SYNC_SYMBOLS + last_pair // per_symbol
            codewords.append(Codeword(plan.channel, sequence, payload, codeword, positions,
                                      (last_symbol + 1) * fmt.SYMBOL_LEN - 1, frame))
            sent.append(codeword)
            sequence += 1
        bursts = tuple(symbol for burst_frame, symbol in plan.bursts if burst_frame == frame)
        symbols.extend(frame_bins(sent, modulation, plan.frame_len, frame in plan.absent_sync, bursts))

    # closing sync symbols so that the last two data symbols are equalized
    symbols.extend([fmt.S1_BINS, fmt.S2_BINS])

    samples = np.concatenate([ofdm_symbol(bins, rms) for bins in symbols])
    return samples, symbols, codewords
