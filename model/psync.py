from dataclasses import dataclass, field

import cordic
import fft

CHANNELS = 8
SYMBOL_LEN = 75
HALF = 32

LEAK_SHIFT = 2
ARM_COUNT = 16
WINDOW_START = 8
FALL_POSITION = 1
RISE_POSITION = 37
# last position of the symbol after S2 at which a fall is timed by the rise or confirms a lock,
# and the least mean power of the samples that arm the detector; doc/units/psync.rst derives both
FALL_LAST = 30
RISE_LIMIT = FALL_LAST
CONFIRM_SLACK = FALL_LAST
HIGH_EIGHTHS = 5
KEEP_EIGHTHS = 4
MIN_POWER = 64
FREQ_DELAY = 4
# data symbols 0 and 1 each with fewer than QUIET_BOUND samples from position QUIET_FIRST on whose
# power reaches 3/8 of the arming mean drop the lock; doc/units/psync.rst derives them
QUIET_FIRST = WINDOW_START + HALF
BODY_LAST = WINDOW_START + 63
VERIFY_SYMBOL = 2
QUIET_BOUND = 16
# a fall outside the window of a locked frame needs this many samples in a row that held keep, and
# a locked channel takes it only when this many of them also reached 7/8 (a solid fall); a new
# frame hands no data symbol on until the FFT finds data symbols 0 and 1 nearly empty in their
# guard subcarriers, and one started by a fall that is not solid raises no lock until then;
# doc/units/psync.rst derives them
STEADY_MIN = 32
STEADY_LIMIT = 63
STRONG_EIGHTHS = 7
STRONG_MIN = 24
STRONG_LIMIT = 31

SEARCH = 0
LOCKED = 1


def wrap(value, bits):
    return cordic.wrap(value, bits)


def magnitude(re, im):
    high = max(abs(re), abs(im))
    low = min(abs(re), abs(im))
    return high + (low >> 2) + (low >> 3)


def burst(channel):
    # a burst on odd subcarriers replaces a data symbol of the frame: its fall comes where an S2's
    # would, before the FFT window of a symbol, and its correlation lies within 7 degrees of 180
    on_grid = channel.position <= WINDOW_START or channel.position > BODY_LAST
    return on_grid and channel.snap_re < 0 and 8 * abs(channel.snap_im) < -channel.snap_re


def word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def split(value):
    return wrap(value >> 16, 16), wrap(value, 16)


@dataclass
class Channel:
    acc: int = 0
    freq: int = 0
    freq_next: int = 0
    freq_pending: bool = False
    freq_index: int = 0
    index: int = 0
    pointer: int = 0
    fill: int = 0
    corr_re: int = 0
    corr_im: int = 0
    power: int = 0
    snap_re: int = 0
    snap_im: int = 0
    run: int = 0
    since_rise: int = 0
    steady: int = 0
    strong: int = 0
    arming: int = 0
    reference: int = 0
    loud: int = 0
    faint: bool = False
    state: int = SEARCH
    provisional: bool = False
    held: bool = False
    probe_slot: int = 0
    passed: int = 0
    position: int = 0
    symbol: int = 0
    frame_len: int = 2
    modulation: int = 0
    transformed: int = 0
    slot: int = 0
    history: list = field(default_factory=lambda: [(0, 0, 0), (0, 0, 0)])


class Psync:
    def __init__(self):
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.ram = [None] * 256
        self.st1 = []
        self.done = []
        self.events = []
        self.verdicts = []
        self.window = {}
        self.count = 0

    def lock(self):
        return sum((channel.state == LOCKED and not channel.provisional) << number
                   for number, channel in enumerate(self.channels))

    def band(self, number, slot, passed):
        # verdict of the FFT on a transformed slot, passed when its guard subcarriers are nearly empty
        channel = self.channels[number]
        if channel.state == LOCKED and channel.held and passed \
                and slot in (channel.probe_slot, (channel.probe_slot + 1) & 3):
            channel.passed += 1

    def push(self, data, enable=0xFF, modulation=0, frame_len=0):
        # one fifo word {gap, chan, i, q} with the configuration buses as they stand
        gap = (data >> 27) & 1
        number = (data >> 24) & 7
        sample_i = wrap(data >> 12, 12)
        sample_q = wrap(data, 12)
        channel = self.channels[number]
        sample = self.count
        self.count += 1

        if gap:
            for other in self.channels:
                other.fill = 0
                other.run = 0
                other.steady = 0
                other.strong = 0
                other.state = SEARCH
            self.events.append((sample, "gap"))

        # derotation; a new frequency takes effect four samples after its detection
        angle = channel.acc >> 5
        if channel.freq_pending and channel.index == channel.freq_index:
            channel.freq = channel.freq_next
            channel.freq_pending = False
        channel.acc = (channel.acc - channel.freq) & 0x1FFFFF
        index = channel.index
        channel.index = (channel.index + 1) & 7
        r_re, r_im = cordic.rotate(sample_i << 3, sample_q << 3, angle)
        assert -32768 <= r_re < 32768 and -32768 <= r_im < 32768

        # delay line, trusted after 32 writes
        address = number * HALF + channel.pointer
        trusted = channel.fill == HALF
        d_re, d_im = split(self.ram[address]) if trusted else (0, 0)
        self.ram[address] = word(r_re, r_im)
        channel.pointer = (channel.pointer + 1) % HALF
        channel.fill = min(channel.fill + 1, HALF)

        # correlation
        rr, ri, dr, di = r_re >> 4, r_im >> 4, d_re >> 4, d_im >> 4
        p_re = rr * dr + ri * di
        p_im = ri * dr - rr * di
        energy = (rr * rr + ri * ri + dr * dr + di * di) >> 1
        if trusted:
            channel.corr_re += (p_re - channel.corr_re) >> LEAK_SHIFT
            channel.corr_im += (p_im - channel.corr_im) >> LEAK_SHIFT
            channel.power += (energy - channel.power) >> LEAK_SHIFT
        else:
            channel.corr_re = 0
            channel.corr_im = 0
            channel.power = energy

        # detector; the correlation is summed over the high samples for the frequency estimate
        level = magnitude(channel.corr_re, channel.corr_im)
        high = trusted and 8 * level >= HIGH_EIGHTHS * channel.power
        keep = trusted and 8 * level >= KEEP_EIGHTHS * channel.power
        armed = channel.run == ARM_COUNT
        fall = armed and not keep
        steady = channel.steady >= STEADY_MIN
        solid = channel.strong >= STRONG_MIN
        strong = trusted and 8 * level >= STRONG_EIGHTHS * channel.power
        channel.steady = min(channel.steady + 1, STEADY_LIMIT) if keep else 0
        channel.strong = min(channel.strong + strong, STRONG_LIMIT) if keep else 0
        if channel.run == 0:
            channel.snap_re = 0
            channel.snap_im = 0
            channel.arming = 0
        if high and channel.run == 0:
            channel.since_rise = 0
        else:
            channel.since_rise = min(channel.since_rise + 1, 127)
        if high:
            channel.snap_re = wrap(channel.snap_re + channel.corr_re, 30)
            channel.snap_im = wrap(channel.snap_im + channel.corr_im, 30)
        if high and not armed:
            channel.arming += channel.power >> 4
        if fall or not (high or armed):
            channel.run = 0
        elif high and not armed:
            channel.run += 1

        # frame tracking
        enabled = (enable >> number) & 1
        length = max(2, (frame_len >> (6 * number)) & 63)
        mode = (modulation >> (2 * number)) & 3
        mode = 0 if mode == 3 else mode
        # silence and noise of a few LSB pass the ratio, but never with this much power
        accept = False
        fresh = True
        if fall and channel.arming >= MIN_POWER:
            if channel.state == LOCKED and channel.symbol == channel.frame_len + 1 \
                    and channel.position > BODY_LAST:
                accept = True
                fresh = False
            elif channel.state == LOCKED and channel.symbol == channel.frame_len + 2 \
                    and channel.position <= FALL_POSITION + CONFIRM_SLACK:
                accept = True
                fresh = False
            elif steady and (channel.state == SEARCH or (solid and not burst(channel))):
                # a first lock, or the S2 of a new transmission wherever it comes; data symbols
                # and noise give such a fall now and then, but hardly ever a solid one
                accept = True
        if accept and not enabled:
            # the enable is taken with the configuration at the S2: a disabled channel does not
            # lock, and one that was locked keeps its frame and drops the lock at its next S2
            if channel.state == LOCKED and not channel.provisional:
                self.events.append((sample, "drop", number))
            channel.state = SEARCH
        elif accept:
            # the start of the high run times the frame when it agrees with the fall, which varies with the data
            rise = RISE_POSITION + channel.since_rise - SYMBOL_LEN
            timed_by = "rise" if 0 <= rise <= RISE_LIMIT else "fall"
            if fresh:
                # a new frame is held until verified, and one whose fall was not solid is not shown
                channel.transformed = 0
                channel.history = [(0, 0, 0), (0, 0, 0)]
                channel.held = True
                channel.provisional = not solid
                channel.probe_slot = channel.slot
                channel.passed = 0
                self.events.append((sample, "provisional" if channel.provisional else "lock", number, timed_by))
            else:
                self.events.append((sample, "confirm", number, timed_by))
            channel.state = LOCKED
            channel.position = rise if timed_by == "rise" else FALL_POSITION
            channel.symbol = 0
            channel.frame_len = length
            channel.modulation = mode
            channel.reference = (channel.arming >> 2) + (channel.arming >> 3)
            channel.loud = 0
            channel.faint = False
            shift = self.snap_shift(channel)
            residual = cordic.vector(channel.snap_re >> shift, channel.snap_im >> shift)
            channel.freq_next = wrap(channel.freq + residual, 16)
            channel.freq_pending = True
            channel.freq_index = (index + FREQ_DELAY) & 7
        elif channel.state == LOCKED:
            if channel.held and channel.symbol == VERIFY_SYMBOL and channel.position == BODY_LAST:
                # data symbols 0 and 1 must both have passed the guard test before symbol 0 goes on
                if channel.passed == 2:
                    channel.held = False
                    self.events.append((sample, "lock" if channel.provisional else "verified", number, "verified"))
                    channel.provisional = False
                else:
                    channel.state = SEARCH
                    self.events.append((sample, "expire", number))
            elif channel.symbol == channel.frame_len + 2 and channel.position == FALL_POSITION + CONFIRM_SLACK:
                channel.state = SEARCH
                self.events.append((sample, "expire" if channel.provisional else "miss", number))
            elif channel.symbol <= 1 and channel.position >= QUIET_FIRST:
                # the delay line holds S2 up to about position 30, and the leak needs a few samples more
                if channel.power >= channel.reference:
                    channel.loud = min(channel.loud + 1, QUIET_BOUND)
                if channel.position == SYMBOL_LEN - 1:
                    if channel.symbol == 0:
                        channel.faint = channel.loud < QUIET_BOUND
                    elif channel.faint and channel.loud < QUIET_BOUND:
                        channel.state = SEARCH
                        self.events.append((sample, "expire" if channel.provisional else "quiet", number))
                    channel.loud = 0

        if channel.state == LOCKED:
            self.stage_one(number, channel, d_re, d_im, r_re, r_im)
            channel.position += 1
            if channel.position == SYMBOL_LEN:
                channel.position = 0
                channel.symbol += 1

    @staticmethod
    def snap_shift(channel):
        level = (abs(channel.snap_re) | abs(channel.snap_im)) >> 15
        shift = 0
        while level:
            level >>= 2
            shift += 2
        return shift

    def stage_one(self, number, channel, d_re, d_im, r_re, r_im):
        offset = channel.position - (WINDOW_START + HALF)
        if not 0 <= offset < HALF:
            return
        sum_re = (d_re + r_re + 1) >> 1
        sum_im = (d_im + r_im + 1) >> 1
        twiddle = wrap(-offset * 1024, 16)
        b_re, b_im = cordic.rotate(d_re - r_re, d_im - r_im, twiddle)
        b_re = (b_re + 1) >> 1
        b_im = (b_im + 1) >> 1
        assert -32768 <= b_re < 32768 and -32768 <= b_im < 32768
        base = number * 64
        self.st1.append((channel.slot, base + offset, word(sum_re, sum_im)))
        self.st1.append((channel.slot, base + offset + HALF, word(b_re, b_im)))
        window = self.window.setdefault(number, [0] * 64)
        window[offset] = word(sum_re, sum_im)
        window[offset + HALF] = word(b_re, b_im)
        if offset == HALF - 1:
            data = channel.symbol < channel.frame_len
            info = (int(data), channel.modulation if data else 0, int(data and channel.symbol == 0))
            valid = 8 | sum(1 << (2 - bit) for bit in range(3) if channel.transformed > bit)
            older = channel.history[1]
            self.done.append((number, channel.slot, valid, int(older[0] and not channel.held), older[1], older[2]))
            # the FFT hands its verdict back well before symbol 2 ends
            passed = fft.guard_pass(fft.transform(window))
            self.verdicts.append((number, channel.slot, passed))
            self.band(number, channel.slot, passed)
            channel.history = [info, channel.history[0]]
            channel.transformed = min(channel.transformed + 1, 3)
            channel.slot = (channel.slot + 1) & 3
