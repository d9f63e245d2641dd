#!/usr/bin/env python3
"""Check model.idft against numpy.fft and its own documented rules."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import idft  # noqa: E402

MAX_ERROR = 24.0
RMS_ERROR = 3.0


def legal_sizes():
    out = []
    for m in range(12, 1201, 12):
        v = m
        for p in (2, 3, 5):
            while v % p == 0:
                v //= p
        if v == 1:
            out.append(m)
    return tuple(out)


def inputs(rng, size):
    """Unit-RMS noise and a DFT-spread QPSK user, 16 bits, at 8,192 RMS."""
    noise = (rng.standard_normal(size) + 1j * rng.standard_normal(size)) / math.sqrt(2) * 8192
    symbols = (rng.choice([-1, 1], size) + 1j * rng.choice([-1, 1], size)) / math.sqrt(2)
    spread = np.fft.fft(symbols) / math.sqrt(size) * 8192
    for x in (noise, spread):
        yield (np.clip(np.round(x.real), -32768, 32767).astype(np.int64),
               np.clip(np.round(x.imag), -32768, 32767).astype(np.int64))


def check(model, trials=4, seed=1):
    """Returns a list of failures, empty when the model holds its bounds."""
    failures = []
    if model.SIZES != legal_sizes():
        failures.append("SIZES is not the 34 legal sizes")
    rng = np.random.default_rng(seed)
    worst = (0.0, 0.0)
    for size in model.SIZES:
        s = model.shift_total(size)
        if s != math.floor(math.log2(size) / 2 + 0.5):
            failures.append("S(%d) = %d" % (size, s))
        if not 0.7 <= model.gain(size) <= 1.42:
            failures.append("K(%d) out of range" % size)
        if len(model.plan(size)) > model.MAX_PASSES or sum(p.shift for p in model.plan(size)) != s:
            failures.append("pass plan of %d" % size)
        for _ in range(trials):
            for i, q in inputs(rng, size):
                yr, yi = model.transform(i, q, size)
                if yr.dtype != np.int64 or np.abs(np.concatenate([yr, yi])).max() > 131072:
                    failures.append("output of %d is not 18-bit int64" % size)
                ref = np.fft.ifft(i + 1j * q) * size * 4 / 2 ** s
                err = np.abs(yr + 1j * yi - ref)
                worst = (max(worst[0], err.max()), max(worst[1], math.sqrt(np.mean(err ** 2))))
                if err.max() > MAX_ERROR or math.sqrt(np.mean(err ** 2)) > RMS_ERROR:
                    failures.append("size %d: error %.2f max, %.2f RMS" % (size, err.max(), math.sqrt(np.mean(err ** 2))))
    return failures, worst


def main():
    failures, worst = check(idft)
    print("largest error %.2f LSB, largest RMS error %.2f LSB" % worst)
    for failure in failures[:10]:
        print("FAIL", failure)
    if failures:
        return 1

    # the check must see a planted fault: the twiddle W9 of the radix-3 table off by 3 %
    table = idft.twiddle_table

    def bad_table(factor):
        cos, sin = table(factor)
        if factor == 3:
            cos = cos.copy()
            cos[27] += 2000
        return cos, sin

    idft.twiddle_table = bad_table
    planted, _ = check(idft, trials=1)
    idft.twiddle_table = table
    if not planted:
        print("FAIL the planted twiddle fault was not caught")
        return 1
    print("planted twiddle fault caught (%d failures)" % len(planted))
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
