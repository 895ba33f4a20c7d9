#!/usr/bin/env python3
"""Fixed-point filter against a double-precision Kalman filter on long runs."""

import argparse
import math
import random
import sys

import filter as fixed

FREQ_LSB = 2.0 ** -16


def double_step(state, covariance, measurement, gap, q_phase, q_freq, meas_noise):
    phase, deviation, nominal = state
    p00, p01, p11 = covariance
    phase = phase + gap * (nominal + deviation)
    p00 = p00 + 2 * gap * p01 + gap * gap * p11 + gap * q_phase
    p01 = p01 + gap * p11
    p11 = p11 + gap * q_freq
    variance = p00 + meas_noise
    gain0 = p00 / variance
    gain1 = p01 / variance
    error = measurement - math.floor(phase + 0.5)
    phase = phase + gain0 * error
    deviation = deviation + gain1 * error
    p11 = p11 - gain1 * p01
    p01 = p01 - gain0 * p01
    p00 = p00 - gain0 * p00
    return (phase, deviation, nominal), (p00, p01, p11)


def run(name, records, nominal_ticks, offset, meas_noise, q_freq, init_var,
        seed, coarse, bounds):
    generator = random.Random(seed)
    nominal = int(nominal_ticks * 65536)
    fields = {
        "q_phase": 0,
        "q_freq": fixed.encode(q_freq),
        "meas_noise": fixed.encode(meas_noise),
        "init_var": fixed.encode(init_var),
    }
    true_phase = 1000.0
    true_interval = nominal_ticks + offset
    timestamp = int(round(true_phase))
    phase, freq, cov, word = fixed.step(0, 0, 0, timestamp, False, True, 1, False,
                                        nominal=nominal, **fields)
    state = (float(timestamp), 0.0, nominal_ticks)
    covariance = (init_var, 0.0, init_var)
    worst_word = 0.0
    worst_ratio = 1.0
    settled_error = 0.0
    double_error = 0.0
    settled_count = 0
    for index in range(1, records):
        true_interval += generator.gauss(0.0, math.sqrt(q_freq))
        true_phase += true_interval
        measured = true_phase + generator.gauss(0.0, math.sqrt(meas_noise))
        measured_ticks = int(round(measured))
        timestamp = measured_ticks & 0xFFFFFFFF
        phase, freq, cov, word = fixed.step(phase, freq, cov, timestamp, False, False,
                                            1, False, nominal=nominal, **fields)
        if coarse:
            freq = fixed.mask(round(fixed.signed(freq, 32) / 4096.0) * 4096, 32)
        state, covariance = double_step(state, covariance, float(measured_ticks), 1, 0.0,
                                        q_freq, meas_noise)
        double_word = nominal_ticks + state[1]
        fixed_word = word * FREQ_LSB
        p11 = fixed.value_of(cov)[2]
        if index >= 16:
            worst_ratio = max(worst_ratio, p11 / covariance[2], covariance[2] / max(p11, 1e-300))
        if index > records // 2:
            worst_word = max(worst_word, abs(fixed_word - double_word))
            settled_error += (fixed_word - true_interval) ** 2
            double_error += (double_word - true_interval) ** 2
            settled_count += 1
    rms_error = math.sqrt(settled_error / settled_count)
    double_rms = math.sqrt(double_error / settled_count)
    final_p00, final_p01, final_p11 = fixed.value_of(cov)
    print(f"{name}: records {records}, q_freq {q_freq:g}, meas_noise {meas_noise:g}")
    print(f"  final word {word * FREQ_LSB:.6f}, double {nominal_ticks + state[1]:.6f}, true {true_interval:.6f}")
    print(f"  word against double, worst in second half: {worst_word / FREQ_LSB:.2f} LSB")
    print(f"  word against truth, rms in second half: {rms_error / FREQ_LSB:.2f} LSB"
          f" (double {double_rms / FREQ_LSB:.2f} LSB)")
    print(f"  p11 fixed {final_p11:.4g}, double {covariance[2]:.4g}, worst ratio from record 16 on {worst_ratio:.3f}")
    print(f"  p00 fixed {final_p00:.4g}, double {covariance[0]:.4g}, scale {cov >> 60}")
    failures = []
    if rms_error > bounds["rms_ratio"] * double_rms + FREQ_LSB:
        failures.append("frequency word is less accurate than the double-precision filter")
    if worst_ratio > bounds["p11_ratio"]:
        failures.append("p11 differs from the double-precision filter")
    if final_p11 <= 0.0:
        failures.append("p11 collapsed to zero")
    for failure in failures:
        print(f"  FAIL {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", type=int, default=200000)
    parser.add_argument("--coarse", action="store_true",
                        help="round the frequency state to 16.16 after every step")
    parser.add_argument("--self-test", action="store_true",
                        help="run with --coarse and expect a failure")
    arguments = parser.parse_args()
    coarse = arguments.coarse or arguments.self_test
    bounds = {"p11_ratio": 1.1, "rms_ratio": 1.1}
    passed = True
    passed &= run("slow filter", arguments.records, 25000.0, 0.005, 1.0, 1e-12, 1.0,
                  1, coarse, bounds)
    passed &= run("fast filter", arguments.records // 4, 25000.0, 0.005, 1.0, 1e-6, 1.0,
                  2, coarse, bounds)
    if arguments.self_test:
        if passed:
            print("self-test: the coarse format passed, which it must not")
            return 1
        print("self-test: the coarse format failed as expected")
        return 0
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
