import numpy as np
import pytest

import header_cases
import specref
from modelapi import need


def random_samples(rng):
    return rng.integers(-32768, 32768, (specref.STREAMS, specref.SUBCARRIERS, 2), dtype=np.int64)


def sample_words(samples):
    return [[specref.sample_word(i, q) for i, q in stream] for stream in samples]


def test_three_to_two_packing():
    a, b, c = 0x1111_2222, 0x3333_4444, 0x5555_6666
    assert specref.pack_samples([a, b, c]) == [0x1111_2222_3333, 0x4444_5555_6666]
    assert specref.unpack_samples([0x1111_2222_3333, 0x4444_5555_6666]) == [a, b, c]


def test_model_sample_packing(rng):
    samples = random_samples(rng)
    words = need("frame", "sample_words")(samples)
    words = np.asarray(words, dtype=np.uint64).reshape(specref.BLOCKS, specref.BLOCK_DATA_WORDS)
    per_stream = sample_words(samples)
    for b in (0, 1, 37, 49):
        block = [per_stream[n % 8][24 * b + n // 8] for n in range(192)]
        assert [int(w) for w in words[b]] == specref.pack_samples(block)


def test_model_sample_unpacking(rng):
    samples = random_samples(rng)
    words = need("frame", "sample_words")(samples)
    back = need("frame", "word_samples")(words)
    assert np.array_equal(np.asarray(back, dtype=np.int64), samples)


def test_model_frame_matches_layout(rng):
    samples = random_samples(rng)
    users = header_cases.BASE_USERS
    frame = need("frame", "encode_frame")(23, users, samples)
    expected = specref.build_frame(23, users, sample_words(samples))
    frame = [int(w) for w in frame]
    assert len(frame) == specref.FRAME_WORDS
    assert frame[:4] == list(specref.SYNC_BLOCK)
    assert frame[4:70] == expected[4:70]
    assert frame[70:110] == [specref.IDLE] * 40
    assert frame[110:6560] == expected[110:6560]
    assert frame[6560:] == [specref.IDLE] * 640
    for b in range(specref.BLOCKS):
        crc_word = frame[110 + 129 * b + 128]
        assert crc_word >> 32 == 0


def test_model_frame_round_trip(rng):
    samples = random_samples(rng)
    users = header_cases.BASE_USERS
    frame = need("frame", "encode_frame")(200, users, samples)
    fields = need("frame", "decode_frame")(frame)
    assert fields["symbol_number"] == 200
    assert fields["accepted"]
    assert [list(map(tuple, u)) for u in fields["users"]] == [list(u) for u in users]
    assert np.array_equal(np.asarray(fields["samples"], dtype=np.int64), samples)
    assert all(fields["block_good"])


def test_model_frame_corrupt_block(rng):
    samples = random_samples(rng)
    frame = need("frame", "encode_frame")(1, header_cases.BASE_USERS, samples, corrupt=[("block", 7)])
    fields = need("frame", "decode_frame")(frame)
    assert [b for b, good in enumerate(fields["block_good"]) if not good] == [7]


def test_sync_block_on_every_pair(rng):
    frame = need("frame", "encode_frame")(1, header_cases.BASE_USERS, random_samples(rng))
    bits = np.asarray(need("frame", "frame_to_pair_bits")(frame[:4]))
    pattern = [int(c) for c in format(0x02DF, "016b")]
    for pair in range(12):
        assert list(bits[pair]) == pattern


def test_pair_bits_order():
    words = [0x8000_0000_0001]
    bits = np.asarray(need("frame", "frame_to_pair_bits")(words))
    assert list(bits[11]) == [1, 0, 0, 0]
    assert list(bits[0]) == [0, 0, 0, 1]


# the layout comparison must catch a swapped sample pair and a shifted block
def test_layout_check_rejects_faults(rng):
    samples = random_samples(rng)
    per_stream = sample_words(samples)
    good = specref.build_frame(5, header_cases.BASE_USERS, per_stream)
    swapped = [list(s) for s in per_stream]
    swapped[0][3], swapped[1][3] = swapped[1][3], swapped[0][3]
    assert specref.build_frame(5, header_cases.BASE_USERS, swapped)[110:6560] != good[110:6560]
    reordered = specref.pack_samples([per_stream[n // 24][24 * 0 + n % 24] for n in range(192)])
    assert reordered != good[110:238]
