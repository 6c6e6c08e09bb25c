"""Bit-exact arithmetic of the channel re-estimator: lane products, normalizer, floats and the Kalman steps."""

UF_BIAS = 48
XF_ONE = 1 << 17
XF_TOP = 1 << 18


# INTEGER HELPERS

def sat(value, bits):
    """Saturate a signed integer to a two's-complement width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    """Two's-complement wrap of an integer to a width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed(value, bits):
    """Read an unsigned field as two's complement."""
    return wrap(value, bits)


# LANE

def lane_product(y, x_layer, x_other, h_other):
    """One lane operation: cancel the other layer, correlate with the conjugate mean.

    y is the received sample (Q3.12), the means are Q1.6, the prior is Q1.14; all complex
    tuples of signed integers. Returns c in Q18.
    """
    yi, yq = y
    xi, xq = x_layer
    oi, oq = x_other
    hi, hq = h_other
    cancel_i = hi * oi - hq * oq
    cancel_q = hi * oq + hq * oi
    yc_i = yi - (cancel_i >> 8)
    yc_q = yq - (cancel_q >> 8)
    c_i = yc_i * xi + yc_q * xq
    c_q = yc_q * xi - yc_i * xq
    return c_i, c_q


def normalizer_term(mean, variance):
    """|mean|^2 + variance for one RE and layer, unsigned Q12."""
    mi, mq = mean
    return mi * mi + mq * mq + variance


# FLOATS
# xf: (M, E) with 2^17 <= M < 2^18, value (M / 2^17) * 2^E; M = 0 is zero.
# uf16: e in [15:10], f in [9:0]; e = 0 is zero, else (1 + f/1024) * 2^(e - 48).

XF_ZERO = (0, 0)


def uf_to_xf(word):
    exponent = (word >> 10) & 63
    fraction = word & 1023
    if exponent == 0:
        return XF_ZERO
    return ((1024 + fraction) << 7, exponent - UF_BIAS)


def xf_to_uf(value):
    """Truncate to uf16, with zero and underflow held at the least positive value, overflow saturated."""
    mantissa, exponent = value
    if mantissa == 0:
        return (1 << 10)
    biased = exponent + UF_BIAS
    if biased < 1:
        return (1 << 10)
    if biased > 63:
        return 0xFFFF
    return (biased << 10) | ((mantissa >> 7) & 1023)


def uf_floor(word):
    """A uf16 with the zero code raised to the least positive value."""
    if (word >> 10) & 63 == 0:
        return 1 << 10
    return word


def fixed_to_xf(value, frac_bits):
    """Non-negative fixed-point integer with frac_bits fraction bits to xf (truncating)."""
    if value == 0:
        return XF_ZERO
    top = value.bit_length() - 1
    if top >= 17:
        mantissa = value >> (top - 17)
    else:
        mantissa = value << (17 - top)
    return (mantissa, top - frac_bits)


def xf_mul(a, b):
    if a[0] == 0 or b[0] == 0:
        return XF_ZERO
    product = a[0] * b[0]
    if product >= 1 << 35:
        return (product >> 18, a[1] + b[1] + 1)
    return (product >> 17, a[1] + b[1])


def xf_add(a, b):
    """Sum of two non-negative xf values, the smaller aligned by truncation."""
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    if b[1] > a[1]:
        a, b = b, a
    distance = a[1] - b[1]
    aligned = 0 if distance >= 18 else b[0] >> distance
    total = a[0] + aligned
    if total >= XF_TOP:
        return (total >> 1, a[1] + 1)
    return (total, a[1])


def recip_seed(index):
    """Seed table of the reciprocal: 64 entries indexed by the six bits below the leading one."""
    return (1 << 25) // (129 + 2 * index)


def xf_recip(value):
    """1/value: seed table and one Newton step; zero is taken as the least uf16 value."""
    mantissa, exponent = value
    if mantissa == 0:
        mantissa, exponent = XF_ONE, 1 - UF_BIAS
    seed = recip_seed((mantissa >> 11) & 63)
    error = (1 << 36) - mantissa * seed
    estimate = (seed * error) >> 35
    assert XF_ONE // 2 <= estimate < XF_TOP
    if estimate >= XF_ONE:
        return (estimate, -exponent - 1)
    return (estimate << 1, -exponent - 2)


def scale_fixed(value, gain, extra_shift):
    """floor(value * gain / 2^extra_shift) for a signed integer and an xf gain; the right shift is held to 0..63."""
    mantissa, exponent = gain
    if mantissa == 0:
        return 0
    shift = 17 - exponent + extra_shift
    shift = max(0, min(63, shift))
    return (value * mantissa) >> shift


def scale_a(value, a_coeff):
    """floor(a * h) for the 17-bit unsigned Q16 coefficient and a signed Q14 value."""
    return (a_coeff * value) >> 16


# KALMAN STEPS

def forward_step(acc, norm, h_prev, p_prev, a_coeff, q_uf, sigma2_uf):
    """One forward filter step of one tap.

    acc: complex Q18 measurement; norm: unsigned Q12; h_prev: complex Q14 state (the prior at symbol 0);
    p_prev: uf16 state (P0 at symbol 0); a_coeff: 17-bit Q16 (65536 at symbol 0); q_uf: uf16 (0 at symbol 0);
    sigma2_uf: uf16. Returns (h_f, P_f as uf16, P_p as uf16).
    """
    sigma2 = uf_to_xf(uf_floor(sigma2_uf))
    q = uf_to_xf(q_uf)
    a = fixed_to_xf(a_coeff, 16)
    n = fixed_to_xf(norm, 12)

    # coefficients outside the loop
    a2 = xf_mul(a, a)
    c_gain = xf_mul(a2, n)
    c_offset = xf_add(xf_mul(q, n), sigma2)
    c_num_gain = xf_mul(sigma2, a2)
    c_num_offset = xf_mul(sigma2, q)

    # P loop
    p_f = uf_to_xf(p_prev)
    p_pred = xf_add(xf_mul(a2, p_f), q)
    denominator = xf_add(xf_mul(c_gain, p_f), c_offset)
    recip = xf_recip(denominator)
    p_new = xf_mul(xf_add(xf_mul(c_num_gain, p_f), c_num_offset), recip)
    gain = XF_ZERO if norm == 0 else xf_mul(recip, p_pred)

    # h update
    h_new = []
    for part in (0, 1):
        h_pred = scale_a(h_prev[part], a_coeff)
        innovation = acc[part] - ((norm * h_pred) >> 8)
        h_new.append(sat(h_pred + scale_fixed(innovation, gain, 4), 16))
    return tuple(h_new), xf_to_uf(p_new), xf_to_uf(p_pred)


def smoother_step(h_f, p_f_uf, h_next, p_s_next_uf, p_p_next_uf, a_coeff, q_uf):
    """One RTS smoother step of one tap, from symbol s+1 back to s.

    h_f, p_f_uf: forward state at s; h_next, p_s_next_uf: smoothed state at s+1; p_p_next_uf: P_p(s+1).
    Returns (h_s, P_s as uf16).
    """
    q = uf_to_xf(q_uf)
    a = fixed_to_xf(a_coeff, 16)
    recip = xf_recip(uf_to_xf(p_p_next_uf))
    ratio = xf_mul(uf_to_xf(p_f_uf), recip)
    gain = xf_mul(a, ratio)
    p_new = xf_add(xf_mul(q, ratio), xf_mul(xf_mul(gain, gain), uf_to_xf(p_s_next_uf)))
    h_new = []
    for part in (0, 1):
        difference = h_next[part] - scale_a(h_f[part], a_coeff)
        h_new.append(sat(h_f[part] + scale_fixed(difference, gain, 0), 16))
    return tuple(h_new), xf_to_uf(p_new)
