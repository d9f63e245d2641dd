"""CRC-32/BZIP2 over 48-bit link words, most significant bit first."""

import numpy as np

POLY = 0x04C11DB7
INIT = 0xFFFFFFFF
XOROUT = 0xFFFFFFFF
CHECK = 0xFC891918
WORD_BYTES = 6


def _make_table():
    table = np.zeros(256, dtype=np.uint32)
    for byte in range(256):
        reg = byte << 24
        for _ in range(8):
            reg = ((reg << 1) ^ POLY) if reg & 0x80000000 else (reg << 1)
            reg &= 0xFFFFFFFF
        table[byte] = reg
    return table


TABLE = _make_table()


def words_to_bytes(words):
    """Big-endian bytes of each 48-bit word, shape (..., n * 6)."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(40, -8, -8, dtype=np.uint64)
    octets = (words[..., None] >> shifts) & np.uint64(0xFF)
    return octets.reshape(*words.shape[:-1], words.shape[-1] * WORD_BYTES).astype(np.uint8)


def crc32_rows(octets):
    """CRC of every row of a 2-D uint8 array, computed for all rows at once."""
    octets = np.atleast_2d(np.asarray(octets, dtype=np.uint8))
    reg = np.full(octets.shape[0], INIT, dtype=np.uint32)
    for column in range(octets.shape[1]):
        index = ((reg >> np.uint32(24)) ^ octets[:, column]).astype(np.uint8)
        reg = (reg << np.uint32(8)) ^ TABLE[index]
    return reg ^ np.uint32(XOROUT)


def crc32_bytes(data):
    """CRC of a byte string."""
    return int(crc32_rows(np.frombuffer(bytes(data), dtype=np.uint8))[0])


def crc32_words(words):
    """CRC of a sequence of 48-bit words."""
    return int(crc32_rows(words_to_bytes(np.atleast_1d(words)))[0])


def crc32_word_blocks(blocks):
    """CRC of each row of a 2-D array of 48-bit words."""
    return crc32_rows(words_to_bytes(np.atleast_2d(blocks)))


assert crc32_bytes(b"123456789") == CHECK
