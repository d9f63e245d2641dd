"""Floating-point stand-in for model/idft.py with the engine's scaling and 18-bit range."""

import numpy as np

from model.backend import shift_total


def transform(i, q, size):
    spectrum = 4.0 * (np.asarray(i, dtype=float) + 1j * np.asarray(q, dtype=float))
    out = np.fft.ifft(spectrum) * size / 2.0 ** shift_total(size)
    limit = (1 << 17) - 1
    out_i = np.clip(np.rint(out.real), -limit - 1, limit).astype(np.int64)
    out_q = np.clip(np.rint(out.imag), -limit - 1, limit).astype(np.int64)
    return out_i, out_q
