"""Estimator, divider and demapper of one lane, in the integer arithmetic of rtl/lane.

Gray maps are those of 3GPP TS 38.211, "NR; Physical channels and modulation",
section 5.1.3 (QPSK), 5.1.4 (16QAM) and 5.1.5 (64QAM). The first bit of a label
selects the sign of I, the second the sign of Q, and the later bits alternate
between the I and Q magnitudes.
"""

import math

import numpy as np

QPSK, QAM16, QAM64 = 0, 1, 2
BITS = {QPSK: 2, QAM16: 4, QAM64: 6}
NORM = {QPSK: 2, QAM16: 10, QAM64: 42}
TOP_LEVEL = {QPSK: 1, QAM16: 3, QAM64: 7}

# fixed-point formats
LOG_FRAC = 12
MANTISSA_BITS = 18
SCALE_FRAC = 8
U_LIMIT = (1 << 24) - 1
G_LIMIT = (1 << 24) - 1
K40 = 12330
K80 = 24660
KQ = 21770
LOG_NORM = {QPSK: 4096, QAM16: 13607, QAM64: 22087}
SCALE_Q_MIN, SCALE_Q_MAX = -160, 200
REPORT_MIN, REPORT_MAX = -512, 511
REPORT_TAG = 0xB

LOG_TABLE = [round(4096 * math.log2((512 + 2 * m + 1) / 512)) for m in range(256)]
EXP_TABLE = [round(65536 * 2 ** ((2 * k + 1) / 512)) for k in range(256)]


def shift_total(size):
    shift = 0
    while 4 ** (shift + 1) <= 2 * size:
        shift += 1
    return shift


def amplitude(size, modulation):
    """Slicer unit amplitude A, round(32768 K(M) / sqrt(norm)), exactly."""
    scale = 1 << (30 - 2 * shift_total(size))
    norm = NORM[modulation]
    root = math.isqrt(scale * size // norm)
    if 4 * scale * size >= norm * (2 * root + 1) ** 2:
        root += 1
    return root


def clamp(value, low, high):
    return max(low, min(high, value))


# slicer and sums
def accumulate(samples, unit, modulation):
    """Sums of |e|^2, Re(y d*) / A and |d|^2 / A^2 over a user's engine output.

    The slicer works on magnitudes: the decision has the sign of the sample
    (zero counts as positive) and the odd level nearest to its magnitude, with
    a magnitude on a threshold going to the outer level.
    """
    y = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    magnitude = np.abs(y)
    levels = np.minimum(2 * (magnitude // (2 * unit)) + 1, TOP_LEVEL[modulation])
    errors = magnitude - unit * levels
    return (int(np.sum(errors * errors)), int(np.sum(magnitude * levels)),
            int(np.sum(levels * levels)))


# logarithm and antilogarithm
def log2_fixed(x):
    exponent = x.bit_length() - 1
    mantissa = ((x << 8) >> exponent) & 255
    return (exponent << LOG_FRAC) + LOG_TABLE[mantissa]


def exp2_fixed(value, frac_bits):
    """floor(2^(value / 4096) * 2^frac_bits), from the 256-entry table."""
    whole = value >> LOG_FRAC
    shift = whole + frac_bits - 16
    mantissa = EXP_TABLE[(value >> 4) & 255]
    return mantissa << shift if shift >= 0 else mantissa >> -shift


def corrected_sinr(modulation, sinr_raw, size12):
    from model import correction
    return sinr_raw + correction.offset(modulation, sinr_raw, size12)


def quarter_db(log_value, constant):
    return ((log_value >> 2) * constant + (1 << 19)) >> 20


def divide_raw(error, correlation, energy, unit):
    """Logarithms, raw SINR and bias of one user from its three sums."""
    product = unit * energy
    signal = max(correlation, 1)
    delta = signal - product
    log_signal = log2_fixed(signal)
    log_product = log2_fixed(product)
    log_energy = log2_fixed(energy)

    # bias-corrected error power as an 18-bit mantissa
    shift = max(error.bit_length() - MANTISSA_BITS, 0)
    error_mantissa = error >> shift
    if delta:
        log_correction = 2 * log2_fixed(abs(delta)) - log_energy - (shift << LOG_FRAC)
        correction_mantissa = min(exp2_fixed(log_correction, 0), 1 << MANTISSA_BITS)
    else:
        correction_mantissa = 0
    noise_mantissa = max(error_mantissa - correction_mantissa, 1)
    log_noise = log2_fixed(noise_mantissa) + (shift << LOG_FRAC)

    log_sinr = 2 * log_signal - log_energy - log_noise
    log_bias = log_signal - log_product
    return {
        "log_signal": log_signal,
        "log_energy": log_energy,
        "sinr_raw": quarter_db(log_sinr, K40),
        "bias_raw": quarter_db(log_bias, K80),
    }


def divide(error, correlation, energy, unit, modulation, size12):
    """Report fields and demapper factors of one user from its three sums."""
    raw = divide_raw(error, correlation, energy, unit)
    sinr = corrected_sinr(modulation, raw["sinr_raw"], size12)

    scale_q = clamp(sinr, SCALE_Q_MIN, SCALE_Q_MAX)
    log_gain = ((scale_q * KQ + 32) >> 6) - LOG_NORM[modulation]
    log_factor = log_gain + raw["log_energy"] - raw["log_signal"]
    gain = min(exp2_fixed(log_gain, SCALE_FRAC), G_LIMIT)

    return {
        "sinr_raw": clamp(raw["sinr_raw"], REPORT_MIN, REPORT_MAX),
        "sinr": clamp(sinr, REPORT_MIN, REPORT_MAX),
        "bias": clamp(raw["bias_raw"], REPORT_MIN, REPORT_MAX),
        "factor_mantissa": EXP_TABLE[(log_factor >> 4) & 255],
        "factor_shift": (log_factor >> LOG_FRAC) - 8,
        "gain": gain,
    }


# demapper
def scale_sample(y, mantissa, shift):
    product = y * mantissa
    if shift >= 0:
        value = product << shift
    else:
        value = (product + (1 << (-shift - 1))) >> -shift
    return clamp(value, -U_LIMIT, U_LIMIT)


def _label_levels(modulation):
    """Level of each one-dimensional label, for the bits of I (or Q) in order."""
    if modulation == QPSK:
        return {(b0,): 1 - 2 * b0 for b0 in (0, 1)}
    if modulation == QAM16:
        return {(b0, b2): (1 - 2 * b0) * (2 - (1 - 2 * b2)) for b0 in (0, 1) for b2 in (0, 1)}
    return {(b0, b2, b4): (1 - 2 * b0) * (4 - (1 - 2 * b2) * (2 - (1 - 2 * b4)))
            for b0 in (0, 1) for b2 in (0, 1) for b4 in (0, 1)}


_LABELS = {m: _label_levels(m) for m in BITS}


def dimension_llrs(u, gain, modulation):
    """Max-log LLRs of one dimension in units of 2^-8, positive for bit 0."""
    labels = _LABELS[modulation]
    out = []
    for bit in range(BITS[modulation] // 2):
        nearest = []
        for value in (0, 1):
            levels = [x for label, x in labels.items() if label[bit] == value]
            # a tie is broken as for a vanishing positive gain, which is the
            # region the RTL picks when G is zero
            nearest.append(min(levels, key=lambda x: (abs(u - x * gain), -x if u >= 0 else x)))
        x0, x1 = nearest
        out.append(2 * (x0 - x1) * u + (x1 * x1 - x0 * x0) * gain)
    return out


def round_clip(value, clip):
    return clamp((value + (1 << (SCALE_FRAC - 1))) >> SCALE_FRAC, -clip, clip)


def demap(samples, factors, modulation, clip):
    llrs = []
    mantissa, shift, gain = factors["factor_mantissa"], factors["factor_shift"], factors["gain"]
    for i, q in samples:
        llr_i = dimension_llrs(scale_sample(i, mantissa, shift), gain, modulation)
        llr_q = dimension_llrs(scale_sample(q, mantissa, shift), gain, modulation)
        for a, b in zip(llr_i, llr_q):
            llrs += [round_clip(a, clip), round_clip(b, clip)]
    return llrs


# packing and report
def pack_llrs(llrs):
    bits = 5 * len(llrs)
    count = -(-bits // 48)
    value = 0
    for llr in llrs:
        value = (value << 5) | (llr & 31)
    value <<= 48 * count - bits
    return [(value >> (48 * (count - 1 - k))) & ((1 << 48) - 1) for k in range(count)]


def report_word(estimate=None):
    word = REPORT_TAG << 44
    if estimate is not None:
        word |= 1 << 43
        word |= (estimate["sinr"] & 0x3FF) << 32
        word |= (estimate["bias"] & 0x3FF) << 20
        word |= estimate["sinr_raw"] & 0x3FF
    return word
