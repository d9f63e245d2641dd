"""Random equalized input for the deprecoder model and testbenches.

Constellations follow 3GPP TS 38.211, "NR; Physical channels and modulation",
section 5.1 (QPSK 5.1.3, 16QAM 5.1.4, 64QAM 5.1.5), with unit average power.
Transform precoding is the unitary DFT of the user's M symbols, as in section
6.3.1.4 of the same document.

Each equalized sample is y = beta * x + n, where x is the transform-precoded
symbol, beta = g / (1 + g) is the bias of an MMSE equalizer and n is white
circular Gaussian noise of variance g / (1 + g)^2. Here g is the unbiased
post-equalizer SINR, beta^2 / E|n|^2, and it is the true SINR against which the
estimator is judged. It is the nominal value given to the generator, not a
figure measured on the drawn noise.
"""

from dataclasses import dataclass

import numpy as np

SUBCARRIERS = 1200
STREAMS = 8
MAX_USERS = 16
UNIT = 8192
FULL_SCALE = 32767

MODULATIONS = {"QPSK": 0, "16QAM": 1, "64QAM": 2}
BITS_PER_SYMBOL = {0: 2, 1: 4, 2: 6}


def _smooth(value):
    for p in (2, 3, 5):
        while value % p == 0:
            value //= p
    return value == 1


LEGAL_SIZES = tuple(m for m in range(12, SUBCARRIERS + 1, 12) if _smooth(m))


def modulation_code(modulation):
    if isinstance(modulation, str):
        try:
            return MODULATIONS[modulation.upper()]
        except KeyError:
            raise ValueError(f"unknown modulation {modulation!r}") from None
    code = int(modulation)
    if code not in BITS_PER_SYMBOL:
        raise ValueError(f"unsupported modulation code {code}")
    return code


def _generator(seed):
    if isinstance(seed, np.random.Generator):
        return seed
    return np.random.default_rng(seed)


def map_bits(bits, modulation):
    code = modulation_code(modulation)
    q = BITS_PER_SYMBOL[code]
    b = np.asarray(bits, dtype=np.int64).reshape(-1, q)
    s = 1 - 2 * b

    if code == 0:
        return (s[:, 0] + 1j * s[:, 1]) / np.sqrt(2)
    if code == 1:
        i = s[:, 0] * (2 - s[:, 2])
        qd = s[:, 1] * (2 - s[:, 3])
        return (i + 1j * qd) / np.sqrt(10)
    i = s[:, 0] * (4 - s[:, 2] * (2 - s[:, 4]))
    qd = s[:, 1] * (4 - s[:, 3] * (2 - s[:, 5]))
    return (i + 1j * qd) / np.sqrt(42)


def constellation(modulation):
    code = modulation_code(modulation)
    q = BITS_PER_SYMBOL[code]
    labels = np.arange(1 << q)
    bits = (labels[:, None] >> np.arange(q - 1, -1, -1)) & 1
    return map_bits(bits, code), bits


def dft_precode(symbols):
    symbols = np.asarray(symbols, dtype=complex)
    return np.fft.fft(symbols) / np.sqrt(len(symbols))


def mmse_bias(sinr_db):
    g = 10.0 ** (sinr_db / 10.0)
    return g / (1.0 + g)


def noise_variance(sinr_db):
    g = 10.0 ** (sinr_db / 10.0)
    return g / (1.0 + g) ** 2


def quantize(values):
    """Scale complex values to 16-bit I and Q, unit amplitude at 8,192, saturating."""
    values = np.asarray(values, dtype=complex)
    out = np.empty(values.shape + (2,), dtype=np.int64)
    out[..., 0] = np.rint(values.real * UNIT)
    out[..., 1] = np.rint(values.imag * UNIT)
    return np.clip(out, -FULL_SCALE - 1, FULL_SCALE).astype(np.int16)


def complex_noise(rng, count, variance):
    scale = np.sqrt(variance / 2.0)
    return scale * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


@dataclass
class User:
    stream: int
    index: int
    modulation: int
    first: int
    size: int
    sinr_db: float
    bits: np.ndarray
    symbols: np.ndarray
    samples: np.ndarray
    saturated: int

    @property
    def bias(self):
        return mmse_bias(self.sinr_db)


def make_user(seed, modulation, size, sinr_db, stream=0, index=0, first=0):
    """Draw one user. Samples are [size, 2] int16 frequency-domain I and Q."""
    code = modulation_code(modulation)
    if size not in LEGAL_SIZES:
        raise ValueError(f"illegal size {size}")
    rng = _generator(seed)

    # bits and symbols
    bits = rng.integers(0, 2, size * BITS_PER_SYMBOL[code], dtype=np.int8)
    symbols = map_bits(bits, code)

    # precoding and channel
    frequency = mmse_bias(sinr_db) * dft_precode(symbols)
    frequency = frequency + complex_noise(rng, size, noise_variance(sinr_db))

    # 16-bit samples
    raw = np.concatenate([frequency.real, frequency.imag]) * UNIT
    saturated = int(np.count_nonzero(np.abs(np.rint(raw)) > FULL_SCALE))
    return User(stream, index, code, first, size, float(sinr_db), bits, symbols,
                quantize(frequency), saturated)


def check_mix(mix):
    """Raise ValueError unless the users of one stream form a legal header list."""
    if len(mix) > MAX_USERS:
        raise ValueError(f"{len(mix)} users in one stream, at most {MAX_USERS}")
    end = 0
    for modulation, first, size in mix:
        modulation_code(modulation)
        if size not in LEGAL_SIZES:
            raise ValueError(f"illegal size {size}")
        if first < end:
            raise ValueError(f"user at subcarrier {first} overlaps or is out of order")
        end = first + size
        if end > SUBCARRIERS:
            raise ValueError(f"user at subcarrier {first} of size {size} runs past 1199")


def packed_mix(sizes, modulation="QPSK", first=0):
    """Place users of the given sizes back to back from subcarrier ``first``."""
    mix = []
    for size in sizes:
        mix.append((modulation, first, size))
        first += size
    return mix


@dataclass
class Symbol:
    number: int
    mixes: list
    users: list
    samples: np.ndarray

    def stream_users(self, stream):
        return [u for u in self.users if u.stream == stream]


def make_symbol(seed, mixes, sinr_db=20.0, number=0, fill="noise"):
    """Draw users for all eight streams.

    ``mixes`` holds one list of (modulation, first subcarrier, size) per stream.
    ``sinr_db`` is one value for every user or one list of values per stream.
    Unallocated subcarriers carry unit-power noise (``fill="noise"``) or zero
    (``fill="zero"``). ``samples`` is [8, 1200, 2] int16.
    """
    if len(mixes) != STREAMS:
        raise ValueError(f"need {STREAMS} stream mixes, got {len(mixes)}")
    rng = _generator(seed)
    samples = np.zeros((STREAMS, SUBCARRIERS, 2), dtype=np.int16)
    users = []

    for stream, mix in enumerate(mixes):
        check_mix(mix)

        # each stream draws from its own generator, so that a change to one
        # stream's mix leaves the samples of the others alone
        stream_rng = np.random.default_rng(rng.integers(0, 2**63))
        if fill == "noise":
            samples[stream] = quantize(complex_noise(stream_rng, SUBCARRIERS, 1.0))
        elif fill != "zero":
            raise ValueError(f"unknown fill {fill!r}")

        for index, (modulation, first, size) in enumerate(mix):
            sinr = sinr_db if np.isscalar(sinr_db) else sinr_db[stream][index]
            user = make_user(stream_rng, modulation, size, sinr, stream, index, first)
            samples[stream, first:first + size] = user.samples
            users.append(user)

    return Symbol(number, [list(m) for m in mixes], users, samples)


def user_time_samples(user):
    """Ideal equalized time-domain samples, beta * x plus noise, before any engine rounding."""
    frequency = user.samples[:, 0].astype(float) + 1j * user.samples[:, 1].astype(float)
    return np.fft.ifft(frequency) * np.sqrt(user.size) / UNIT


def realized_sinr_db(user):
    """Unbiased SINR measured on the drawn 16-bit samples, for checking the generator."""
    y = user_time_samples(user)
    signal = user.bias * user.symbols
    noise = np.mean(np.abs(y - signal) ** 2)
    return 10.0 * np.log10(np.mean(np.abs(signal) ** 2) / noise)
