#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
CASE = "viterbi_unit"
SEED = 7

sys.path.insert(0, os.path.join(ROOT, "model"))
import viterbi  # noqa: E402


def model_check():
    failures = viterbi.self_test(SEED)
    print(f"model: {failures} failures on clean blocks and against the unbounded decoder")
    return failures == 0


def case_check(build):
    # the committed case must be what the model writes today
    fresh = os.path.join(build, CASE)
    viterbi.write_case(fresh, SEED)
    committed = os.path.join(ROOT, "tests", "cases", CASE)
    names = ["llr.hex", "expected.hex", "counts.hex"]
    match, mismatch, errors = filecmp.cmpfiles(committed, fresh, names, shallow=False)
    for name in mismatch + errors:
        print(f"case: {name} differs from the model or is missing")
    return not mismatch and not errors


def start_build(units, build):
    folder = os.path.join(build, f"obj_{units}")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", f"-GACS_UNITS={units}",
               "--top-module", "tb_viterbi", "-F", os.path.join(HERE, "files.f"),
               "-Mdir", folder, "-o", "tb"]
    log = open(os.path.join(build, f"build_{units}.log"), "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), folder, log


def run_bench(units, folder):
    case = os.path.join(ROOT, "tests", "cases", CASE)
    try:
        result = subprocess.run([os.path.join(folder, "tb"), f"+case={case}"],
                                capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"bench ACS_UNITS={units}: did not run ({error})")
        return False
    for line in result.stdout.splitlines():
        if line.startswith(("FIGURE", "PASS", "FAIL")) or "Error" in line:
            print(f"  {line}")
    passed = result.returncode == 0 and re.search(rf"^PASS tb_viterbi ACS_UNITS={units}:", result.stdout, re.M)
    print(f"bench ACS_UNITS={units}: {'pass' if passed else 'FAIL'}")
    return bool(passed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", help="folder for build output (default: a new temporary folder)")
    parser.add_argument("--units", type=int, nargs="+", default=[16, 32])
    arguments = parser.parse_args()
    build = arguments.build or tempfile.mkdtemp(prefix="viterbi_unit_")
    os.makedirs(build, exist_ok=True)

    builds = []
    try:
        for units in arguments.units:
            builds.append((units, *start_build(units, build)))
    except OSError as error:
        print(f"simulator did not start: {error}")
        return 1

    passed = model_check()
    passed = case_check(build) and passed

    for units, process, folder, log in builds:
        try:
            code = process.wait(timeout=600)
        except subprocess.TimeoutExpired:
            process.kill()
            code = -1
        log.close()
        if code != 0:
            print(f"build ACS_UNITS={units}: failed, see {log.name}")
            passed = False
            continue
        passed = run_bench(units, folder) and passed

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
