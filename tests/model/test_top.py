import numpy as np

import specref
from modelapi import need

USERS = [
    [(0, 0, 12), (1, 12, 48), (2, 600, 600)],
    [(2, 0, 1200)],
    [],
    [(0, 12 * u, 12) for u in range(16)],
    [(1, 100, 240)],
    [(2, 1104, 96)],
    [(1, 300, 648), (2, 948, 240)],
    [(0, 23, 24), (0, 47, 1152)],
]


def test_frame_to_packets(rng):
    values = rng.integers(-8192, 8192, (8, 1200, 2))
    samples = [[specref.sample_word(i, q) for i, q in stream] for stream in values]
    words = specref.build_frame(31, USERS, samples, bad_blocks=(5,))
    words += specref.build_frame(32, USERS, samples)
    packets = need("top", "expected_packets")(np.array(words, dtype=np.uint64), clip_level=7)
    for stream in range(8):
        got = packets[stream]
        assert len(got) == 2 * len(USERS[stream])
        for k, words in enumerate(got):
            symbol, (modulation, first, size) = 31 + k // len(USERS[stream]), USERS[stream][k % len(USERS[stream])]
            corrupt = symbol == 31 and first // 24 <= 5 <= (first + size - 1) // 24
            status = specref.CORRUPT if corrupt else specref.GOOD
            n = 0 if corrupt else -(-5 * size * specref.BITS_PER_SAMPLE[modulation] // 48)
            user = k % len(USERS[stream])
            assert words[0] == specref.packet_header(stream, user, symbol, modulation, size, status, n)
            assert len(words) == n + 3
            assert words[-1] == specref.crc32_words(words[:-1])
