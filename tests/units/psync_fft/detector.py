import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import format as fmt  # noqa: E402
import psync  # noqa: E402
from stimulus import received, word  # noqa: E402

RUNS = 30
FRAMES = 3
NUMBER = 2


def run(seed, snr_db, modulation):
    rng = np.random.default_rng(1000 + seed)
    cfo = float(rng.uniform(-0.3, 0.3))
    frame_len = int(rng.integers(2, 9))
    offset = int(rng.integers(10, 200))
    stream = received(NUMBER, modulation, frame_len, FRAMES, offset, snr_db, cfo, 500 + seed, rms=150.0)
    starts = [offset + (frame * (frame_len + 2) + 2) * fmt.SYMBOL_LEN for frame in range(FRAMES + 1)]
    unit = psync.Psync()
    channel = unit.channels[NUMBER]
    windows = {}
    false = 0
    timed = []
    freq_error = None
    for index, value in enumerate(stream):
        before = len(unit.events)
        unit.push(word(NUMBER, value), 0xFF, modulation << (2 * NUMBER), frame_len << (6 * NUMBER))
        for event in unit.events[before:]:
            if event[1] not in ("lock", "confirm"):
                continue
            near = [frame for frame, start in enumerate(starts) if abs(index - start) < 20]
            if not near:
                false += 1
                continue
            # the sample has been counted already, so its own position is one less
            own = channel.position - 1
            windows[near[0]] = psync.WINDOW_START + index - starts[near[0]] - own
            timed.append(event[3])
        if windows and channel.state == psync.LOCKED and not channel.freq_pending:
            freq_error = channel.freq / 32768 - cfo
    return windows, false, timed, freq_error


def main():
    failures = 0
    for modulation in (fmt.MOD_QPSK, fmt.MOD_64QAM):
        for snr_db in (20.0, 15.0, 10.0):
            starts = []
            freq_errors = []
            timed = []
            missed = 0
            false = 0
            for seed in range(RUNS):
                windows, wrong, how, freq_error = run(seed, snr_db, modulation)
                missed += FRAMES + 1 - len(windows)
                false += wrong
                starts.extend(windows.values())
                timed.extend(how)
                if freq_error is not None:
                    freq_errors.append(freq_error)
            late = sum(1 for start in starts if start > fmt.CP)
            rms = float(np.sqrt(np.mean(np.square(freq_errors))))
            worst = float(np.max(np.abs(freq_errors)))
            spread = ", ".join(f"{start}: {starts.count(start)}" for start in sorted(set(starts)))
            print(f"{fmt.MOD_NAMES[modulation]:6s} {snr_db:4.0f} dB: {RUNS * (FRAMES + 1)} sync symbols, "
                  f"{missed} missed, {false} false, {late} late windows, {timed.count('rise')} timed by the rise, "
                  f"CFO error rms {rms:.4f} max {worst:.4f} subcarrier")
            print(f"       window starts (body at {fmt.CP}): {spread}")
            if snr_db >= 20.0 and (missed or false or late or worst > 0.05):
                failures += 1
    print("DETECTOR PASS" if failures == 0 else "DETECTOR FAIL")
    return failures


if __name__ == "__main__":
    sys.exit(1 if main() else 0)
