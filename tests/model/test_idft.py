import math

import numpy as np
import pytest

import specref
from modelapi import need

FULL_SCALE = (1 << 17) - 1
LEVELS = (1 / 64, 1 / 8, 1 / 2)


def transform(i, q, size):
    result = need("idft", "transform")(np.asarray(i, dtype=np.int64), np.asarray(q, dtype=np.int64), size)
    if isinstance(result, tuple) and len(result) == 2:
        out_i, out_q = result
    else:
        array = np.asarray(result)
        if np.iscomplexobj(array):
            out_i, out_q = array.real, array.imag
        else:
            out_i, out_q = array[:, 0], array[:, 1]
    out_i = np.asarray(out_i)
    out_q = np.asarray(out_q)
    assert out_i.shape == (size,) and out_q.shape == (size,)
    assert np.all(out_i == np.round(out_i)) and np.all(out_q == np.round(out_q))
    return out_i.astype(np.int64) + 1j * out_q.astype(np.int64)


# 4 M ifft(X) / 2^S(M) is K(M) times the unitary inverse of the x4 extended input
def reference(i, q, size):
    spectrum = 4.0 * (np.asarray(i, dtype=float) + 1j * np.asarray(q, dtype=float))
    return np.fft.ifft(spectrum) * size / 2.0 ** specref.shift_total(size)


def error_bound(size, spectrum):
    """RMS and peak bounds, in output LSB, on the distance between transform() and reference().

    Each pass adds these errors, measured in magnitude at its output:
      * rounding of the output to 18 bits, 1/2 LSB per component (0.71)
      * rounding of the twiddle product on the pass input, 0.71 at the input, on every pass but
        the first of its prime factor
      * truncation of the canonical-signed-digit terms of the radix-3 and radix-5 constants,
        1/16 input LSB per term, at most 4 terms (radix 3) or 10 terms (radix 5) per component
      * a relative error from the twiddles (17 fraction bits, 2^-16.5) and the radix-3 and
        radix-5 constants (2^-16 each, three products reach a radix-5 output)
    An error at one node reaches every output by exactly one path of unit-magnitude weights, so
    it grows by r / 2^s per later pass at most, and by sqrt(r) / 2^s in RMS. The relative errors
    are bounded by the L1 norm of the scaled input for the peak and by the output RMS for the RMS.
    """
    radices, shifts = pass_plan(size)
    factor = [2 if r in (2, 4) else r for r in radices]
    reference_rms = np.sqrt(np.mean(np.abs(reference(spectrum.real, spectrum.imag, size)) ** 2))
    l1 = 4.0 * np.abs(spectrum).sum() / 2 ** specref.shift_total(size)
    rms = peak = 0.0
    for p, (r, s) in enumerate(zip(radices, shifts)):
        twiddled = factor[p] in factor[:p]
        floors = {3: 4, 5: 10}.get(r, 0)
        relative = (2 ** -16.5 if twiddled else 0) + {3: 2 ** -16, 5: 3 * 2 ** -16}.get(r, 0)
        later_peak = math.prod(q / 2 ** t for q, t in zip(radices[p + 1:], shifts[p + 1:]))
        later_rms = math.prod(math.sqrt(q) / 2 ** t for q, t in zip(radices[p + 1:], shifts[p + 1:]))
        added = 0.71 + math.sqrt(2) * floors / 16 / 2 ** s
        rms += (added + (0.71 * math.sqrt(r) / 2 ** s if twiddled else 0)) * later_rms + relative * reference_rms
        peak += (added + (0.71 * r / 2 ** s if twiddled else 0)) * later_peak + relative * l1
    return rms, peak


def pass_plan(size):
    a, b, c = specref.factor_235(size)
    radices = [4] * (a // 2) + [2] * (a % 2) + [3] * b + [5] * c
    passes = need("idft", "plan")(size)
    assert [p.radix for p in passes] == radices
    shifts = [p.shift for p in passes]
    assert min(shifts) >= 0 and sum(shifts) == specref.shift_total(size)
    return radices, shifts


def random_input(rng, size, level):
    scale = level * 8192 / math.sqrt(2)
    i = np.clip(np.round(rng.normal(size=size) * scale), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(rng.normal(size=size) * scale), -32768, 32767).astype(np.int64)
    return i, q


def within_bound(out, i, q, size):
    ref = reference(i, q, size)
    rms_bound, peak_bound = error_bound(size, np.asarray(i) + 1j * np.asarray(q))
    error = np.abs(out - ref)
    return float(np.sqrt(np.mean(error ** 2))) <= rms_bound and float(error.max()) <= peak_bound


def test_sizes():
    sizes = need("idft", "SIZES")
    assert list(sizes) == specref.SIZES
    assert len(specref.SIZES) == 34
    assert 84 not in specref.SIZES and 1188 not in specref.SIZES


def test_six_pass_sizes():
    assert [m for m in specref.SIZES if specref.passes(m) == 6] == [648, 864, 972, 1080, 1152]
    assert max(specref.passes(m) for m in specref.SIZES) == 6


@pytest.mark.parametrize("size", specref.SIZES)
def test_shift_and_gain(size):
    s = need("idft", "shift_total")(size)
    assert s == math.floor(math.log2(size) / 2 + 0.5) == specref.shift_total(size)
    k = need("idft", "gain")(size)
    assert k == pytest.approx(math.sqrt(size) / 2 ** s, rel=1e-12)
    assert 0.7 <= k <= 1.42


@pytest.mark.parametrize("size", specref.SIZES)
def test_against_numpy(size, rng):
    for level in LEVELS:
        i, q = random_input(rng, size, level)
        out = transform(i, q, size)
        rms_bound, peak_bound = error_bound(size, i + 1j * q)
        error = np.abs(out - reference(i, q, size))
        assert np.sqrt(np.mean(error ** 2)) <= rms_bound, f"level {level}"
        assert error.max() <= peak_bound, f"level {level}"


@pytest.mark.parametrize("size", specref.SIZES)
def test_unit_rms_qam(size, rng):
    levels = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / math.sqrt(42)
    symbols = rng.choice(levels, size) + 1j * rng.choice(levels, size)
    spectrum = np.fft.fft(symbols) / math.sqrt(size) * 8192
    i = np.clip(np.round(spectrum.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(spectrum.imag), -32768, 32767).astype(np.int64)
    out = transform(i, q, size)
    assert within_bound(out, i, q, size)
    # unit power at the input comes out at 32,768 K(M), give or take the 16-bit input rounding
    rms_bound, _ = error_bound(size, i + 1j * q)
    ideal = 32768 * need("idft", "gain")(size) * symbols
    input_rounding = 4 * 0.71 * need("idft", "gain")(size)
    assert np.sqrt(np.mean(np.abs(out - ideal) ** 2)) <= rms_bound + input_rounding


@pytest.mark.parametrize("size", [12, 60, 648, 1152, 1200])
def test_single_tone(size):
    for k in (0, 1, size // 2, size - 1):
        i = np.zeros(size, dtype=np.int64)
        q = np.zeros(size, dtype=np.int64)
        i[k] = 8192
        out = transform(i, q, size)
        assert within_bound(out, i, q, size), f"tone {k}"


def test_zero_input():
    for size in specref.SIZES:
        out = transform(np.zeros(size, dtype=np.int64), np.zeros(size, dtype=np.int64), size)
        assert not np.any(out)


# a constant full-scale spectrum concentrates 4 M 32,767 / 2^S in sample 0, far above 18 bits
@pytest.mark.parametrize("size", [12, 96, 648, 1200])
@pytest.mark.parametrize("sign", [1, -1])
def test_saturation_does_not_wrap(size, sign):
    value = 32767 if sign > 0 else -32768
    i = np.full(size, value, dtype=np.int64)
    q = np.full(size, value, dtype=np.int64)
    out = transform(i, q, size)
    assert np.all(np.abs(out.real) <= FULL_SCALE + 1) and np.all(np.abs(out.imag) <= FULL_SCALE + 1)
    assert sign * out[0].real >= FULL_SCALE and sign * out[0].imag >= FULL_SCALE


# the bound must reject one spike, a 0.1 % scale error and a conjugated output
@pytest.mark.parametrize("size", [12, 1152, 1200])
def test_bound_rejects_perturbed_output(size, rng):
    i, q = random_input(rng, size, 1 / 2)
    ref = reference(i, q, size)
    out = transform(i, q, size)
    assert within_bound(out, i, q, size)
    _, peak_bound = error_bound(size, i + 1j * q)
    spiked = out.copy()
    spiked[size // 3] += math.ceil(2 * peak_bound) + 1
    rescaled = np.round(out * 1.001)
    conjugated = np.round(np.conj(ref))
    for wrong in (spiked, rescaled, conjugated):
        assert not within_bound(wrong, i, q, size)
