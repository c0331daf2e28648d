import numpy as np

import format as fmt

SAMPLE_MAX = 2047
CHANNELS = 8


def fading_gain(length, doppler, k_factor_db, rng, paths=16):
    # flat rician fading, doppler as a fraction of the subcarrier spacing
    if doppler == 0 or k_factor_db is None:
        return np.ones(length, dtype=complex)
    k_factor = 10 ** (k_factor_db / 10)
    n = np.arange(length)
    angles = rng.uniform(0, 2 * np.pi, paths)
    phases = rng.uniform(0, 2 * np.pi, paths)
    scatter = np.zeros(length, dtype=complex)
    for angle, phase in zip(angles, phases):
        scatter += np.exp(1j * (2 * np.pi * doppler * np.cos(angle) * n / fmt.N + phase))
    scatter /= np.sqrt(paths)
    return np.sqrt(k_factor / (k_factor + 1)) + scatter / np.sqrt(k_factor + 1)


def apply_channel(signal, length, offset, snr_db, cfo, doppler=0.0, k_factor_db=None, rms=200.0, seed=0):
    rng = np.random.default_rng(seed)
    assert offset + len(signal) <= length
    received = np.zeros(length, dtype=complex)
    received[offset:offset + len(signal)] = signal
    n = np.arange(length)
    received *= fading_gain(length, doppler, k_factor_db, rng)
    received *= np.exp(2j * np.pi * cfo * n / fmt.N)
    sigma = rms / np.sqrt(2 * 10 ** (snr_db / 10))
    received += sigma * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return received


def quantize(received):
    i = np.rint(received.real)
    q = np.rint(received.imag)
    peak = max(np.abs(i).max(), np.abs(q).max())
    if peak > SAMPLE_MAX:
        raise ValueError(f"sample of {peak} LSB would clip")
    return i + 1j * q


def slot_word(channel, i, q):
    # a channel without a sample leaves its slot empty
    if np.isnan(i):
        return 0
    return (1 << 31) | (channel << 24) | ((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)


def shared_stream(channel_samples):
    # round-robin over eight channels at 625 kS/s each
    assert len(channel_samples) == CHANNELS
    length = len(channel_samples[0])
    assert all(len(samples) == length for samples in channel_samples)
    words = []
    slot_of = {channel: np.arange(length) * CHANNELS + channel for channel in range(CHANNELS)}
    for index in range(length):
        for channel in range(CHANNELS):
            value = channel_samples[channel][index]
            words.append(slot_word(channel, value.real, value.imag))
    return words, slot_of


def full_rate_stream(channel_samples, empty_every=0):
    # one channel in every slot, or several channels in turn
    assert 1 <= len(channel_samples) <= CHANNELS
    channels = list(channel_samples)
    length = len(channel_samples[channels[0]])
    assert all(len(samples) == length for samples in channel_samples.values())
    words = []
    slot_of = {channel: [] for channel in channels}
    for index in range(length):
        for channel in channels:
            if empty_every and len(words) % empty_every == empty_every - 1:
                words.append(0)
            value = channel_samples[channel][index]
            slot_of[channel].append(len(words))
            words.append(slot_word(channel, value.real, value.imag))
    return words, {channel: np.array(slots) for channel, slots in slot_of.items()}
