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
        seed, coarse, bounds, q_phase=0.0, gaps=None, quiet=False):
    """One channel from a restart. gaps maps a record index to the gap before it."""
    gaps = gaps or {}
    generator = random.Random(seed)
    nominal = int(nominal_ticks * 65536)
    fields = {
        "q_phase": fixed.encode(q_phase),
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
    collapsed = False
    limited = False
    for index in range(1, records):
        gap = gaps.get(index, 1)
        for _ in range(gap):
            true_interval += generator.gauss(0.0, math.sqrt(q_freq))
            true_phase += true_interval
        measured = true_phase + generator.gauss(0.0, math.sqrt(meas_noise))
        measured_ticks = int(round(measured))
        timestamp = measured_ticks & 0xFFFFFFFF
        phase, freq, cov, word = fixed.step(phase, freq, cov, timestamp, False, False,
                                            gap, False, nominal=nominal, **fields)
        if coarse:
            freq = fixed.mask(round(fixed.signed(freq, 32) / 4096.0) * 4096, 32)
        state, covariance = double_step(state, covariance, float(measured_ticks), gap,
                                        q_phase, q_freq, meas_noise)
        double_word = nominal_ticks + state[1]
        fixed_word = word * FREQ_LSB
        if freq in (0x7FFFFFFF, 0x80000000):
            limited = True
        p11 = fixed.value_of(cov)[2]
        if p11 <= 0.0:
            collapsed = True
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
    failures = []
    if rms_error > bounds["rms_ratio"] * double_rms + FREQ_LSB:
        failures.append("frequency word is less accurate than the double-precision filter")
    if worst_ratio > bounds["p11_ratio"]:
        failures.append("p11 differs from the double-precision filter")
    if collapsed:
        failures.append("p11 reached zero")
    result = {
        "rms": rms_error / FREQ_LSB,
        "double_rms": double_rms / FREQ_LSB,
        "p11_ratio": worst_ratio,
        "collapsed": collapsed,
        "limited": limited,
        "word": word * FREQ_LSB,
        "failures": failures,
    }
    if quiet:
        return result
    print(f"{name}: records {records}, q_freq {q_freq:g}, meas_noise {meas_noise:g}")
    print(f"  final word {word * FREQ_LSB:.6f}, double {nominal_ticks + state[1]:.6f}, true {true_interval:.6f}")
    print(f"  word against double, worst in second half: {worst_word / FREQ_LSB:.2f} LSB")
    print(f"  word against truth, rms in second half: {rms_error / FREQ_LSB:.2f} LSB"
          f" (double {double_rms / FREQ_LSB:.2f} LSB)")
    print(f"  p11 fixed {final_p11:.4g}, double {covariance[2]:.4g}, worst ratio from record 16 on {worst_ratio:.3f}")
    print(f"  p00 fixed {final_p00:.4g}, double {covariance[0]:.4g}, scale {cov >> 60}")
    for failure in failures:
        print(f"  FAIL {failure}")
    return result


def restart_runs(profile, gap_values, records, bounds):
    """A first gap after the restart, or a burst after record 1 or 2.

    A single run of a few hundred records is too short for the word error to
    settle: the two filters round their predicted phases to whole ticks, and
    where they round differently the frequency takes a different step. The
    word error is therefore judged on the runs of a profile together, and p11
    on every run."""
    meas_noise, init_var, q_freq, q_phase = profile
    fixed_square = 0.0
    double_square = 0.0
    runs = 0
    p11_failed = []
    word_missed = []
    worst_ratio = (1.0, 0, 0)
    for position in (1, 2, 3):
        for gap in gap_values:
            if position > 1 and gap == 1:
                continue
            result = run("restart", records, 25000.0, 0.5, meas_noise, q_freq, init_var,
                         1000 * position + gap, False, bounds, q_phase=q_phase,
                         gaps={position: gap}, quiet=True)
            runs += 1
            fixed_square += result["rms"] ** 2
            double_square += result["double_rms"] ** 2
            if result["p11_ratio"] > worst_ratio[0]:
                worst_ratio = (result["p11_ratio"], position, gap)
            if result["p11_ratio"] > bounds["p11_ratio"] or result["collapsed"]:
                p11_failed.append((position, gap, result))
            if result["rms"] > bounds["rms_ratio"] * result["double_rms"] + 1.0:
                word_missed.append(result)
    fixed_rms = math.sqrt(fixed_square / runs)
    double_rms = math.sqrt(double_square / runs)
    limited = sum(1 for result in word_missed if result["limited"])
    passed = fixed_rms <= bounds["rms_ratio"] * double_rms + 1.0 and not p11_failed
    print(f"restart meas_noise {meas_noise:g}, init_var {init_var:g}, q_freq {q_freq:g},"
          f" q_phase {q_phase:g}: {runs} runs, word rms {fixed_rms:.2f} LSB"
          f" (double {double_rms:.2f} LSB), worst p11 ratio {worst_ratio[0]:.4g}"
          f" (gap {worst_ratio[2]} before record {worst_ratio[1]}),"
          f" {len(word_missed)} runs above the word bound alone ({limited} with the"
          f" deviation at its limit){'' if passed else ', FAIL'}")
    for position, gap, result in p11_failed[:3]:
        zero = ", p11 reached zero" if result["collapsed"] else ""
        print(f"  FAIL gap {gap} before record {position}: p11 ratio {result['p11_ratio']:.4g}{zero},"
              f" word {result['rms']:.1f} LSB against {result['double_rms']:.1f} LSB,"
              f" final word {result['word']:.6f}")
    return passed, fixed_rms / double_rms, worst_ratio[0]


# (meas_noise, init_var, q_freq, q_phase)
NAMED_PROFILES = [
    (1.0, 1e4, 1e-12, 0.0),
    (100.0, 1e4, 1e-10, 0.0),
    (1e4, 1e6, 1e-10, 0.0),
    (1.0, 1.0, 1e-12, 0.0),
]

# Profile range corners and steps. The q_phase limit turns at meas_noise 100, where
# 10^-2 meas_noise meets 1 tick^2.
GRID_PROFILES = [
    (meas_noise, init_ratio * meas_noise, freq_ratio * meas_noise, q_phase)
    for meas_noise in (1.0, 100.0, 1e3)
    for init_ratio in (1e-4, 1e-2, 1.0, 1e2)
    for freq_ratio in (1e-14, 1e-10, 1e-6)
    for q_phase in (0.0, min(1e-2 * meas_noise, 1.0))
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--records", type=int, default=200000)
    parser.add_argument("--restart-records", type=int, default=600)
    parser.add_argument("--quick", action="store_true",
                        help="restart runs of the named profiles only")
    parser.add_argument("--coarse", action="store_true",
                        help="round the frequency state to 16.16 after every step")
    parser.add_argument("--self-test", action="store_true",
                        help="run with --coarse and expect a failure")
    arguments = parser.parse_args()
    coarse = arguments.coarse or arguments.self_test
    bounds = {"p11_ratio": 1.1, "rms_ratio": 1.1}
    passed = True
    passed &= not run("slow filter", arguments.records, 25000.0, 0.005, 1.0, 1e-12, 1.0,
                      1, coarse, bounds)["failures"]
    passed &= not run("fast filter", arguments.records // 4, 25000.0, 0.005, 1.0, 1e-6, 1.0,
                      2, coarse, bounds)["failures"]
    if not arguments.self_test:
        every_gap = list(range(1, 64))
        for profile in NAMED_PROFILES:
            passed &= restart_runs(profile, every_gap, arguments.restart_records, bounds)[0]
        if not arguments.quick:
            worst_word = 0.0
            worst_ratio = 1.0
            for profile in GRID_PROFILES:
                grid_passed, word_ratio, p11_ratio = restart_runs(
                    profile, every_gap, arguments.restart_records, bounds)
                passed &= grid_passed
                worst_word = max(worst_word, word_ratio)
                worst_ratio = max(worst_ratio, p11_ratio)
            print(f"grid: {len(GRID_PROFILES)} profiles, worst word rms {worst_word:.4f} times"
                  f" the double-precision filter's, worst p11 ratio {worst_ratio:.4g}")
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
