#!/usr/bin/env python3
"""Issue stream and expected write-backs for the filter testbench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import filter as model  # noqa: E402

# Stage numbers of rtl/dcr_pkg.sv
STATE_READ = 4
STATE_USE = 6
STATE_WRITE = 22
CHANNELS = 512


def make_profiles(generator):
    profiles = [
        # Slow filter, the planned service profile
        dict(q_phase=0, q_freq=model.encode(1e-12), meas_noise=model.encode(1.0),
             init_var=model.encode(1.0), nominal=25000 << 16),
        # Fast filter with phase noise
        dict(q_phase=model.encode(1e-3), q_freq=model.encode(1e-6),
             meas_noise=model.encode(2.0), init_var=model.encode(4.0),
             nominal=(8000 << 16) | 0x8000),
        # Large initial variance and a short interval
        dict(q_phase=model.encode(0.5), q_freq=model.encode(1e-4),
             meas_noise=model.encode(0.25), init_var=model.encode(5000.0),
             nominal=(700 << 16) | 0x1234),
    ]
    # Restart and loss-burst profiles
    for meas_noise, init_var, q_freq in ((1.0, 1e4, 1e-12), (100.0, 1e4, 1e-10), (1e4, 1e6, 1e-10)):
        profiles.append(dict(q_phase=0, q_freq=model.encode(q_freq),
                             meas_noise=model.encode(meas_noise),
                             init_var=model.encode(init_var), nominal=25000 << 16))
    # Random fields, including unnormalized and extreme ones
    for _ in range(5):
        fields = {}
        for name in ("q_phase", "q_freq", "meas_noise", "init_var"):
            fields[name] = (generator.randrange(64) << 18) | generator.randrange(1 << 18)
        fields["nominal"] = generator.randrange(1 << 32)
        profiles.append(fields)
    return profiles


BURST_PROFILES = (0, 3, 4, 5)
BURST_NOISE = {0: 1.0, 3: 1.0, 4: 10.0, 5: 100.0}


def burst_script(generator):
    """A restart, then a gap of 2 to 63 before record 1, 2 or 3 of it."""
    position = generator.choice([1, 2, 3])
    gap = generator.choice([63, 48, generator.randrange(2, 64)])
    script = [(True, 1)]
    for index in range(1, generator.randrange(8, 24)):
        script.append((False, gap if index == position else 1))
    return script


def warm_state(generator, profile):
    """A plausible state word triple from a short private run of the model."""
    phase, freq, cov, _ = model.step(0, 0, 0, generator.randrange(1 << 32), False, True, 1,
                                     False, **profile)
    timestamp = phase >> 12
    for _ in range(generator.randrange(0, 40)):
        gap = generator.choice([1, 1, 1, 2, 5])
        timestamp += gap * (profile["nominal"] >> 16) + generator.randrange(-3, 4)
        phase, freq, cov, _ = model.step(phase, freq, cov, timestamp & 0xFFFFFFFF, False,
                                         False, gap, False, **profile)
    return phase, freq, cov


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interval", type=int, required=True)
    parser.add_argument("--records", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected frequency word")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed * 10 + arguments.interval)
    interval = arguments.interval
    os.makedirs(arguments.output, exist_ok=True)

    profiles = make_profiles(generator)
    active = list(range(0, CHANNELS, 17))[:24] + [CHANNELS - 1]
    channel_profile = {channel: generator.randrange(len(profiles)) for channel in active}
    channel_profile[active[0]] = 0
    channel_profile[active[1]] = 1
    # Channels that run restarts followed by loss bursts
    bursting = [channel for channel in range(5, CHANNELS, 41)][:8]
    for index, channel in enumerate(bursting):
        channel_profile[channel] = BURST_PROFILES[index % len(BURST_PROFILES)]
    scripts = {channel: [] for channel in bursting}
    true_clock = {channel: 0.0 for channel in bursting}

    # Initial SRAM contents
    memory = {"phase": [0] * CHANNELS, "freq": [0] * CHANNELS, "cov": [0] * CHANNELS}
    for channel in active:
        phase, freq, cov = warm_state(generator, profiles[channel_profile[channel]])
        memory["phase"][channel] = phase
        memory["freq"][channel] = freq
        memory["cov"][channel] = cov
    # Phases near the wraps of 2^16, 2^20, 2^24 and 2^32 ticks
    offsets = [(1 << 16) - 30000, (1 << 20) - 30000, (1 << 24) - 30000, (1 << 32) - 30000]
    true_time = {}
    for index, channel in enumerate(active):
        true_time[channel] = offsets[index % 4] + generator.randrange(1000)
    state = {channel: (memory["phase"][channel], memory["freq"][channel],
                       memory["cov"][channel]) for channel in active + bursting}
    started = {channel: False for channel in active}
    counts = {"k0 R forms": 0, "direct p11": 0, "scale moves of 2 or more": 0, "bursts": 0}

    issues = []
    expected = []
    last_issue = {}
    cycle = 10
    forward_depths = set()
    while len(issues) < arguments.records:
        # Spacing of ISSUE_INTERVAL most of the time, with idle cycles
        if generator.random() < 0.7:
            cycle += interval
        else:
            cycle += interval + generator.randrange(1, 6)
        ready = [channel for channel in active + bursting
                 if channel not in last_issue or cycle - last_issue[channel] >= STATE_WRITE - STATE_USE]
        if not ready:
            continue
        # Favour the channels that can take a forward
        forwardable = [channel for channel in ready if channel in last_issue
                       and cycle - last_issue[channel] <= STATE_WRITE - STATE_READ]
        if forwardable and generator.random() < 0.5:
            channel = generator.choice(forwardable)
        else:
            channel = generator.choice(ready)
        profile = profiles[channel_profile[channel]]
        forward = channel in last_issue and cycle - last_issue[channel] <= STATE_WRITE - STATE_READ

        if channel in scripts:
            # Restart and loss-burst sequence, 25,000.5 ticks per interval
            if not scripts[channel]:
                scripts[channel] = burst_script(generator)
            restart, gap = scripts[channel].pop(0)
            gap_reset = False
            released = False
            if restart:
                true_clock[channel] = generator.randrange(1 << 32)
                forward = False
            elif gap > 1:
                counts["bursts"] += 1
            true_clock[channel] += gap * 25000.5
            deviation = generator.gauss(0.0, 1.0) * BURST_NOISE[channel_profile[channel]]
            timestamp = int(round(true_clock[channel] + deviation)) & 0xFFFFFFFF
        else:
            # Record kind
            choice = generator.random()
            restart = (not started[channel] and generator.random() < 0.5) or choice < 0.02
            gap_reset = not restart and choice < 0.05
            released = not restart and generator.random() < 0.2
            gap = generator.choice([1, 1, 1, 1, 2, 3, 7, 63]) if generator.random() < 0.9 \
                else generator.randrange(1, 64)
            interval_ticks = (profile["nominal"] >> 16) or 1
            true_time[channel] += gap * interval_ticks
            jitter = generator.randrange(-2, 3)
            if generator.random() < 0.02:
                jitter = generator.choice([1 << 19, -(1 << 19), 150000, -150000])
            timestamp = (true_time[channel] + jitter) & 0xFFFFFFFF
            if released:
                timestamp = (generator.randrange(1 << 16) << 16) | (timestamp & 0xFFFF)
            if restart:
                forward = False
            started[channel] = True

        phase, freq, cov = state[channel]
        trace = {}
        new_phase, new_freq, new_cov, word = model.step(
            phase, freq, cov, timestamp, released, restart, gap, gap_reset, trace=trace, **profile)
        counts["k0 R forms"] += int(trace["noise_form"])
        counts["direct p11"] += int(trace["direct_form"])
        counts["scale moves of 2 or more"] += int(abs(trace["adjust"]) >= 2 or abs(trace["scale_step"]) >= 2)
        state[channel] = (new_phase, new_freq, new_cov)
        if forward:
            newer = sum(1 for record in issues
                        if record[0] > last_issue[channel] and record[0] <= cycle - (STATE_WRITE - STATE_USE))
            forward_depths.add(newer)
        last_issue[channel] = cycle
        issues.append((cycle, channel, timestamp, int(released), int(restart), gap,
                       int(gap_reset), int(forward), profile["q_phase"], profile["q_freq"],
                       profile["meas_noise"], profile["init_var"], profile["nominal"]))
        expected.append([channel, new_phase, new_freq, new_cov, word])

    if arguments.corrupt:
        expected[len(expected) // 2][4] ^= 1

    with open(os.path.join(arguments.output, "issue.hex"), "w") as handle:
        for record in issues:
            handle.write(" ".join(f"{value:x}" for value in record) + "\n")
    with open(os.path.join(arguments.output, "expected.hex"), "w") as handle:
        for record in expected:
            handle.write(" ".join(f"{value:x}" for value in record) + "\n")
    for name, words in memory.items():
        with open(os.path.join(arguments.output, name + ".hex"), "w") as handle:
            for word in words:
                handle.write(f"{word:x}\n")
    print(f"interval {interval}: {len(issues)} records, forward depths {sorted(forward_depths)}, "
          + ", ".join(f"{name} {count}" for name, count in counts.items()))


if __name__ == "__main__":
    main()
