import numpy as np
import pytest

import header_cases
import specref
from modelapi import need

USERS = [
    [(0, 0, 12), (1, 12, 48), (2, 60, 36), (0, 100, 1080)],
    [(2, 0, 1200)],
    [(1, 20, 24), (0, 48, 96), (2, 720, 480)],
    [],
    [(0, 12 * u, 12) for u in range(16)],
    [(2, 1104, 96)],
    [(1, 300, 648), (2, 948, 240)],
    [(0, 23, 24), (0, 47, 1152)],
]


def random_samples(rng):
    values = rng.integers(-32768, 32768, (specref.STREAMS, specref.SUBCARRIERS, 2))
    return [[specref.sample_word(i, q) for i, q in stream] for stream in values]


def split(words, clip=15, **options):
    lanes = need("frame", "split")(np.array(words, dtype=np.uint64), clip, **options)
    return [[int(r) for r in lane] for lane in lanes]


def blocks_of(first, size):
    return set(range(first // 24, (first + size - 1) // 24 + 1))


def reference_records(symbol, users, samples, clip, bad_blocks=()):
    """Per lane: records in order with end markers as early as the rules allow, and the block of each end marker."""
    lanes = []
    for lane in range(4):
        even, odd = users[2 * lane], users[2 * lane + 1]
        records = [specref.start_record(symbol, len(even), len(odd), clip)]
        for bit, listed in ((0, even), (1, odd)):
            for u, (modulation, first, size) in enumerate(listed):
                records.append(specref.user_record(bit, u, modulation, first, size))
        ends = []
        for block in range(specref.BLOCKS):
            for subcarrier in range(24 * block, 24 * block + 24):
                for bit, listed in ((0, even), (1, odd)):
                    if any(first <= subcarrier < first + size for _, first, size in listed):
                        records.append(specref.sample_record(bit, samples[2 * lane + bit][subcarrier]))
            for bit, listed in ((0, even), (1, odd)):
                for u, (_, first, size) in enumerate(listed):
                    if (first + size - 1) // 24 == block:
                        verdict = specref.CORRUPT if blocks_of(first, size) & set(bad_blocks) else specref.GOOD
                        ends.append((len(records), specref.end_record(bit, u, verdict)))
        lanes.append((records, ends))
    return lanes


def check_lane(records, reference):
    """Raise AssertionError unless a lane's records follow the reference within the freedom the rules leave."""
    expected, ends = reference
    body = [r for r in records if specref.record_kind(r) != specref.KIND_END]
    assert body == expected, "start, entry or sample records differ"
    got_ends = [(k, r) for k, r in enumerate(records) if specref.record_kind(r) == specref.KIND_END]
    assert sorted(r for _, r in got_ends) == sorted(r for _, r in ends), "end markers differ"
    for bit in (0, 1):
        users = [(r >> 28) & 15 for _, r in got_ends if specref.record_stream(r) == bit]
        assert users == sorted(users), "end markers out of user order"
    earliest = {r: k for k, r in ends}
    for position, record in got_ends:
        before = sum(1 for r in records[:position] if specref.record_kind(r) != specref.KIND_END)
        assert before >= earliest[record], "end marker ahead of its block verdict"


def test_records_in_order(rng):
    samples = random_samples(rng)
    words = specref.build_frame(42, USERS, samples)
    lanes = split(words, clip=9)
    for lane, reference in zip(lanes, reference_records(42, USERS, samples, 9)):
        check_lane(lane, reference)


@pytest.mark.parametrize("bad", [(0,), (2,), (4, 5), (30,), (49,), (1, 25, 48)])
def test_corrupt_verdicts(bad, rng):
    samples = random_samples(rng)
    words = specref.build_frame(7, USERS, samples, bad_blocks=bad)
    lanes = split(words)
    for lane, reference in zip(lanes, reference_records(7, USERS, samples, 15, bad)):
        check_lane(lane, reference)


def test_verdict_boundaries():
    # block 1 holds subcarriers 24 to 47: users ending at 23 and starting at 48 stay good
    users = [[(0, 0, 24), (0, 24, 24), (0, 48, 24)]] + [[] for _ in range(7)]
    samples = [[0] * 1200 for _ in range(8)]
    lanes = split(specref.build_frame(3, users, samples, bad_blocks=(1,)))
    ends = [r for r in lanes[0] if specref.record_kind(r) == specref.KIND_END]
    assert [(r >> 26) & 3 for r in ends] == [specref.GOOD, specref.CORRUPT, specref.GOOD]


def test_rejected_header_gives_no_records(rng):
    samples = random_samples(rng)
    for header in (header_cases.REJECTED["size 84"], header_cases.REJECTED["bad crc"]):
        lanes = split(specref.build_frame(3, None, samples, header=header))
        assert lanes == [[], [], [], []]


# clock loss in the guard and in the payload: every lane ends with one abort, and no end marker precedes its verdict
@pytest.mark.parametrize("lost_word", [100, 110 + 129 * 20 + 60, 110 + 129 * 20 + 128, 110 + 129 * 49 + 128])
def test_abort(lost_word, rng):
    samples = random_samples(rng)
    words = specref.build_frame(77, USERS, samples)
    lanes = split(words, lost_at=lost_word)
    reference = reference_records(77, USERS, samples, 15)
    for index, (lane, (expected, ends)) in enumerate(zip(lanes, reference)):
        assert lane[-1] == specref.abort_record(77)
        assert sum(specref.record_kind(r) == specref.KIND_ABORT for r in lane) == 1
        body = [r for r in lane[:-1] if specref.record_kind(r) != specref.KIND_END]
        assert body == expected[:len(body)]
        for record in lane[:-1]:
            if specref.record_kind(record) == specref.KIND_END:
                bit, user = specref.record_stream(record), (record >> 28) & 15
                _, first, size = USERS[2 * index + bit][user]
                last_block = (first + size - 1) // 24
                assert 110 + 129 * last_block + 128 < lost_word


def test_resume_after_truncated_frame(rng):
    samples = [random_samples(rng) for _ in range(3)]
    first = specref.build_frame(1, USERS, samples[0])
    cut = specref.build_frame(2, USERS, samples[1])[:3000]
    after = specref.build_frame(3, USERS, samples[2])
    words = first + cut + [specref.IDLE] * 5000 + after
    lanes = split(words)
    for lane in range(4):
        starts = [(r >> 24) & 0xFF for r in lanes[lane] if specref.record_kind(r) == specref.KIND_START]
        assert starts == [1, 2, 3]
        tail_from = max(k for k, r in enumerate(lanes[lane]) if specref.record_kind(r) == specref.KIND_START)
        check_lane(lanes[lane][tail_from:], reference_records(3, USERS, samples[2], 15)[lane])


@pytest.mark.parametrize("limit, decoded", [(1, [1, 3]), (2, [1, 2, 3])])
def test_sync_loss_limit(limit, decoded, rng):
    frames = [specref.build_frame(n, USERS, random_samples(rng)) for n in (1, 2, 3)]
    frames[1][1] ^= 1 << 20
    lanes = split(frames[0] + frames[1] + frames[2], sync_loss_limit=limit)
    starts = [(r >> 24) & 0xFF for r in lanes[0] if specref.record_kind(r) == specref.KIND_START]
    assert starts == decoded


# the lane check must reject an early end marker, a wrong verdict and a missing sample
def test_check_rejects_faults(rng):
    samples = random_samples(rng)
    words = specref.build_frame(42, USERS, samples, bad_blocks=(4,))
    reference = reference_records(42, USERS, samples, 15, (4,))[0]
    records, ends = reference
    good = list(records)
    for position, record in reversed(ends):
        good.insert(position, record)
    check_lane(good, reference)

    early = list(good)
    k = next(k for k, r in enumerate(early) if specref.record_kind(r) == specref.KIND_END)
    early.insert(k - 3, early.pop(k))
    wrong_verdict = [r ^ (3 << 26) if specref.record_kind(r) == specref.KIND_END else r for r in good]
    missing = list(good)
    del missing[next(k for k, r in enumerate(missing) if specref.record_kind(r) == specref.KIND_SAMPLE)]
    for broken in (early, wrong_verdict, missing):
        with pytest.raises(AssertionError):
            check_lane(broken, reference)
