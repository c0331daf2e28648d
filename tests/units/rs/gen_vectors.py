"""Write the Reed-Solomon unit test vectors from the model."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rs  # noqa: E402

SEED = 20261
CODEWORDS = 240
OUT_DIR = os.path.join(ROOT, "tests", "cases", "rs_decoder")
HEADER = "// written by tests/units/rs/gen_vectors.py from model/rs.py\n"


def hex_bytes(values):
    # byte 0 in the lowest bits
    return "".join("%02x" % value for value in reversed(list(values)))


def main():
    rng = random.Random(SEED)
    weights = [3, 3, 3, 3, 3, 4, 2, 2, 1, 1, 1]
    received_lines = []
    expected_lines = []
    table = {}
    failures = 0
    for index in range(CODEWORDS):
        data = bytes(rng.randrange(256) for _ in range(rs.K))
        codeword = list(rs.rs_encode(data))
        errors = rng.choices(range(len(weights)), weights)[0]
        if index < 11:
            errors = index
        positions = rng.sample(range(rs.N), errors)
        received = list(codeword)
        for position in positions:
            received[position] ^= rng.randrange(1, 256)
        detail = rs.rs_decode_detail(received)
        flagged = detail["uncorrectable"]
        corrected = (not flagged) and len(detail["errors"]) > 0
        if errors <= rs.T and (flagged or detail["data"] != data):
            failures += 1
        row = table.setdefault(errors, [0, 0, 0])
        row[0] += 1
        row[1] += flagged
        row[2] += (not flagged) and detail["data"] != data
        received_lines.append(hex_bytes(received))
        expected_lines.append("%02x%02x%02x%s" % (errors, flagged, corrected, hex_bytes(detail["data"])))

    os.makedirs(OUT_DIR, exist_ok=True)
    with open(os.path.join(OUT_DIR, "received.hex"), "w") as handle:
        handle.write(HEADER)
        handle.write("\n".join(received_lines) + "\n")
    with open(os.path.join(OUT_DIR, "expected.hex"), "w") as handle:
        handle.write(HEADER)
        handle.write("\n".join(expected_lines) + "\n")

    print("errors  codewords  flagged  miscorrected")
    for errors in sorted(table):
        row = table[errors]
        print("%6d  %9d  %7d  %12d" % (errors, row[0], row[1], row[2]))
    if failures:
        print("MODEL FAIL: %d codewords with five errors or fewer not corrected" % failures)
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
