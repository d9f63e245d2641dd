import zlib

MASK48 = (1 << 48) - 1

IDLE = 0xAAAA_AAAA_AAAA
SYNC_BLOCK = (0x0000_0000_0000, 0x2222_2222_2222, 0xDDDD_DDDD_DDDD, 0xFFFF_FFFF_FFFF)
OUTPUT_SYNC = 0xF628_4D3C_A7B1

FRAME_WORDS = 7200
HEADER_WORD = 4
ENTRY_WORDS = range(5, 69)
HEADER_CRC_WORD = 69
PAYLOAD_START = 110
BLOCKS = 50
BLOCK_DATA_WORDS = 128
BLOCK_WORDS = 129
SUBCARRIERS = 1200
STREAMS = 8
MAX_USERS = 16


def smooth_235(n):
    for p in (2, 3, 5):
        while n % p == 0:
            n //= p
    return n == 1


SIZES = [12 * n for n in range(1, 101) if smooth_235(n)]


def factor_235(size):
    exponents = []
    for p in (2, 3, 5):
        e = 0
        while size % p == 0:
            size //= p
            e += 1
        exponents.append(e)
    return tuple(exponents)


def passes(size):
    a, b, c = factor_235(size)
    return a // 2 + a % 2 + b + c


def shift_total(size):
    # floor(log2(M)/2 + 1/2) without floating point: largest S with 4^S <= 2M
    s = 0
    while 4 ** (s + 1) <= 2 * size:
        s += 1
    return s


# crc-32/bzip2, bit-serial over 48-bit words
def crc32_words(words, width=48, init=0xFFFF_FFFF, final=0xFFFF_FFFF):
    reg = init
    for word in words:
        for bit in range(width - 1, -1, -1):
            top = (reg >> 31) & 1
            reg = (reg << 1) & 0xFFFF_FFFF
            if top ^ ((word >> bit) & 1):
                reg ^= 0x04C1_1DB7
    return reg ^ final


def crc32_bytes(data):
    return crc32_words(data, 8)


# second reference: the reflected zlib crc on bit-reversed bytes, bit-reversed at the end
def _reverse(value, width):
    return int(format(value, f"0{width}b")[::-1], 2)


def crc32_bytes_zlib(data):
    return _reverse(zlib.crc32(bytes(_reverse(b, 8) for b in data)), 32)


def words_to_bytes(words):
    return b"".join(int(w).to_bytes(6, "big") for w in words)


def crc_word(words):
    return crc32_bytes_zlib(words_to_bytes(words))


# header encoding
def pack_entry(modulation, first, size, reserved=0):
    return ((modulation & 3) << 22) | ((first & 0x7FF) << 11) | (((size // 12) & 0x7F) << 4) | (reserved & 0xF)


def pack_entry_raw(modulation, first, size_code, reserved=0):
    return ((modulation & 3) << 22) | ((first & 0x7FF) << 11) | ((size_code & 0x7F) << 4) | (reserved & 0xF)


def header_words(symbol, users, counts=None, entries=None):
    """users[s] is a list of (modulation, first, size). entries overrides raw 24-bit entries."""
    if counts is None:
        counts = [len(users[s]) for s in range(STREAMS)]
    head = (symbol & 0xFF) << 40
    for s in range(STREAMS):
        head |= (counts[s] & 0x1F) << (5 * s)
    raw = [0] * 128
    for s in range(STREAMS):
        for u, (modulation, first, size) in enumerate(users[s]):
            raw[16 * s + u] = pack_entry(modulation, first, size)
    if entries:
        for index, value in entries.items():
            raw[index] = value
    words = [head] + [(raw[2 * k] << 24) | raw[2 * k + 1] for k in range(64)]
    return words + [crc_word(words)]


# payload packing, three samples to two words
def pack_samples(samples):
    words = []
    for k in range(0, len(samples), 3):
        a, b, c = samples[k:k + 3]
        a, b, c = int(a), int(b), int(c)
        words.append(((a & 0xFFFF_FFFF) << 16) | ((b >> 16) & 0xFFFF))
        words.append(((b & 0xFFFF) << 32) | (c & 0xFFFF_FFFF))
    return words


def unpack_samples(words):
    samples = []
    for k in range(0, len(words), 2):
        w0, w1 = words[k], words[k + 1]
        samples.append(w0 >> 16)
        samples.append(((w0 & 0xFFFF) << 16) | (w1 >> 32))
        samples.append(w1 & 0xFFFF_FFFF)
    return samples


def sample_word(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def build_frame(symbol, users, samples, bad_blocks=(), header=None):
    """samples[s][sc] is a 32-bit sample word; bad_blocks get a wrong CRC."""
    frame = list(SYNC_BLOCK)
    frame += header if header is not None else header_words(symbol, users)
    frame += [IDLE] * (PAYLOAD_START - len(frame))
    for b in range(BLOCKS):
        block = [samples[n % 8][24 * b + n // 8] for n in range(192)]
        data = pack_samples(block)
        crc = crc_word(data)
        if b in bad_blocks:
            crc ^= 1
        frame += data + [crc]
    frame += [IDLE] * (FRAME_WORDS - len(frame))
    return frame


# lane records
KIND_SAMPLE, KIND_START, KIND_USER, KIND_END, KIND_ABORT = range(5)
GOOD, CORRUPT, LOST = range(3)


def record_kind(record):
    return (record >> 33) & 7


def record_stream(record):
    return (record >> 32) & 1


def sample_record(stream, word):
    return (KIND_SAMPLE << 33) | (stream << 32) | word


def start_record(symbol, count_even, count_odd, clip):
    return (KIND_START << 33) | ((symbol & 0xFF) << 24) | (count_even << 19) | (count_odd << 14) | ((clip & 0xF) << 10)


def user_record(stream, user, modulation, first, size):
    return (KIND_USER << 33) | (stream << 32) | (user << 28) | (modulation << 26) | (first << 15) | ((size // 12) << 8)


def end_record(stream, user, verdict):
    return (KIND_END << 33) | (stream << 32) | (user << 28) | (verdict << 26)


def abort_record(symbol):
    return (KIND_ABORT << 33) | ((symbol & 0xFF) << 24)


# output link
BITS_PER_SAMPLE = {0: 2, 1: 4, 2: 6}


def llr_words(llrs):
    bits = "".join(format(v & 0x1F, "05b") for v in llrs)
    bits += "0" * (-len(bits) % 48)
    return [int(bits[k:k + 48], 2) for k in range(0, len(bits), 48)]


def packet_header(stream, user, symbol, modulation, size, status, words):
    return (0xA << 44) | (stream << 41) | (user << 37) | ((symbol & 0xFF) << 29) | (modulation << 27) \
        | ((size // 12) << 20) | (status << 18) | (words << 8)


def segment_header(stream, user, symbol, first, last, count):
    return (0x5E << 40) | (stream << 37) | (user << 33) | ((symbol & 0xFF) << 25) | (first << 24) \
        | (last << 23) | (count << 16)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def random_words(rng, count):
    return [int(w) for w in rng.integers(0, 1 << 48, count, dtype="int64")]
