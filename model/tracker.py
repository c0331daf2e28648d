import sys

import numpy as np

try:
    import format as fmt
    PILOT_K = tuple(fmt.PILOT_K)
    DATA_K = tuple(fmt.DATA_K)
except ImportError:
    fmt = None
    PILOT_K = (-24, -16, -8, -2, 2, 8, 16, 24)
    DATA_K = tuple(k for k in range(-25, 26) if k != 0 and k not in PILOT_K)

MOD_QPSK = 0
MOD_16QAM = 1
MOD_64QAM = 2

# pilots whose left neighbour is 8 or 4 subcarriers away
SPACING8_PILOTS = (1, 2, 6, 7)
SPACING4_PILOT = 4

# doppler classes, compared as 2 lag2 >= lag1 - (lag1 >> shift)
CLASS_SHIFTS = (6, 4, 2)

# time weights, 8 fractional bits, [class][s-3 valid][tap for s-3 .. s]
TIME_WEIGHTS = (
    ((0, 172, 86, -2), (96, 75, 54, 31)),
    ((0, 201, 85, -30), (94, 83, 58, 21)),
    ((0, 220, 71, -35), (63, 119, 89, -15)),
    ((0, 243, 32, -19), (44, 155, 92, -35)),
)

# vectoring steps, atan(2^-i) in 1/4096 turn
ATAN_TABLE = (512, 302, 160, 81, 41, 20, 10, 5)
CORDIC_STEPS = len(ATAN_TABLE)

# normalisation gain of each modulation, as a power of two
GAIN_SHIFT = {MOD_QPSK: 6, MOD_16QAM: 7, MOD_64QAM: 8}

PHASOR_AMPLITUDE = 2047
NORM_LIMIT = 8191
LLR_MAX = 7


def sine_table():
    return [int(round(PHASOR_AMPLITUDE * np.sin(2 * np.pi * i / 256))) for i in range(65)]


SINE = sine_table()


def frequency_table():
    # left pilot index and weight of the right pilot in 1/64, for each data subcarrier
    table = []
    for k in DATA_K:
        if k < PILOT_K[0]:
            table.append((0, 0))
            continue
        if k > PILOT_K[-1]:
            table.append((len(PILOT_K) - 2, 64))
            continue
        left = max(j for j, p in enumerate(PILOT_K) if p < k)
        spacing = PILOT_K[left + 1] - PILOT_K[left]
        weight = int(np.floor((k - PILOT_K[left]) * 64 / spacing + 0.5))
        table.append((left, weight))
    return table


FREQUENCY_TABLE = frequency_table()


def bessel_j0(x):
    t = (np.arange(2048) + 0.5) * np.pi / 2048
    return float(np.mean(np.cos(x * np.sin(t))))


def class_doppler(shift):
    # fd T at which the lag-2 to lag-1 correlation ratio J0(4 pi fd T) / J0(2 pi fd T) meets the threshold
    threshold = 1.0 - 2.0 ** -shift
    low, high = 0.0, 0.3
    for _ in range(60):
        middle = (low + high) / 2
        if bessel_j0(4 * np.pi * middle) / bessel_j0(2 * np.pi * middle) > threshold:
            low = middle
        else:
            high = middle
    return low


CLASS_DOPPLER = tuple(class_doppler(shift) for shift in CLASS_SHIFTS) + (0.15,)
DESIGN_SNR_DB = 20.0


def derive_time_weights(snr_db=DESIGN_SNR_DB):
    noise = 10 ** (-snr_db / 10)
    table = []
    for doppler in CLASS_DOPPLER:
        sets = []
        for full in (False, True):
            taps = [0, 1, 2, 3] if full else [1, 2, 3]
            lags = np.subtract.outer(taps, taps)
            correlation = np.vectorize(lambda m: bessel_j0(2 * np.pi * doppler * m))(lags)
            correlation = correlation + noise * np.eye(len(taps))
            target = np.array([bessel_j0(2 * np.pi * doppler * (tap - 1)) for tap in taps])
            weights = np.linalg.solve(correlation, target)
            weights = weights / weights.sum()
            quantized = [int(np.floor(w * 256 + 0.5)) for w in weights]
            quantized[taps.index(1)] += 256 - sum(quantized)
            full_set = [0, 0, 0, 0]
            for tap, value in zip(taps, quantized):
                full_set[tap] = value
            sets.append(tuple(full_set))
        table.append(tuple(sets))
    return tuple(table)


def round_shift(value, shift):
    if shift <= 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def phasor(angle):
    quadrant = (angle >> 6) & 3
    index = angle & 63
    direct = SINE[index]
    mirror = SINE[64 - index]
    sine = (direct, mirror, -direct, -mirror)[quadrant]
    cosine = (mirror, -direct, -mirror, direct)[quadrant]
    return cosine, -sine


def rotate(value, turn, shift):
    real, imag = value
    cosine, sine = turn
    return (round_shift(real * cosine - imag * sine, shift),
            round_shift(real * sine + imag * cosine, shift))


def vector_angle(x, y):
    # angle of x + jy in 1/4096 turn, 12-bit wrap
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 2048
    for step in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> step), y - (x >> step), angle + ATAN_TABLE[step]
        else:
            x, y, angle = x - (y >> step), y + (x >> step), angle - ATAN_TABLE[step]
    return wrap_angle(angle)


def wrap_angle(angle):
    angle &= 0xFFF
    return angle - 4096 if angle >= 2048 else angle


def wrap_double(angle):
    # two turns of 4096
    angle &= 0x1FFF
    return angle - 8192 if angle >= 4096 else angle


def saturate(value, limit):
    return max(-limit - 1, min(limit, value))


def quantize_llr(value):
    return max(-LLR_MAX, min(LLR_MAX, (value + 4) >> 3))


def demap(z_real, z_imag, energy, modulation):
    if modulation == MOD_QPSK:
        return [(quantize_llr(z_real), quantize_llr(z_imag))]
    if modulation == MOD_16QAM:
        boundary = energy + (energy >> 2) + (energy >> 6)
        return [(quantize_llr(z_real), quantize_llr(abs(z_real) - boundary)),
                (quantize_llr(z_imag), quantize_llr(abs(z_imag) - boundary))]
    boundary = energy + (energy >> 2) - (energy >> 6)
    inner = boundary >> 1
    real_amplitude = abs(z_real) - boundary
    imag_amplitude = abs(z_imag) - boundary
    return [(quantize_llr(z_real), quantize_llr(real_amplitude)),
            (quantize_llr(abs(real_amplitude) - inner), quantize_llr(z_imag)),
            (quantize_llr(imag_amplitude), quantize_llr(abs(imag_amplitude) - inner))]


def modulation_of(code):
    return code if code in (MOD_QPSK, MOD_16QAM, MOD_64QAM) else MOD_QPSK


def track(slots, valid, modulation, first=False, trace=None):
    """Equalize and demap symbol s-2.

    slots[i] holds the 64 bins of symbol s-3+i as (re, im) integer pairs in
    bin order. Returns the LLR pairs (c0, c1) in sent order. The first data
    symbol of a frame leaves s-3 out of the time interpolation, because that
    slot holds S2, which the psync took before it restarted its timing.
    """
    modulation = modulation_of(modulation)
    full = valid & 1 and not first
    pilots = [[slots[i][k % 64] for i in range(4)] for k in PILOT_K]

    # pilot correlation and power
    lag1 = 0
    lag2 = 0
    energy = 0
    spacing8 = [0, 0]
    spacing4 = [0, 0]
    for n, taps in enumerate(pilots):
        p1, p2, p3 = taps[1], taps[2], taps[3]
        lag1 += p1[0] * p2[0] + p1[1] * p2[1] + p2[0] * p3[0] + p2[1] * p3[1]
        lag2 += p1[0] * p3[0] + p1[1] * p3[1]
        energy += p1[0] ** 2 + p1[1] ** 2
        if n in SPACING8_PILOTS or n == SPACING4_PILOT:
            q = pilots[n - 1][1]
            target = spacing8 if n in SPACING8_PILOTS else spacing4
            target[0] += p1[0] * q[0] + p1[1] * q[1]
            target[1] += p1[1] * q[0] - p1[0] * q[1]

    # the ratio of lags 2 and 1 does not depend on the noise level
    doppler_class = 3
    for index, shift in enumerate(CLASS_SHIFTS):
        if lag1 > 0 and 2 * lag2 >= lag1 - (lag1 >> shift):
            doppler_class = index
            break

    # timing slope from the spacing-8 pilot pairs
    level = max(energy.bit_length() - 1, 0)
    mantissa = (energy >> (level - 1)) & 1 if level >= 1 else 0
    cordic_shift = max(level - 14, 0)
    angle8 = vector_angle(spacing8[0] >> cordic_shift, spacing8[1] >> cordic_shift)
    angle4 = vector_angle(spacing4[0] >> cordic_shift, spacing4[1] >> cordic_shift)

    # the k = -2, 2 pair sees half the phase of the spacing-8 pairs and picks their turn,
    # which is left alone within two samples of the centre so that a faded symbol rarely flips
    turns = angle8
    if abs(angle8) >= 1024 and abs(wrap_double(2 * angle4 - angle8)) > 2048:
        turns = wrap_double(angle8 + 4096)
    slope = (turns + 64) >> 7

    # time interpolation and derotation of the pilots
    weights = TIME_WEIGHTS[doppler_class][int(full)]
    derotated = []
    for n, taps in enumerate(pilots):
        acc_real = sum(w * p[0] for w, p in zip(weights, taps))
        acc_imag = sum(w * p[1] for w, p in zip(weights, taps))
        estimate = (round_shift(acc_real, 9), round_shift(acc_imag, 9))
        turn = phasor((slope * (PILOT_K[n] + 25)) & 255)
        derotated.append(rotate(estimate, turn, 12))

    # data subcarriers
    gain = GAIN_SHIFT[modulation]
    norm_shift = max(level - gain - 3, 0)

    def normalise(value):
        scaled = 3 * value if mantissa else 4 * value
        return saturate(round_shift(scaled, norm_shift), NORM_LIMIT)

    pairs = []
    for n, k in enumerate(DATA_K):
        left, weight = FREQUENCY_TABLE[n]
        g_left, g_right = derotated[left], derotated[left + 1]
        channel = (g_left[0] + round_shift(weight * (g_right[0] - g_left[0]), 6),
                   g_left[1] + round_shift(weight * (g_right[1] - g_left[1]), 6))
        turn = phasor((slope * (k + 25)) & 255)
        symbol = rotate(slots[1][k % 64], turn, 12)
        z_real = symbol[0] * channel[0] + symbol[1] * channel[1]
        z_imag = symbol[1] * channel[0] - symbol[0] * channel[1]
        subcarrier_energy = channel[0] ** 2 + channel[1] ** 2
        pairs.extend(demap(normalise(z_real), normalise(z_imag), normalise(subcarrier_energy), modulation))

    if trace is not None:
        trace.update(lag1=lag1, lag2=lag2, energy=energy, spacing8=spacing8,
                     doppler_class=doppler_class, level=level, mantissa=mantissa,
                     angle8=angle8, angle4=angle4, slope=slope, derotated=derotated)
    return pairs


def pack_pair(pair):
    c0, c1 = pair
    return ((c1 & 0xF) << 4) | (c0 & 0xF)


def bitrev6(value):
    return int(f"{value & 63:06b}"[::-1], 2)


def pack_bin(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


# channel simulation for the error-rate check

def map_subcarrier(bits, modulation):
    if fmt is not None:
        return fmt.map_bits(bits, modulation)
    levels = {MOD_QPSK: (1, -1), MOD_16QAM: (3, 1, -3, -1), MOD_64QAM: (7, 5, 1, 3, -7, -5, -1, -3)}
    scale = {MOD_QPSK: 2 ** -0.5, MOD_16QAM: 10 ** -0.5, MOD_64QAM: 42 ** -0.5}
    width = modulation + 1
    i_index = int("".join(str(b) for b in bits[:width]), 2)
    q_index = int("".join(str(b) for b in bits[width:]), 2)
    return complex(levels[modulation][i_index], levels[modulation][q_index]) * scale[modulation]


def simulate(modulation, snr_db, doppler, timing, symbols=200, amplitude=3000.0, seed=1):
    """Raw bit error rate of the tracker and of a receiver that knows the channel.

    The channel is flat Rayleigh fading (sum of 16 paths, doppler as fd T per
    symbol), or a fixed random phase when doppler is None. timing is the
    number of samples by which the FFT window starts early.
    """
    rng = np.random.default_rng(seed)
    per_subcarrier = 2 * (modulation + 1)
    total = symbols + 3
    index = np.arange(total)
    if doppler is None:
        fading = np.exp(2j * np.pi * rng.uniform()) * np.ones(total)
    else:
        paths = 16
        angles = rng.uniform(0, 2 * np.pi, paths)
        phases = rng.uniform(0, 2 * np.pi, paths)
        fading = np.exp(1j * (2 * np.pi * doppler * np.cos(angles)[None, :] * index[:, None] + phases)).sum(1)
        fading /= np.sqrt(paths)
    sigma = amplitude / np.sqrt(2 * 10 ** (snr_db / 10))
    k_all = np.arange(64)
    k_signed = np.where(k_all >= 32, k_all - 64, k_all)
    constellation = {}
    width = per_subcarrier
    for word in range(1 << width):
        bits = [(word >> (width - 1 - b)) & 1 for b in range(width)]
        constellation[word] = (bits, map_subcarrier(bits, modulation))
    grids = []
    sent = []
    genie = []
    for s in range(total):
        bins = np.zeros(64, dtype=complex)
        bits = rng.integers(0, 2, (len(DATA_K), per_subcarrier))
        for k in PILOT_K:
            bins[k % 64] = 1.0
        for n, k in enumerate(DATA_K):
            bins[k % 64] = map_subcarrier(list(bits[n]), modulation)
        response = fading[s] * np.exp(-2j * np.pi * k_signed * timing / 64) * amplitude
        received = bins * response + sigma * (rng.standard_normal(64) + 1j * rng.standard_normal(64))
        quantized = [(int(np.clip(np.rint(v.real), -32768, 32767)), int(np.clip(np.rint(v.imag), -32768, 32767)))
                     for v in received]
        decided = []
        for k in DATA_K:
            point = received[k % 64] / response[k % 64]
            best = min(constellation.values(), key=lambda entry: abs(entry[1] - point))
            decided.append(best[0])
        grids.append(quantized)
        sent.append(bits)
        genie.append(np.array(decided))
    errors = 0
    genie_errors = 0
    count = 0
    for s in range(3, total):
        pairs = track(grids[s - 3:s + 1], 0xF, modulation)
        bits = sent[s - 2].reshape(-1)
        decided = [bit for pair in pairs for bit in (int(pair[0] < 0), int(pair[1] < 0))]
        errors += int(np.sum(np.array(decided) != bits))
        genie_errors += int(np.sum(genie[s - 2].reshape(-1) != bits))
        count += len(bits)
    return errors / count, genie_errors / count


def main():
    derived = derive_time_weights()
    if derived != TIME_WEIGHTS:
        print("time weights differ from their derivation:", derived)
        return 1
    print("time weights match their derivation")
    for modulation, snr_db in ((MOD_QPSK, 10.0), (MOD_16QAM, 18.0), (MOD_64QAM, 28.0)):
        for doppler in (None, 0.005, 0.05):
            for timing in (-2, 0, 2, 4):
                ber, reference = simulate(modulation, snr_db, doppler, timing)
                fading = "static" if doppler is None else f"fdT {doppler:5.3f}"
                print(f"{('QPSK', '16-QAM', '64-QAM')[modulation]:6} {snr_db:4.1f} dB {fading:9} "
                      f"early {timing}: ber {ber:.2e}, known channel {reference:.2e}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
