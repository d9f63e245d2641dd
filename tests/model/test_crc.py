import zlib

import numpy as np
import pytest

import specref
from modelapi import need

CHECK_VALUE = 0xFC89_1918


def model_crc_words():
    return need("crc", ["crc32_words", "crc32", "crc_words", "crc"])


def crc_agrees(crc, words):
    return crc(words) == specref.crc32_bytes_zlib(specref.words_to_bytes(words))


def test_reference_check_value():
    assert specref.crc32_bytes(b"123456789") == CHECK_VALUE
    assert specref.crc32_bytes_zlib(b"123456789") == CHECK_VALUE
    assert zlib.crc32(b"123456789") != CHECK_VALUE


def test_reference_word_and_byte_agree(rng):
    for length in (1, 2, 5, 64, 128):
        assert crc_agrees(specref.crc32_words, specref.random_words(rng, length))


# "123456789" is 72 bits and no whole number of words, so the check string is
# extended to 12 bytes and compared with the byte-level reference
def test_model_check_string_as_words():
    crc = model_crc_words()
    text = b"123456789ABC"
    words = [int.from_bytes(text[k:k + 6], "big") for k in (0, 6)]
    assert crc(words) == specref.crc32_bytes_zlib(text)


def test_model_check_value_bytes():
    crc_bytes = need("crc", ["crc32_bytes", "crc_bytes"])
    assert crc_bytes(b"123456789") == CHECK_VALUE


@pytest.mark.parametrize("module", ["crc", "link_out"])
def test_model_random_words(module, rng):
    crc = need(module, "crc32_words")
    for length in (1, 3, 65, 128):
        assert crc_agrees(crc, specref.random_words(rng, length))


def test_model_block_rows(rng):
    blocks = need("crc", "crc32_word_blocks")
    rows = [specref.random_words(rng, 128) for _ in range(5)]
    assert [int(v) for v in blocks(np.array(rows, dtype=np.uint64))] == [specref.crc32_words(r) for r in rows]


def test_model_edge_words():
    crc = model_crc_words()
    for words in ([0], [specref.MASK48], [specref.IDLE] * 4, list(specref.SYNC_BLOCK)):
        assert crc_agrees(crc, words)


def test_model_detects_single_bit_error(rng):
    crc = model_crc_words()
    words = specref.random_words(rng, 128)
    good = crc(words)
    for bit in (0, 47, 3000, 6143):
        flipped = list(words)
        flipped[bit // 48] ^= 1 << (bit % 48)
        assert crc(flipped) != good


# the comparison must reject a crc with any one parameter wrong
def test_check_rejects_wrong_crc(rng):
    words = specref.random_words(rng, 8)
    wrong_crcs = [
        lambda w: specref.crc32_words(w, final=0),
        lambda w: specref.crc32_words(w, init=0),
        lambda w: specref.crc32_words([int(format(x, "048b")[::-1], 2) for x in w]),
        lambda w: specref.crc32_words(w[:-1]),
    ]
    for wrong in wrong_crcs:
        assert not crc_agrees(wrong, words)
