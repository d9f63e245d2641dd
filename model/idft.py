"""Bit-exact model of the IDFT engine of one lane.

A size M = 2^a 3^b 5^c is split by the prime-factor map into N1 = 2^a,
N2 = 3^b and N3 = 5^c. Each factor is computed by decimation-in-time passes,
the factor of two first (radix 4, further radix 4, and one radix 2 when a is
odd), then radix 3, then radix 5. The arithmetic below is the arithmetic of
rtl/idft, sample for sample.
"""

import math
from collections import namedtuple

import numpy as np


def _smooth(value):
    for p in (2, 3, 5):
        while value % p == 0:
            value //= p
    return value == 1


SIZES = tuple(m for m in range(12, 1201, 12) if _smooth(m))

SAMPLE_BITS = 18
TWIDDLE_BITS = 18
TWIDDLE_FRAC = 16
GUARD = 4
CONST_FRAC = 15
TABLE_SIZE = {2: 256, 3: 243, 5: 25}
MAX_PASSES = 6

Pass = namedtuple("Pass", "factor radix step weight span lower twiddle_unit shift")


def factors(size):
    a = b = c = 0
    while size % 2 == 0:
        size //= 2
        a += 1
    while size % 3 == 0:
        size //= 3
        b += 1
    while size % 5 == 0:
        size //= 5
        c += 1
    if size != 1:
        raise ValueError("size has a prime factor other than 2, 3 and 5")
    return a, b, c


def radices(size):
    """Radices per factor in execution order."""
    a, b, c = factors(size)
    two = [4] * (a // 2) + [2] * (a % 2)
    return {2: two, 3: [3] * b, 5: [5] * c}


def shift_total(size):
    """S(M) = floor(log2(M)/2 + 1/2), in integer arithmetic."""
    s = 0
    while 2 ** (2 * (s + 1) - 1) <= size:
        s += 1
    return s


def gain(size):
    return math.sqrt(size) / 2 ** shift_total(size)


def _ceil_log4(value):
    c = 0
    while 4 ** c < value:
        c += 1
    return c


def plan(size):
    """Passes in execution order.

    weight is the digit weight within the factor's memory index, span the
    factor's length (N_f), lower the product of the factor's earlier radices
    (N_{s-1}), twiddle_unit the table step T/N_s. The cumulative shift after a
    pass is the smallest integer keeping the RMS growth at or below one, capped
    at S(M), and the last pass takes the rest.
    """
    if size not in SIZES:
        raise ValueError("illegal size %d" % size)
    total = shift_total(size)
    passes = []
    product = 1
    done = 0
    per_factor = radices(size)
    order = [(f, r) for f in (2, 3, 5) for r in per_factor[f]]
    position = {2: 1, 3: 1, 5: 1}
    for index, (f, r) in enumerate(order):
        span = math.prod(per_factor[f])
        lower = position[f]
        product *= r
        if index == len(order) - 1:
            cumulative = total
        else:
            cumulative = min(total, _ceil_log4(product))
        step = sum(1 for g, _ in order[:index] if g == f) + 1
        unit = TABLE_SIZE[f] // (lower * r)
        passes.append(Pass(f, r, step, lower, span, lower, unit, cumulative - done))
        done = cumulative
        position[f] = lower * r
    assert len(passes) <= MAX_PASSES
    return passes


def _rounded(angle):
    return round(math.cos(angle) * 2 ** TWIDDLE_FRAC), round(math.sin(angle) * 2 ** TWIDDLE_FRAC)


def twiddle_table(factor):
    """Twiddles e^{+j 2 pi e / T}, 16 fractional bits, rounded to nearest.

    The tables are built from their first octant (T = 256) or first half
    (T = 243), as the RTL stores them, so the symmetries hold exactly.
    """
    size = TABLE_SIZE[factor]
    cos = np.zeros(size, dtype=np.int64)
    sin = np.zeros(size, dtype=np.int64)
    if size == 256:
        octant = [_rounded(2 * math.pi * m / 256) for m in range(33)]
        for e in range(size):
            quadrant, m = e >> 6, e & 63
            c, s = octant[m] if m <= 32 else octant[64 - m][::-1]
            for _ in range(quadrant):
                c, s = -s, c
            cos[e], sin[e] = c, s
    elif size == 243:
        half = [_rounded(2 * math.pi * e / 243) for e in range(122)]
        for e in range(size):
            c, s = half[e] if e <= 121 else (half[243 - e][0], -half[243 - e][1])
            cos[e], sin[e] = c, s
    else:
        for e in range(size):
            cos[e], sin[e] = _rounded(2 * math.pi * e / size)
    return cos, sin


def csd(value, frac=CONST_FRAC):
    """Canonical signed digits of round(value * 2^frac) as (sign, exponent) pairs.

    The term sign * 2^-exponent is applied as sign * ((v << GUARD) >> exponent),
    an arithmetic shift that floors, so each term is truncated on its own.
    """
    n = round(value * 2 ** frac)
    terms = []
    bit = 0
    while n:
        if n & 1:
            digit = 2 - (n & 3)
            n -= digit
            terms.append((digit, frac - bit))
        n >>= 1
        bit += 1
    return sorted(terms, key=lambda t: t[1])


CONSTANTS = {
    "c3": math.sqrt(3) / 2,
    "k1": math.sqrt(5) / 4,
    "sa": math.sin(2 * math.pi / 5),
    "sapb": math.sin(2 * math.pi / 5) + math.sin(4 * math.pi / 5),
    "samb": math.sin(2 * math.pi / 5) - math.sin(4 * math.pi / 5),
}
CSD = {name: csd(value) for name, value in CONSTANTS.items()}


def cmul(v, name):
    acc = np.zeros_like(v)
    for sign, exponent in CSD[name]:
        if exponent <= GUARD:
            acc = acc + sign * (v << (GUARD - exponent))
        else:
            acc = acc + sign * (v >> (exponent - GUARD))
    return acc


def saturate(v, bits=SAMPLE_BITS):
    hi = 2 ** (bits - 1) - 1
    return np.clip(v, -hi - 1, hi)


def round_shift(v, shift):
    if shift == 0:
        return v
    return (v + (1 << (shift - 1))) >> shift


def butterfly(r, xr, xi):
    """Exact integer butterfly. Returns outputs and their scale exponent."""
    if r == 2:
        return [xr[0] + xr[1], xr[0] - xr[1]], [xi[0] + xi[1], xi[0] - xi[1]], 0
    if r == 4:
        t0r, t0i = xr[0] + xr[2], xi[0] + xi[2]
        t1r, t1i = xr[0] - xr[2], xi[0] - xi[2]
        t2r, t2i = xr[1] + xr[3], xi[1] + xi[3]
        t3r, t3i = xr[1] - xr[3], xi[1] - xi[3]
        yr = [t0r + t2r, t1r - t3i, t0r - t2r, t1r + t3i]
        yi = [t0i + t2i, t1i + t3r, t0i - t2i, t1i - t3r]
        return yr, yi, 0
    if r == 3:
        sr, si = xr[1] + xr[2], xi[1] + xi[2]
        dr, di = xr[1] - xr[2], xi[1] - xi[2]
        y0r, y0i = (xr[0] + sr) << GUARD, (xi[0] + si) << GUARD
        ar = (xr[0] << GUARD) - (sr << (GUARD - 1))
        ai = (xi[0] << GUARD) - (si << (GUARD - 1))
        br, bi = cmul(dr, "c3"), cmul(di, "c3")
        return [y0r, ar - bi, ar + bi], [y0i, ai + br, ai - br], GUARD
    if r == 5:
        s1r, s1i = xr[1] + xr[4], xi[1] + xi[4]
        s2r, s2i = xr[1] - xr[4], xi[1] - xi[4]
        s3r, s3i = xr[2] + xr[3], xi[2] + xi[3]
        s4r, s4i = xr[3] - xr[2], xi[3] - xi[2]
        t1r, t1i = s1r + s3r, s1i + s3i
        t2r, t2i = s1r - s3r, s1i - s3i
        y0r, y0i = (xr[0] + t1r) << GUARD, (xi[0] + t1i) << GUARD
        cr = (xr[0] << GUARD) - (t1r << (GUARD - 2))
        ci = (xi[0] << GUARD) - (t1i << (GUARD - 2))
        kr, ki = cmul(t2r, "k1"), cmul(t2i, "k1")
        a1r, a1i, a2r, a2i = cr + kr, ci + ki, cr - kr, ci - ki
        m3r, m3i = cmul(s2r + s4r, "sa"), cmul(s2i + s4i, "sa")
        m4r, m4i = -cmul(s4r, "sapb"), -cmul(s4i, "sapb")
        m5r, m5i = -cmul(s2r, "samb"), -cmul(s2i, "samb")
        b1r, b1i = m3r + m4r, m3i + m4i
        b2r, b2i = m3r + m5r, m3i + m5i
        yr = [y0r, a1r - b1i, a2r - b2i, a2r + b2i, a1r + b1i]
        yi = [y0i, a1i + b1r, a2i + b2r, a2i - b2r, a1i - b1r]
        return yr, yi, GUARD
    raise ValueError(r)


def digit_reverse(index, rads):
    """Memory index of DIT input index for radices in execution order."""
    digits = []
    for r in reversed(rads):
        digits.append(index % r)
        index //= r
    digits.reverse()
    memory, weight = 0, 1
    for d, r in zip(digits, rads):
        memory += d * weight
        weight *= r
    return memory


def layout(size):
    """Factor lengths and per-factor maps used by the model and the RTL tables."""
    a, b, c = factors(size)
    spans = (2 ** a, 3 ** b, 5 ** c)
    per_factor = radices(size)
    rads = (per_factor[2], per_factor[3], per_factor[5])
    inverse = tuple(pow(size // n, -1, n) if n > 1 else 0 for n in spans)
    return spans, rads, inverse


def input_position(size):
    """(lane, address) of every input sample in the first-pass memory layout."""
    spans, rads, _ = layout(size)
    k = np.arange(size)
    m = [np.array([digit_reverse(v, rads[f]) for v in range(spans[f])])[k % spans[f]] for f in range(3)]
    lane = m[0] & 3
    address = (m[0] >> 2) + (spans[0] // 4) * (m[1] + spans[1] * m[2])
    return lane, address


def output_position(size):
    """(lane, address) in the result memory of every output sample in time order."""
    spans, _, inverse = layout(size)
    n = np.arange(size)
    k = [(n * inverse[f]) % spans[f] for f in range(3)]
    lane = k[0] & 3
    address = (k[0] >> 2) + (spans[0] // 4) * (k[1] + spans[1] * k[2])
    return lane, address


def _pass(xr, xi, size, p):
    """One pass along its factor's axis of the three-dimensional array."""
    spans = xr.shape
    axis = {2: 0, 3: 1, 5: 2}[p.factor]
    rads = radices(size)[p.factor]
    # split the factor axis into its digits, most significant first
    shape = list(spans[:axis]) + list(reversed(rads)) + list(spans[axis + 1:])
    xr = xr.reshape(shape)
    xi = xi.reshape(shape)
    digit_axis = axis + (len(rads) - p.step)
    ar = np.moveaxis(xr, digit_axis, 0)
    ai = np.moveaxis(xi, digit_axis, 0)

    # twiddles on the input, W_{N_s}^{a_s d} with d the lower digits
    if p.lower > 1:
        cos, sin = twiddle_table(p.factor)
        n_f = spans[axis]
        m = np.arange(n_f).reshape(list(reversed(rads)))
        m = np.moveaxis(m, len(rads) - p.step, 0)
        d = m % p.lower
        e = (np.arange(p.radix).reshape([-1] + [1] * (m.ndim - 1)) * d * p.twiddle_unit)
        assert e.max() < TABLE_SIZE[p.factor]
        bshape = [p.radix] + [1] * axis + list(m.shape[1:]) + [1] * (len(spans) - axis - 1)
        wr = cos[e].reshape(bshape)
        wi = sin[e].reshape(bshape)
        half = 1 << (TWIDDLE_FRAC - 1)
        tr = saturate((ar * wr - ai * wi + half) >> TWIDDLE_FRAC)
        ti = saturate((ar * wi + ai * wr + half) >> TWIDDLE_FRAC)
        ar, ai = tr, ti

    yr, yi, scale = butterfly(p.radix, list(ar), list(ai))
    shift = scale + p.shift
    ar = saturate(round_shift(np.stack(yr), shift))
    ai = saturate(round_shift(np.stack(yi), shift))
    xr = np.moveaxis(ar, 0, digit_axis).reshape(spans)
    xi = np.moveaxis(ai, 0, digit_axis).reshape(spans)
    return xr, xi


def transform(i, q, size):
    """Engine output for one user.

    i, q: the user's M input samples (16-bit, subcarrier order).
    Returns 18-bit I and Q in natural time order, int64.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if i.shape != (size,) or q.shape != (size,):
        raise ValueError("need %d samples" % size)
    if np.any(np.abs(np.concatenate([i, q]) + 0.5) > 32768):
        raise ValueError("input exceeds 16 bits")
    spans, rads, inverse = layout(size)

    # prime-factor input map and DIT placement in memory order
    k = np.arange(size)
    m = [np.array([digit_reverse(v, rads[f]) for v in range(spans[f])])[k % spans[f]] for f in range(3)]
    xr = np.zeros(spans, dtype=np.int64)
    xi = np.zeros(spans, dtype=np.int64)
    xr[m[0], m[1], m[2]] = 4 * i
    xi[m[0], m[1], m[2]] = 4 * q

    for p in plan(size):
        xr, xi = _pass(xr, xi, size, p)

    # prime-factor output map
    n = np.arange(size)
    idx = [(n * inverse[f]) % spans[f] for f in range(3)]
    return xr[idx[0], idx[1], idx[2]].copy(), xi[idx[0], idx[1], idx[2]].copy()
