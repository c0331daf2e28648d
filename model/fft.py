import math

N = 64
STAGES = range(2, 7)

# W64^e = c - j s, 16384 = 1.0
TWIDDLE = [(int(round(16384 * math.cos(2 * math.pi * e / N))), int(round(16384 * math.sin(2 * math.pi * e / N))))
           for e in range(N // 2)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def join(re, im):
    assert -32768 <= re < 32768 and -32768 <= im < 32768
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def butterfly(low, high, exponent):
    low_re, low_im = split(low)
    high_re, high_im = split(high)
    sum_re = (low_re + high_re + 1) >> 1
    sum_im = (low_im + high_im + 1) >> 1
    diff_re = low_re - high_re
    diff_im = low_im - high_im
    c, s = TWIDDLE[exponent]
    rot_re = (diff_re * c + diff_im * s + (1 << 14)) >> 15
    rot_im = (diff_im * c - diff_re * s + (1 << 14)) >> 15
    return join(sum_re, sum_im), join(rot_re, rot_im)


def schedule(stage, index):
    # offsets of the pair and the twiddle exponent of butterfly index of a stage
    span_log = 6 - stage
    span = 1 << span_log
    low = ((index >> span_log) << (span_log + 1)) | (index & (span - 1))
    return low, low + span, (index & (span - 1)) << (stage - 1)


def transform(words):
    # stages 2 to 6 in place; afterwards bin b sits at offset bitrev6(b)
    words = list(words)
    for stage in STAGES:
        for index in range(N // 2):
            low, high, exponent = schedule(stage, index)
            words[low], words[high] = butterfly(words[low], words[high], exponent)
    return words


def bitrev6(value):
    return int(f"{value:06b}"[::-1], 2)


def bins(words):
    # the transformed slot as complex values in bin order
    result = transform(words)
    return [complex(*split(result[bitrev6(b)])) for b in range(N)]


# DC and the guard subcarriers 26 to 38, which carry no signal
GUARD_BINS = (0,) + tuple(range(26, 39))
GUARD_SHIFT = 3


def magnitude(word):
    re, im = split(word)
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return high + (low >> 2) + (low >> 3)


def guard_pass(result):
    # a transformed slot passes when its 14 guard bins sum to less than 1/8 of its 50 used bins,
    # which an OFDM symbol does from about 6 dB and white noise about once in 2 x 10^5
    guard = used = 0
    for offset, word in enumerate(result):
        if bitrev6(offset) in GUARD_BINS:
            guard += magnitude(word)
        else:
            used += magnitude(word)
    return (guard << GUARD_SHIFT) < used
