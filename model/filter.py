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

    # Innovation variance and block renormalization. The scale moves so that
    # p11' has its leading one next to that of p00'.
    variance = sum00 + noise_meas
    variance_lead = lead(variance)
    lead_a = lead(sum00)
    lead_c = lead(sum11)
    scale_step = max(-scale, min(15 - scale, (lead_a - lead_c) >> 1))
    block_lead = max(lead_a, lead_c + 2 * scale_step)
    a00 = align(sum00, 22 - block_lead, 24, 22)
    a01 = align(sum01, 22 - block_lead + scale_step, 24, 22)
    a11 = align(sum11, 22 - block_lead + 2 * scale_step, 24, 22)
    exponent_pred = exponent + block_lead - 22
    scale_pred = scale + scale_step
    gain_shift = variance_lead - block_lead + 16
    s_mantissa = align(variance, 16 - variance_lead, 18, 16) | (1 << 16)

    # Measurement noise normalized for the forms k0 R and k1 R, which replace
    # p00' - k0 p00' and p01' - k0 p01' when k0 is above one half
    noise_lead = lead(noise_meas)
    noise_mantissa = align(noise_meas, 16 - noise_lead, 18, 16)
    noise_form = sum00 > noise_meas and not init
    noise_exponent = noise_lead - variance_lead

    # p11 without the cancellation, from the stored block:
    # p11 after the update = (p11 (p00 + g q_phase + R) - p01^2) / S + g q_freq.
    # It is taken where the leading ones put the result below half of p11'.
    zero_gap = max(0, (m00 << GUARD) + noise_phase + noise_meas)
    zero_lead = lead(zero_gap)
    zero_shift = zero_lead - 16
    zero_mantissa = align(zero_gap, 16 - zero_lead, 18, 16)
    product_zero = m11 * zero_mantissa
    square01 = align(m01 * m01, GUARD - zero_shift, 37, 22)
    numerator = max(0, product_zero - square01)
    numerator_lead = lead(numerator)
    numerator_mantissa = align(numerator, 16 - numerator_lead, 18, 16)
    numerator_exponent = numerator_lead - 16 + zero_shift - variance_lead - 1
    freq_lead = lead(noise_freq)
    common_exponent = max(numerator_exponent, freq_lead - 23)
    direct_form = noise_form and numerator_lead + zero_shift + 8 <= variance_lead + lead_c

    # Reciprocal and gains
    r1 = reciprocal(s_mantissa)
    p00 = a00 >> GUARD
    p01 = a01 >> GUARD
    gain0 = (p00 * r1) >> 17
    gain1 = (p01 * r1) >> 17

    # Update products
    phase_step = align(gain0 * innovation, 20 - gain_shift, 40, 20)
    freq_step = (align(gain1 * innovation, 29 - gain_shift - scale_pred, 35, 29) + 1) >> 1
    if noise_form:
        product00 = gain0 * noise_mantissa
        product01 = gain1 * noise_mantissa
        part00 = align(product00, -10, 26, 6)
        part01 = align(product01, -10, 26, 6)
    else:
        product00 = gain0 * p00
        product01 = gain0 * p01
        part00 = align(product00, GUARD - gain_shift, 26, 6)
        part01 = align(product01, GUARD - gain_shift, 26, 6)
    if direct_form:
        product11 = numerator_mantissa * r1
        part11 = align(product11, numerator_exponent - common_exponent - 10, 26, 6)
    else:
        product11 = gain1 * p01
        part11 = align(product11, GUARD - gain_shift, 26, 6)
    freq_aligned = align(noise_freq, -common_exponent, 26, 23)
    if init:
        phase_step = 0
        freq_step = 0
        part00 = 0
        part01 = 0
        part11 = 0

    # State update
    # The timestamp's low byte dithers the rounding to 20.12, so that a
    # constant fraction of the increment does not bias the frequency.
    phase_new = mask((phase_pred + phase_step + mask(timestamp, 8)) >> 8, 32)
    deviation_new = saturate(deviation + freq_step, 32)
    if noise_form:
        value00 = part00
        value01 = part01
        exponent00 = noise_exponent
    else:
        value00 = max(a00 - part00, 0)
        value01 = saturate(a01 - part01, 26)
        exponent00 = 0
    if direct_form:
        value11 = part11 + freq_aligned
        exponent11 = common_exponent + 22 - block_lead + 2 * scale_step
    else:
        value11 = max(a11 - part11, 0)
        exponent11 = 0

    # Update renormalization. The scale moves as far as the leading ones of
    # p00 and p11 ask, within 0 to 15.
    level00 = lead(value00) + exponent00
    level11 = lead(value11) + exponent11
    if value00 == 0 and value11 == 0:
        adjust = 0
    elif value11 == 0:
        adjust = 15 - scale_pred
    elif value00 == 0:
        adjust = -scale_pred
    else:
        adjust = max(-scale_pred, min(15 - scale_pred, (level00 - level11) >> 1))
    if value00 == 0 and value11 != 0:
        top = level11 + 2 * adjust
    elif value11 == 0:
        top = level00
    else:
        top = max(level00, level11 + 2 * adjust)
    scale = scale_pred + adjust
    n00 = align(value00, 22 + exponent00 - top, 25, 24)
    n01 = align(value01, 22 + exponent00 + adjust - top, 26, 25)
    n11 = align(value11, 22 + exponent11 + 2 * adjust - top, 25, 24)
    m00 = min((n00 + (1 << (GUARD - 1))) >> GUARD, MANTISSA_MAX)
    m01 = saturate((n01 + (1 << (GUARD - 1))) >> GUARD, 18)
    m11 = min((n11 + (1 << (GUARD - 1))) >> GUARD, MANTISSA_MAX)
    exponent_new = max(0, min(63, exponent_pred + top - 22))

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
