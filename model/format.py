import numpy as np

# symbol
N = 64
CP = 11
SYMBOL_LEN = N + CP

# subcarriers
USED_K = tuple(list(range(-25, 0)) + list(range(1, 26)))
PILOT_K = (-24, -16, -8, -2, 2, 8, 16, 24)
PILOT_VALUE = 1.0
DATA_K = tuple(k for k in USED_K if k not in PILOT_K)

# frame
SYNC_SYMBOLS = 2
MIN_FRAME_LEN = 2
MAX_FRAME_LEN = 63

# modulation codes of CHCFG and cfg_chan_mod
MOD_QPSK = 0
MOD_16QAM = 1
MOD_64QAM = 2
MOD_NAMES = {MOD_QPSK: "QPSK", MOD_16QAM: "16-QAM", MOD_64QAM: "64-QAM"}

# codes
RS_N = 60
RS_K = 50
RS_PARITY = RS_N - RS_K
RS_T = RS_PARITY // 2
FIELD_POLY = 0x11D
BLOCKS = 4
BLOCK_BYTES = RS_N // BLOCKS
TAIL_BITS = 8
BLOCK_STEPS = BLOCK_BYTES * 8 + TAIL_BITS
CODEWORD_PAIRS = BLOCKS * BLOCK_STEPS
CONV_K = 7
CONV_G0 = 0o171
CONV_G1 = 0o133

# soft values
LLR_BITS = 4
LLR_MAX = 7


def bin_of(k):
    return k % N


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev6(value):
    return bitrev(value, 6)


def bitrev7(value):
    return bitrev(value, 7)


def modulation_of(code):
    return code if code in (MOD_QPSK, MOD_16QAM, MOD_64QAM) else MOD_QPSK


def frame_len_of(value):
    return max(value, MIN_FRAME_LEN)


def pairs_per_subcarrier(modulation):
    return modulation_of(modulation) + 1


def bits_per_axis(modulation):
    return pairs_per_subcarrier(modulation)


def pairs_per_symbol(modulation):
    return len(DATA_K) * pairs_per_subcarrier(modulation)


def codewords_per_frame(modulation, frame_len):
    return frame_len_of(frame_len) * pairs_per_symbol(modulation) // CODEWORD_PAIRS


# galois field
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    GF_EXP[_power] = GF_EXP[_power - 255]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


# gray code per axis, indexed by the axis bits msb first
AXIS_LEVELS = {
    MOD_QPSK: (1, -1),
    MOD_16QAM: (3, 1, -3, -1),
    MOD_64QAM: (7, 5, 1, 3, -7, -5, -1, -3),
}
SCALE = {
    MOD_QPSK: 1 / np.sqrt(2),
    MOD_16QAM: 1 / np.sqrt(10),
    MOD_64QAM: 1 / np.sqrt(42),
}


def axis_index(bits):
    index = 0
    for bit in bits:
        index = (index << 1) | int(bit)
    return index


def map_bits(bits, modulation):
    modulation = modulation_of(modulation)
    width = bits_per_axis(modulation)
    levels = AXIS_LEVELS[modulation]
    i_level = levels[axis_index(bits[:width])]
    q_level = levels[axis_index(bits[width:2 * width])]
    return complex(i_level, q_level) * SCALE[modulation]


def map_pairs(pairs, modulation):
    bits = [bit for pair in pairs for bit in pair]
    return map_bits(bits, modulation)


def constellation(modulation):
    # every point with the bits that select it, b0 first
    modulation = modulation_of(modulation)
    count = 2 * bits_per_axis(modulation)
    points = []
    for word in range(1 << count):
        bits = [(word >> (count - 1 - position)) & 1 for position in range(count)]
        points.append((bits, map_bits(bits, modulation)))
    return points


# synchronization sequences
LFSR_SEED = 0x7F


def lfsr_bits(count, seed=LFSR_SEED):
    # prbs7, x^7 + x^6 + 1
    state = seed
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def _sync_bins():
    s2_k = [k for k in USED_K if k % 2 == 0]
    s1_data = [k for k in USED_K if k not in PILOT_K]
    s2_data = [k for k in s2_k if k not in PILOT_K]
    bits = lfsr_bits(2 * (len(s1_data) + len(s2_data)))
    s1 = np.zeros(N, dtype=complex)
    s2 = np.zeros(N, dtype=complex)
    for k in PILOT_K:
        s1[bin_of(k)] = PILOT_VALUE
        s2[bin_of(k)] = PILOT_VALUE
    position = 0
    for k in s1_data:
        s1[bin_of(k)] = map_bits(bits[position:position + 2], MOD_QPSK)
        position += 2
    for k in s2_data:
        s2[bin_of(k)] = map_bits(bits[position:position + 2], MOD_QPSK)
        position += 2
    return s1, s2


# bins 0 to 63, S2 has only the 24 even used subcarriers, at unit amplitude
S1_BINS, S2_BINS = _sync_bins()


def parity(value):
    return bin(value).count("1") & 1


def conv_encode(bits, state=0):
    pairs = []
    for bit in bits:
        register = (int(bit) << 6) | state
        pairs.append((parity(register & CONV_G0), parity(register & CONV_G1)))
        state = register >> 1
    return pairs


def byte_bits(data):
    return [(byte >> (7 - position)) & 1 for byte in data for position in range(8)]


def encode_block(block_bytes):
    assert len(block_bytes) == BLOCK_BYTES
    return conv_encode(byte_bits(block_bytes) + [0] * TAIL_BITS)


def interleave_block(pairs):
    # the pair of step t is sent as pair bitrev7(t) of the block
    sent = [None] * BLOCK_STEPS
    for step in range(BLOCK_STEPS):
        sent[bitrev7(step)] = pairs[step]
    return sent


def deinterleave_block(sent):
    return [sent[bitrev7(step)] for step in range(BLOCK_STEPS)]


def codeword_pairs(codeword):
    # four blocks, each coded and interleaved on its own, in transmission order
    assert len(codeword) == RS_N
    pairs = []
    for block in range(BLOCKS):
        chunk = codeword[block * BLOCK_BYTES:(block + 1) * BLOCK_BYTES]
        pairs.extend(interleave_block(encode_block(chunk)))
    return pairs
