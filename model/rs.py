"""RS(60,50) encoder, and a decoder that takes exactly the RTL's decisions, also beyond five errors."""

N = 60
K = 50
PARITY = N - K
T = PARITY // 2
FIELD_POLY = 0x11D

EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(power):
    return EXP[power % 255]


def gf_inverse(a):
    # a^254, which is zero for zero, as in the RTL
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def _generator():
    poly = [1]
    for root in range(PARITY):
        factor = gf_pow(root)
        shifted = poly + [0]
        scaled = [0] + [gf_mul(c, factor) for c in poly]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


# highest power first, leading 1
GENERATOR = _generator()


def rs_encode(data50):
    """Return the 60-byte codeword: the 50 data bytes, then ten parity bytes."""
    data = list(data50)
    if len(data) != K or any(not 0 <= b <= 255 for b in data):
        raise ValueError("rs_encode takes 50 bytes")
    remainder = [0] * PARITY
    for byte in data:
        feedback = byte ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for index in range(PARITY):
                remainder[index] ^= gf_mul(feedback, GENERATOR[index + 1])
    return bytes(data + remainder)


def syndromes(received):
    result = []
    for j in range(PARITY):
        value = 0
        for byte in received:
            value = gf_mul(value, gf_pow(j)) ^ byte
        result.append(value)
    return result


def berlekamp(syndrome):
    """Inversionless Berlekamp-Massey, truncated to T + 1 coefficients as in the RTL.

    Returns the locator (a nonzero multiple of the true one) and its length L.
    """
    width = T + 1
    locator = [1] + [0] * T
    backup = [1] + [0] * T
    gamma = 1
    length = 0
    for step in range(PARITY):
        delta = 0
        for i in range(width):
            if step - i >= 0:
                delta ^= gf_mul(locator[i], syndrome[step - i])
        shifted = [0] + backup[:T]
        updated = [gf_mul(gamma, locator[i]) ^ gf_mul(delta, shifted[i]) for i in range(width)]
        if delta != 0 and 2 * length <= step:
            backup = locator
            length = step + 1 - length
            gamma = delta
        else:
            backup = shifted
        locator = updated
    return locator, length


def evaluator(syndrome, locator):
    # omega = S * lambda mod x^10, of which only the five low terms can be nonzero
    omega = []
    for i in range(T):
        value = 0
        for j in range(i + 1):
            value ^= gf_mul(locator[j], syndrome[i - j])
        omega.append(value)
    return omega


def rs_decode_detail(received60):
    """Decode like the RTL.

    Returns a dict with 'data' (50 bytes as sent in the packet), 'uncorrectable',
    'errors' (a list of (position, value) found by the Chien search, empty when
    uncorrectable), 'length' and 'syndromes'.
    """
    received = list(received60)
    if len(received) != N:
        raise ValueError("rs_decode takes 60 bytes")
    syndrome = syndromes(received)
    locator, length = berlekamp(syndrome)
    result = {"syndromes": syndrome, "length": length, "errors": [],
              "uncorrectable": True, "data": bytes(received[:K])}
    if length > T:
        return result

    omega = evaluator(syndrome, locator)
    errors = []
    for position in range(N - 1, -1, -1):
        even = 0
        odd = 0
        for i in range(T + 1):
            term = gf_mul(locator[i], gf_pow(-(N - 1 - position) * i))
            if i % 2:
                odd ^= term
            else:
                even ^= term
        if even == odd:
            value = 0
            for i in range(T):
                value ^= gf_mul(omega[i], gf_pow(-(N - 1 - position) * i))
            errors.append((position, gf_mul(value, gf_inverse(odd))))
    if len(errors) != length:
        return result

    corrected = list(received)
    for position, value in errors:
        corrected[position] ^= value
    result["errors"] = errors
    result["uncorrectable"] = False
    result["data"] = bytes(corrected[:K])
    return result


def rs_decode(received60):
    """Return (50 data bytes, uncorrectable) as the packet carries them."""
    detail = rs_decode_detail(received60)
    return detail["data"], detail["uncorrectable"]
