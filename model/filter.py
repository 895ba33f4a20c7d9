"""Bit-exact model of one filter step, as the datapath document specifies."""

BIAS = 56
GUARD = 6
MANTISSA_MAX = (1 << 17) - 1
MANTISSA_MIN = -(1 << 17)
SEED_INDEX_BITS = 7
SEED_BITS = 10


def mask(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value = mask(value, bits)
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def align(value, shift, bits, max_left):
    """value * 2^shift rounded down, saturated to a signed word of bits.

    A left shift beyond max_left saturates every non-zero value."""
    if shift > max_left:
        if value == 0:
            return 0
        return saturate(value << bits, bits)
    if shift >= 0:
        return saturate(value << shift, bits)
    return saturate(value >> -shift, bits)


def lead(value):
    """Position of the highest one bit of a non-negative value, 0 for zero."""
    if value <= 0:
        return 0
    return value.bit_length() - 1


def field(word):
    return word & 0x3FFFF, (word >> 18) & 0x3F


def seed(index):
    """Reciprocal seed for s in [1 + index/128, 1 + (index+1)/128), units 2^-17."""
    middle = (2 * 128 + 2 * index + 1)
    exact = (1 << 17) * 2 * 128 / middle
    step = 1 << (17 - SEED_BITS + 1)
    return int(exact / step + 0.5) * step


SEED_TABLE = [seed(index) for index in range(1 << SEED_INDEX_BITS)]


def reciprocal(s_mantissa):
    """Seed and one Newton step: returns r1 ~ 2^33 / s for s in [2^16, 2^17)."""
    r0 = SEED_TABLE[(s_mantissa >> 9) & 0x7F]
    product1 = s_mantissa * r0
    error = signed((~product1) >> 9, 18)
    product2 = r0 * error
    correction = (product2 + (1 << 23)) >> 24
    return r0 + correction


def unpack_cov(cov):
    m00 = signed(cov, 18)
    m01 = signed(cov >> 18, 18)
    m11 = signed(cov >> 36, 18)
    exponent = (cov >> 54) & 0x3F
    scale = (cov >> 60) & 0xF
    return m00, m01, m11, exponent, scale


def pack_cov(m00, m01, m11, exponent, scale):
    return (mask(m00, 18) | (mask(m01, 18) << 18) | (mask(m11, 18) << 36)
            | (exponent << 54) | (scale << 60))


def step(phase, freq, cov, timestamp, released, restart, gap, gap_reset,
         q_phase, q_freq, meas_noise, init_var, nominal, trace=None):
    """One record. Returns (phase, freq, cov, frequency word)."""

    # Source state and initialization
    init = restart or gap_reset
    m00, m01, m11, exponent, scale = unpack_cov(cov)
    deviation = signed(freq, 32)
    if init:
        init_mantissa, init_exponent = field(init_var)
        m00 = init_mantissa >> 1
        m01 = 0
        m11 = init_mantissa >> 1
        exponent = min(init_exponent + 1, 63)
        scale = 0
        if released:
            phase = (phase & 0xF0000000) | (mask(timestamp, 16) << 12)
        else:
            phase = mask(timestamp, 20) << 12
        if restart:
            deviation = 0
        gap = 0

    # Phase prediction, 20.20 inside the pipeline
    gap_nominal = gap * nominal
    gap_deviation = gap * deviation
    phase_sum = (phase << 16) + (gap_nominal << 12) + gap_deviation
    phase_pred = mask(phase_sum >> 8, 40)

    # Covariance prediction, units of the guard-extended mantissas
    qp_mantissa, qp_exponent = field(q_phase)
    qf_mantissa, qf_exponent = field(q_freq)
    r_mantissa, r_exponent = field(meas_noise)
    noise_phase = align(gap * qp_mantissa, qp_exponent - exponent + GUARD, 38, 21)
    noise_freq = align(gap * qf_mantissa, qf_exponent - exponent + 2 * scale + GUARD, 31, 14)
    noise_meas = align(r_mantissa, r_exponent - exponent + GUARD, 42, 25)
    term01 = ((2 * gap * m01) << GUARD) >> scale
    term11 = ((gap * gap * m11) << GUARD) >> (2 * scale)
    sum00 = (m00 << GUARD) + term01 + term11 + noise_phase
    sum01 = (m01 << GUARD) + (((gap * m11) << GUARD) >> scale)
    sum11 = (m11 << GUARD) + noise_freq
    sum00 = max(sum00, 0)
    sum11 = max(sum11, 0)

    # Innovation
    phase_int = mask((phase_pred + (1 << 19)) >> 20, 20)
    if released:
        innovation = signed(timestamp - phase_int, 16)
    else:
        innovation = saturate(signed(timestamp - phase_int, 20), 18)

    # Innovation variance and block renormalization
    variance = sum00 + noise_meas
    variance_lead = lead(variance)
    block_lead = lead(sum00 | sum11)
    block_shift = block_lead - 22
    a00 = align(sum00, -block_shift, 24, 22)
    a01 = align(sum01, -block_shift, 24, 22)
    a11 = align(sum11, -block_shift, 24, 22)
    exponent_pred = exponent + block_shift
    gain_shift = variance_lead - block_shift - GUARD
    s_mantissa = align(variance, 16 - variance_lead, 18, 16) | (1 << 16)

    # Reciprocal and gains
    r1 = reciprocal(s_mantissa)
    p00 = a00 >> GUARD
    p01 = a01 >> GUARD
    gain0 = (p00 * r1) >> 17
    gain1 = (p01 * r1) >> 17

    # Update products
    phase_step = align(gain0 * innovation, 20 - gain_shift, 40, 20)
    freq_step = (align(gain1 * innovation, 29 - gain_shift - scale, 35, 29) + 1) >> 1
    drop00 = align(gain0 * p00, GUARD - gain_shift, 26, 6)
    drop01 = align(gain0 * p01, GUARD - gain_shift, 26, 6)
    drop11 = align(gain1 * p01, GUARD - gain_shift, 26, 6)
    if init:
        phase_step = 0
        freq_step = 0
        drop00 = 0
        drop01 = 0
        drop11 = 0

    # State update
    # The timestamp's low byte dithers the rounding to 20.12, so that a
    # constant fraction of the increment does not bias the frequency.
    phase_new = mask((phase_pred + phase_step + mask(timestamp, 8)) >> 8, 32)
    deviation_new = saturate(deviation + freq_step, 32)
    value00 = max(a00 - drop00, 0)
    value01 = saturate(a01 - drop01, 26)
    value11 = max(a11 - drop11, 0)

    # Update renormalization and scale
    lead00 = lead(value00)
    lead11 = lead(value11)
    update_lead = max(lead00, lead11)
    update_shift = 22 - update_lead
    adjust = 0
    if lead11 + 2 < update_lead and scale < 15:
        adjust = 1
    elif lead00 + 2 < update_lead and scale > 0:
        adjust = -1
    scale = scale + adjust
    n00 = value00 << update_shift
    n01 = saturate(value01 << update_shift, 26)
    n11 = value11 << update_shift
    if adjust > 0:
        n01 = saturate(n01 * 2, 26)
        n11 = n11 * 4
    elif adjust < 0:
        n01 = n01 >> 1
        n11 = n11 >> 2
    exponent_new = exponent_pred - update_shift
    m00 = min((n00 + (1 << (GUARD - 1))) >> GUARD, MANTISSA_MAX)
    m01 = saturate((n01 + (1 << (GUARD - 1))) >> GUARD, 18)
    m11 = min((n11 + (1 << (GUARD - 1))) >> GUARD, MANTISSA_MAX)
    exponent_new = max(0, min(63, exponent_new))

    cov_new = pack_cov(m00, m01, m11, exponent_new, scale)
    word = mask(nominal + ((deviation_new + (1 << 11)) >> 12), 32)
    if trace is not None:
        trace.update(locals())
    return phase_new, mask(deviation_new, 32), cov_new, word


def value_of(cov):
    """Covariance word as floating point (p00, p01, p11), for reports."""
    m00, m01, m11, exponent, scale = unpack_cov(cov)
    base = 2.0 ** (exponent - BIAS)
    return m00 * base, m01 * base / 2.0 ** scale, m11 * base / 4.0 ** scale


def encode(value):
    """Profile field for a non-negative variance, 17 significant bits."""
    if value <= 0:
        return 0
    exponent = 0
    while exponent < 63 and value * 2.0 ** (BIAS - exponent) >= (1 << 17):
        exponent += 1
    mantissa = int(value * 2.0 ** (BIAS - exponent) + 0.5)
    mantissa = min(mantissa, (1 << 18) - 1)
    return (exponent << 18) | mantissa
