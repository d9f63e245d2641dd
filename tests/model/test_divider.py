import math

import numpy as np
import pytest

import specref
from modelapi import need

NORM = {0: 2, 1: 10, 2: 42}
TOP = {0: 1, 1: 3, 2: 7}
LOG_NORM = {0: 4096, 1: 13607, 2: 22087}
AMPLITUDE_RANGE = {0: (16826, 31727), 1: (7525, 14189), 2: (3672, 6924)}
TL = [round(4096 * math.log2(1 + (2 * f + 1) / 512)) for f in range(256)]
TX = [round(65536 * 2 ** ((2 * f + 1) / 512)) for f in range(256)]


def log_fixed(x):
    e = x.bit_length() - 1
    f = (x >> (e - 8)) & 255 if e >= 8 else (x << (8 - e)) & 255
    return 4096 * e + TL[f]


def antilog(v, r):
    shift = (v >> 12) + r - 16
    m = TX[(v >> 4) & 255]
    return m << shift if shift >= 0 else m >> -shift


def clamp(x, low, high):
    return max(low, min(high, x))


def size_class(size):
    return 0 if size <= 60 else 1 if size <= 192 else 2 if size <= 480 else 3


def quarter_db(log_value, constant):
    return ((log_value >> 2) * constant + (1 << 19)) >> 20


def reference_divide(E, R, D, A, modulation, size, table):
    P = A * D
    S = max(R, 1)
    delta = S - P
    s = max(E.bit_length() - 18, 0)
    Em = E >> s
    Cm = min(antilog(2 * log_fixed(abs(delta)) - log_fixed(D) - 4096 * s, 0), 1 << 18) if delta else 0
    Nm = max(Em - Cm, 1)
    LN = log_fixed(Nm) + 4096 * s
    LSINR = 2 * log_fixed(S) - log_fixed(D) - LN
    Lb = log_fixed(S) - log_fixed(P)
    q_raw = quarter_db(LSINR, 12330)
    q_b = quarter_db(Lb, 24660)
    q = q_raw + table[modulation][size_class(size)][clamp(q_raw + 24, 0, 127)]
    qs = clamp(q, -160, 200)
    LG = ((21770 * qs + 32) >> 6) - LOG_NORM[modulation]
    G = min(antilog(LG, 8), (1 << 24) - 1)
    Lc = LG + log_fixed(D) - log_fixed(S)
    return {
        "sinr_raw": clamp(q_raw, -512, 511), "sinr": clamp(q, -512, 511), "bias": clamp(q_b, -512, 511),
        "factor_mantissa": TX[(Lc >> 4) & 255], "factor_shift": (Lc >> 12) - 8, "gain": G,
        "lsinr": LSINR, "lb": Lb,
    }


def report_word(estimate):
    word = 0xB << 44
    if estimate is not None:
        word |= (1 << 43) | ((estimate["sinr"] & 0x3FF) << 32) | ((estimate["bias"] & 0x3FF) << 20) \
            | (estimate["sinr_raw"] & 0x3FF)
    return word


def correction_table():
    return need("correction", "OFFSETS")


def model_divide(E, R, D, A, modulation, size):
    return need("backend", "divide")(E, R, D, A, modulation, size // 12)


def random_sums(rng, count):
    """Sums of users of every size and modulation at SINR from -5 to 40 dB, with the bias below and above 1."""
    cases = []
    for _ in range(count):
        modulation = int(rng.integers(0, 3))
        size = int(rng.choice(specref.SIZES))
        A = reference_amplitude(size, modulation)
        samples = 2 * size
        D = int(rng.integers(samples, samples * TOP[modulation] ** 2 + 1))
        bias = rng.uniform(0.5, 1.5)
        R = int(round(bias * A * D))
        sinr = 10 ** (rng.uniform(-5, 40) / 10)
        E = int(round(A * A * D / sinr))
        cases.append((E, R, D, A, modulation, size))
    return cases


def reference_amplitude(size, modulation):
    # round(2^(15 - S) sqrt(M / n)) in integers: the largest A with (2A - 1)^2 n <= 4 2^(30 - 2S) M
    target = 4 * 2 ** (30 - 2 * specref.shift_total(size)) * size
    a = math.isqrt(target // NORM[modulation]) // 2 + 2
    while (2 * a - 1) ** 2 * NORM[modulation] > target:
        a -= 1
    return a


@pytest.mark.parametrize("modulation", range(3))
def test_amplitude(modulation):
    amplitude = need("backend", "amplitude")
    values = []
    for size in specref.SIZES:
        A = reference_amplitude(size, modulation)
        assert A == round(2 ** (15 - specref.shift_total(size)) * math.sqrt(size / NORM[modulation]))
        assert amplitude(size, modulation) == A
        values.append(A)
    assert (min(values), max(values)) == AMPLITUDE_RANGE[modulation]


@pytest.mark.parametrize("modulation", range(3))
def test_slicer_sums(modulation, rng):
    accumulate = need("backend", "accumulate")
    A = reference_amplitude(96, modulation)
    on_threshold = [(s * 2 * A * k, -s * 2 * A * k) for k in range(0, 5) for s in (1, -1)]
    samples = on_threshold + [(int(a), int(b)) for a, b in rng.integers(-9 * A, 9 * A, (96 - len(on_threshold), 2))]
    E = R = D = 0
    for pair in samples:
        for y in pair:
            m = min(2 * (abs(y) // (2 * A)) + 1, TOP[modulation])
            E += (abs(y) - m * A) ** 2
            R += abs(y) * m
            D += m * m
    assert tuple(accumulate(samples, A, modulation)) == (E, R, D)


def test_log_tables():
    assert log_fixed(1) == TL[0] == 12
    assert log_fixed(512) == 4096 * 9 + TL[0]
    assert antilog(0, 16) == TX[0]
    for x in (3, 255, 256, 1000, 123456789):
        assert abs(log_fixed(x) / 4096 - math.log2(x)) < 2 ** -8


def test_divider_random(rng):
    table = correction_table()
    for case in random_sums(rng, 3000):
        expected = reference_divide(*case, table)
        got = model_divide(*case)
        for field in ("sinr_raw", "sinr", "bias", "factor_mantissa", "factor_shift", "gain"):
            assert got[field] == expected[field], (case, field)


# quarter-dB rounding adds one half and floors, so a value just past k + 1/2 reports k + 1 and
# a negative value just past -k - 1/2 reports -k
def test_report_rounding_at_tie_points(rng):
    table = correction_table()
    near = {("sinr_raw", 1): 0, ("sinr_raw", -1): 0, ("bias", 1): 0, ("bias", -1): 0}
    for case in random_sums(rng, 40000):
        expected = reference_divide(*case, table)
        for field, log_name, constant in (("sinr_raw", "lsinr", 12330), ("bias", "lb", 24660)):
            product = (expected[log_name] >> 2) * constant
            if abs(product % (1 << 20) - (1 << 19)) > constant:
                continue
            near[(field, 1 if product >= 0 else -1)] += 1
            assert model_divide(*case)[field] == expected[field], case
            assert expected[field] == clamp(math.floor(product / 2 ** 20 + 0.5), -512, 511)
    assert min(near.values()) >= 20, near


def test_report_word():
    word = need("backend", "report_word")
    estimate = {"sinr": -3, "bias": -20, "sinr_raw": 511, "factor_mantissa": 0, "factor_shift": 0, "gain": 0}
    assert word(estimate) == report_word(estimate)
    assert word(estimate) == 0xB << 44 | 1 << 43 | 0x3FD << 32 | 0x3EC << 20 | 0x1FF
    assert word() == 0xB000_0000_0000


# the divider comparison must catch truncation, a skipped pre-shift and a missing bias correction
def test_divider_check_rejects_faults(rng):
    table = correction_table()
    cases = random_sums(rng, 2000)

    def differs(altered):
        return any(reference_divide(*c, table)[f] != altered(*c)[f]
                   for c in cases for f in ("sinr_raw", "bias"))

    def truncating(*case):
        result = reference_divide(*case, table)
        result["sinr_raw"] = clamp((result["lsinr"] >> 2) * 12330 >> 20, -512, 511)
        return result

    def unshifted(*case):
        result = reference_divide(*case, table)
        result["sinr_raw"] = clamp((result["lsinr"] * 12330 + (1 << 21)) >> 22, -512, 511)
        return result

    def no_correction(E, R, D, A, modulation, size):
        return reference_divide(E, A * D, D, A, modulation, size, table)

    for altered in (truncating, unshifted, no_correction):
        assert differs(altered)


# demapper values from the region table, in units of 2^-8 and positive for bit 0
def component_llrs(u, G, modulation):
    a = abs(u)
    sign = 1 if u >= 0 else -1
    if modulation == 0:
        return [4 * u]
    if modulation == 1:
        first = sign * (4 * a if a < 2 * G else 8 * a - 8 * G)
        return [first, 8 * G - 4 * a]
    if a < 2 * G:
        first = 4 * a
    elif a < 4 * G:
        first = 8 * a - 8 * G
    elif a < 6 * G:
        first = 12 * a - 24 * G
    else:
        first = 16 * a - 48 * G
    second = 24 * G - 8 * a if a < 2 * G else 16 * G - 4 * a if a < 6 * G else 40 * G - 8 * a
    third = 4 * a - 8 * G if a < 4 * G else 24 * G - 4 * a
    return [sign * first, second, third]


def reference_demap(samples, factors, modulation, clip):
    limit = (1 << 24) - 1
    out = []
    for pair in samples:
        per_component = []
        for y in pair:
            product = y * factors["factor_mantissa"]
            f = factors["factor_shift"]
            u = product << f if f >= 0 else (product + (1 << (-f - 1))) >> -f
            u = clamp(u, -limit, limit)
            per_component.append(component_llrs(u, factors["gain"], modulation))
        for i_value, q_value in zip(*per_component):
            out += [clamp((i_value + 128) >> 8, -clip, clip), clamp((q_value + 128) >> 8, -clip, clip)]
    return out


@pytest.mark.parametrize("modulation", range(3))
def test_demapper_regions(modulation, rng):
    demap = need("backend", "demap")
    table = correction_table()
    size = 96
    A = reference_amplitude(size, modulation)
    for sinr_db in (0, 6, 12, 20, 30):
        E = int(A * A * 2 * size / 10 ** (sinr_db / 10))
        factors = reference_divide(E, int(0.9 * A * 2 * size), 2 * size, A, modulation, size, table)
        assert factors["gain"] > 0
        samples = [(int(a), int(b)) for a, b in rng.integers(-9 * A, 9 * A, (size, 2))]
        samples += [(2 * A * k, -2 * A * k) for k in range(5)]
        for clip in (1, 7, 15):
            assert demap(samples, factors, modulation, clip) == reference_demap(samples, factors, modulation, clip)


# a user far below -10 dB has G = 0 in 8 fraction bits, and the region table still applies
@pytest.mark.parametrize("modulation", [1, 2])
def test_demapper_zero_gain(modulation):
    demap = need("backend", "demap")
    factors = {"factor_mantissa": 65536, "factor_shift": -8, "gain": 0}
    samples = [(3000, -3000), (70, -9000)]
    assert demap(samples, factors, modulation, 15) == reference_demap(samples, factors, modulation, 15)
