#!/usr/bin/env python3
"""Build and run the filter testbench at each issue interval."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
BUILD = os.path.join(ROOT, "build", "datapath")
SOURCES = [
    "rtl/dcr_pkg.sv",
    "rtl/clock_gate.sv",
    "tests/filter/clock_gate_model.sv",
    "rtl/align_shift.sv",
    "rtl/leading_one.sv",
    "rtl/stage_delay.sv",
    "rtl/gap_multiply.sv",
    "rtl/record_store.sv",
    "rtl/mult18.sv",
    "rtl/innovation.sv",
    "rtl/prediction.sv",
    "rtl/reciprocal.sv",
    "rtl/update.sv",
    "rtl/filter.sv",
    "tests/filter/filter_tb.sv",
]


def build(interval):
    folder = os.path.join(BUILD, f"sim_i{interval}")
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "filter_tb", f"-GISSUE_INTERVAL={interval}",
               "--Mdir", folder, "-o", "filter_tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "filter_tb")


def run(binary, interval, corrupt):
    name = f"vectors_i{interval}" + ("_corrupt" if corrupt else "")
    folder = os.path.join(BUILD, name)
    command = [sys.executable, os.path.join(HERE, "gen_vectors.py"), "--interval", str(interval),
               "--output", folder]
    if corrupt:
        command.append("--corrupt")
    subprocess.run(command, check=True)
    result = subprocess.run([binary, f"+vectors={folder}"], capture_output=True, text=True,
                            timeout=600)
    lines = [line for line in result.stdout.splitlines() if "passed" in line or "FAIL" in line]
    for line in lines[:12]:
        print("  " + line)
    return result.returncode == 0


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=BUILD, help="folder for the simulators and vectors")
    parser.add_argument("--intervals", default="1,2,3")
    arguments = parser.parse_args()
    BUILD = os.path.abspath(arguments.build)
    passed = 0
    failed = 0
    for interval in [int(value) for value in arguments.intervals.split(",")]:
        binary = build(interval)
        if run(binary, interval, False):
            passed += 1
        else:
            print(f"interval {interval}: FAILED")
            failed += 1
        if interval == 2:
            # A wrong expected word must be caught
            if run(binary, interval, True):
                print("corrupted vector was not detected")
                failed += 1
            else:
                print("corrupted vector detected as expected")
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
