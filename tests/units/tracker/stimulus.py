#!/usr/bin/env python3
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))
import tracker  # noqa: E402

CASE = os.path.join(ROOT, "tests", "cases", "tracker_unit")
SEED = 11


def symbols(rng, modulation, amplitude, doppler, timing, snr_db, paths=((0, 1.0),), offset=0):
    """Four received symbols s-3 .. s as 64 bins of (re, im) integers."""
    k_all = np.arange(64)
    k_signed = np.where(k_all >= 32, k_all - 64, k_all)
    phases = rng.uniform(0, 2 * np.pi, (len(paths), 8))
    angles = rng.uniform(0, 2 * np.pi, (len(paths), 8))
    sigma = amplitude / np.sqrt(2 * 10 ** (snr_db / 10))
    grid = []
    for s in range(4):
        response = np.zeros(64, dtype=complex)
        for (delay, gain), phase, angle in zip(paths, phases, angles):
            fade = np.exp(1j * (2 * np.pi * doppler * np.cos(angle) * (s + offset) + phase)).sum() / np.sqrt(8)
            response += gain * fade * np.exp(-2j * np.pi * k_signed * (timing + delay) / 64)
        bins = np.zeros(64, dtype=complex)
        width = 2 * (modulation + 1)
        for k in tracker.PILOT_K:
            bins[k % 64] = 1.0
        for k in tracker.DATA_K:
            bits = list(rng.integers(0, 2, width))
            bins[k % 64] = tracker.map_subcarrier(bits, modulation)
        received = bins * response * amplitude + sigma * (rng.standard_normal(64) + 1j * rng.standard_normal(64))
        grid.append([(int(np.clip(np.rint(v.real), -32768, 32767)), int(np.clip(np.rint(v.imag), -32768, 32767)))
                     for v in received])
    return grid


def jobs(rng):
    # (chan, slot, valid, eq_valid, mod, first, grid)
    cases = []
    cases.append((0, 3, 0xF, 1, 0, 1, symbols(rng, 0, 3000, 0.0, 0, 12)))
    cases.append((5, 1, 0xF, 1, 1, 0, symbols(rng, 1, 2500, 0.05, 2, 20)))
    cases.append((7, 0, 0xF, 1, 2, 0, symbols(rng, 2, 4000, 0.01, 1, 30)))
    cases.append((2, 2, 0xE, 1, 2, 1, symbols(rng, 2, 4000, 0.02, 0, 30)))
    cases.append((3, 1, 0xF, 0, 1, 0, symbols(rng, 1, 2000, 0.0, 0, 20)))
    cases.append((4, 0, 0xF, 1, 3, 0, symbols(rng, 0, 1500, 0.03, -1, 15)))
    cases.append((6, 3, 0xF, 1, 2, 0, symbols(rng, 2, 30000, 0.0, 2, 40)))
    cases.append((1, 2, 0xF, 1, 0, 0, symbols(rng, 0, 20, 0.0, 1, 25)))
    cases.append((0, 1, 0xF, 1, 1, 1, symbols(rng, 1, 3000, 0.12, 0, 25)))
    cases.append((7, 2, 0xE, 1, 0, 0, symbols(rng, 0, 3000, 0.09, 2, 10)))
    cases.append((5, 3, 0xF, 1, 2, 0, symbols(rng, 2, 5000, 0.005, 1, 35, paths=((0, 0.8), (3, 0.6)))))
    cases.append((3, 0, 0xF, 1, 1, 0, symbols(rng, 1, 1, 0.0, 0, -20)))
    cases.append((2, 1, 0xF, 1, 2, 0, [[(0, 0)] * 64 for _ in range(4)]))
    cases.append((6, 2, 0xF, 1, 1, 1, symbols(rng, 1, 8000, 0.07, 3, 22)))
    cases.append((4, 1, 0xF, 1, 2, 0, symbols(rng, 2, 4000, 0.035, 0, 40)))
    cases.append((1, 0, 0xE, 1, 1, 0, symbols(rng, 1, 4000, 0.035, 1, 40)))
    cases.append((3, 3, 0xF, 1, 2, 0, symbols(rng, 2, 4000, 0.0, 4, 35)))
    cases.append((5, 0, 0xF, 1, 2, 1, symbols(rng, 2, 4000, 0.0, -2, 35)))
    return cases


def write(folder):
    rng = np.random.default_rng(SEED)
    os.makedirs(folder, exist_ok=True)
    all_jobs = jobs(rng)
    job_lines = ["// written by tests/units/tracker/stimulus.py", f"{len(all_jobs):08x}"]
    expected_lines = ["// written by tests/units/tracker/stimulus.py"]
    summary = []
    for chan, slot, valid, eq_valid, modulation, first, grid in all_jobs:
        descriptor = chan | slot << 3 | valid << 5 | eq_valid << 9 | modulation << 10 | first << 12
        job_lines.append(f"{descriptor:08x}")
        # symbol s-3+i sits in slot (slot + 1 + i) mod 4, bins at bitrev6 offsets
        for window in range(4):
            symbol = (window - slot - 1) % 4
            for offset in range(64):
                job_lines.append(f"{tracker.pack_bin(grid[symbol][tracker.bitrev6(offset)]):08x}")
        trace = {}
        pairs = tracker.track(grid, valid, modulation, bool(first), trace) if eq_valid else []
        expected_lines.append(f"{len(pairs):03x}")
        for index, pair in enumerate(pairs):
            flag = int(first and index == 0)
            expected_lines.append(f"{flag << 11 | chan << 8 | tracker.pack_pair(pair):03x}")
        summary.append((chan, modulation, eq_valid, len(pairs), trace.get("doppler_class"), trace.get("slope"),
                        trace.get("level")))
    with open(os.path.join(folder, "jobs.hex"), "w") as handle:
        handle.write("\n".join(job_lines) + "\n")
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        handle.write("\n".join(expected_lines) + "\n")
    return summary


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else CASE
    for chan, modulation, eq_valid, count, doppler_class, slope, level in write(folder):
        print(f"job chan {chan} mod {modulation} eq_valid {eq_valid}: {count} pairs, "
              f"class {doppler_class}, slope {slope}, level {level}")


if __name__ == "__main__":
    main()
