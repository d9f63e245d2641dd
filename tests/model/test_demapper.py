import itertools
import math

import numpy as np
import pytest

import specref
from modelapi import need

NORM = {0: 2, 1: 10, 2: 42}


# 3gpp ts 38.211 section 5.1: bits 0 and 1 give the signs of I and Q, later bits alternate
def axis_level(bits):
    if len(bits) == 1:
        return 1 - 2 * bits[0]
    if len(bits) == 2:
        return (1 - 2 * bits[0]) * (2 - (1 - 2 * bits[1]))
    return (1 - 2 * bits[0]) * (4 - (1 - 2 * bits[1]) * (2 - (1 - 2 * bits[2])))


def point(label, modulation):
    """Integer (I, Q) levels of a label b0 b1 ... b(2m-1)."""
    return axis_level(label[0::2]), axis_level(label[1::2])


def unit_amplitude(size, modulation):
    return 32768 * math.sqrt(size) / 2 ** specref.shift_total(size) / math.sqrt(NORM[modulation])


def lane_packets(users, clip=15, verdicts=None, abort=False, symbol=12):
    """Run one lane on stream 0 users given as (modulation, size, 18-bit (I, Q) output samples)."""
    run_lane = need("lane", "run_lane")
    outputs = {}
    records = [specref.start_record(symbol, len(users), 0, clip)]
    first = 0
    for u, (modulation, size, _) in enumerate(users):
        records.append(specref.user_record(0, u, modulation, first, size))
        first += size
    for u, (modulation, size, samples) in enumerate(users):
        outputs[u] = samples
        for n in range(size):
            records.append(specref.sample_record(0, specref.sample_word(u, n)))
    for u in range(len(users)):
        verdict = specref.GOOD if verdicts is None else verdicts[u]
        if verdict is not None:
            records.append(specref.end_record(0, u, verdict))
    if abort:
        records.append(specref.abort_record(symbol))

    # the stand-in engine returns the wanted output, found from the user and index carried in I and Q
    def transform(i, q, size):
        samples = outputs[int(i[0])]
        assert list(q) == list(range(size))
        return (np.array([s[0] for s in samples], dtype=np.int64), np.array([s[1] for s in samples], dtype=np.int64))

    entries = [int(e) & specref.MASK48 for e in run_lane(records, 0, transform)]
    return parse_entries(entries)


def parse_entries(entries):
    packets = []
    k = 0
    while k < len(entries):
        word = entries[k]
        if word >> 44 == 0xA:
            n = (word >> 8) & 0x3FF
            packets.append(entries[k:k + n + 3])
            k += n + 3
        else:
            assert word >> 40 == 0xE0, f"entry {k} is {word:012x}"
            packets.append(("end", (word >> 29) & 0xFF))
            k += 1
    return packets


def unpack_llrs(words, count):
    bits = "".join(format(w, "048b") for w in words)
    assert set(bits[5 * count:]) <= {"0"}, "padding is not zero"
    return [specref.to_signed(int(bits[5 * k:5 * k + 5], 2), 5) for k in range(count)]


def packet_llrs(packet):
    header = packet[0]
    modulation, size = (header >> 27) & 3, 12 * ((header >> 20) & 0x7F)
    n = (header >> 8) & 0x3FF
    count = size * specref.BITS_PER_SAMPLE[modulation]
    assert n == -(-5 * count // 48)
    assert packet[-1] == specref.crc32_words(packet[:-1])
    return unpack_llrs(packet[2:2 + n], count)


def noiseless_user(modulation, size):
    bits = specref.BITS_PER_SAMPLE[modulation]
    labels = list(itertools.product((0, 1), repeat=bits))
    amplitude = unit_amplitude(size, modulation)
    chosen = [labels[n % len(labels)] for n in range(size)]
    samples = [tuple(round(amplitude * v) for v in point(label, modulation)) for label in chosen]
    return chosen, samples


def signs_match(llrs, labels, clip):
    bits = len(labels[0])
    for n, label in enumerate(labels):
        for b in range(bits):
            if llrs[bits * n + b] != (clip if label[b] == 0 else -clip):
                return False
    return True


def test_axis_levels():
    assert sorted(axis_level(b) for b in itertools.product((0, 1), repeat=3)) == [-7, -5, -3, -1, 1, 3, 5, 7]
    # neighbouring levels differ in one bit
    by_level = {axis_level(b): b for b in itertools.product((0, 1), repeat=3)}
    for level in range(-7, 7, 2):
        assert sum(x != y for x, y in zip(by_level[level], by_level[level + 2])) == 1


@pytest.mark.parametrize("modulation, size", [(0, 48), (1, 96), (2, 192)])
def test_llr_signs_noiseless(modulation, size):
    labels, samples = noiseless_user(modulation, size)
    packets = lane_packets([(modulation, size, samples)])
    assert packets[-1] == ("end", 12)
    assert signs_match(packet_llrs(packets[0]), labels, 15)


@pytest.mark.parametrize("clip", range(1, 16))
def test_clipping_every_level(clip, rng):
    labels, clean = noiseless_user(2, 96)
    noisy = [(i + int(rng.normal() * 3000), q + int(rng.normal() * 3000)) for i, q in clean]
    users = [(2, 96, clean), (1, 48, noisy[:48]), (2, 96, noisy)]
    reference = [packet_llrs(p) for p in lane_packets(users, clip=15)[:3]]
    packets = lane_packets(users, clip=clip)
    assert signs_match(packet_llrs(packets[0]), labels, clip)
    for packet, full in zip(packets[1:3], reference[1:]):
        llrs = packet_llrs(packet)
        assert llrs == [max(-clip, min(clip, v)) for v in full]
    assert any(abs(v) < 15 for v in reference[2])


def test_clip_level_zero_is_one(rng):
    labels, clean = noiseless_user(1, 48)
    noisy = [(i + int(rng.normal() * 3000), q + int(rng.normal() * 3000)) for i, q in clean]
    users = [(1, 48, clean), (2, 96, noisy * 2)]
    assert lane_packets(users, clip=0) == lane_packets(users, clip=1)


# the clipping check must reject wrapped values and a flipped sign
def test_clip_check_rejects_faults():
    labels, samples = noiseless_user(1, 48)
    llrs = packet_llrs(lane_packets([(1, 48, samples)], clip=15)[0])
    wrapped = [specref.to_signed(v * 3, 5) for v in llrs]
    flipped = [-v for v in llrs]
    half = [v // 2 for v in llrs]
    for wrong in (wrapped, flipped, half):
        assert not signs_match(wrong, labels, 15)


def test_flagged_and_order():
    _, samples = noiseless_user(0, 12)
    users = [(0, 12, samples), (1, 12, samples), (2, 12, samples), (0, 12, samples)]
    packets = lane_packets(users, verdicts=[specref.GOOD, specref.CORRUPT, None, None], abort=True)
    statuses = [(p[0] >> 18) & 3 for p in packets[:-1]]
    users_out = [(p[0] >> 37) & 15 for p in packets[:-1]]
    assert users_out == [0, 1, 2, 3]
    assert statuses == [specref.GOOD, specref.CORRUPT, specref.LOST, specref.LOST]
    assert packets[0][1] >> 43 == 0x17
    for packet in packets[1:-1]:
        assert len(packet) == 3 and (packet[0] >> 8) & 0x3FF == 0
        assert packet[1] == 0xB000_0000_0000
        assert packet[2] == specref.crc32_words(packet[:2])
    assert packets[-1] == ("end", 12)


def test_empty_symbol_has_end_entry():
    assert lane_packets([]) == [("end", 12)]


def test_llr_packing(rng):
    pack = need("backend", "pack_llrs")
    for count in (24, 48, 96, 7200):
        llrs = [int(v) for v in rng.integers(-15, 16, count)]
        assert list(pack(llrs)) == specref.llr_words(llrs)


def lane_records(symbol, even, odd, ends, clip=15):
    records = [specref.start_record(symbol, len(even), len(odd), clip)]
    for bit, users in ((0, even), (1, odd)):
        first = 0
        for u, (modulation, size) in enumerate(users):
            records.append(specref.user_record(bit, u, modulation, first, size))
            first += size
    for bit, users in ((0, even), (1, odd)):
        for u, (_, size) in enumerate(users):
            records += [specref.sample_record(bit, specref.sample_word(1000 * u, n)) for n in range(size)]
    return records + [specref.end_record(bit, u, specref.GOOD) for bit, u in ends]


def packet_order(entries):
    packets = parse_entries([int(e) & specref.MASK48 for e in entries])
    return [("end", p[1]) if p[0] == "end" else (((p[0] >> 41) & 7), (p[0] >> 37) & 15, (p[0] >> 18) & 3)
            for p in packets]


# packets follow the end markers across both streams of the lane
def test_release_order_across_streams():
    run_lane = need("lane", "run_lane")
    records = lane_records(4, [(0, 24), (1, 12)], [(2, 12)], [(1, 0), (0, 0), (0, 1)])
    assert packet_order(run_lane(records, 2)) == [(5, 0, 0), (4, 0, 0), (4, 1, 0), ("end", 4)]


# a new symbol start loses every user of the previous symbol without an end marker
def test_symbol_start_loses_open_users():
    run_lane = need("lane", "run_lane")
    records = lane_records(4, [(0, 24), (1, 12)], [(2, 12)], [(0, 0)])
    records += lane_records(5, [], [], [])
    assert packet_order(run_lane(records, 0)) == [
        (0, 0, specref.GOOD), (0, 1, specref.LOST), (1, 0, specref.LOST), ("end", 4), ("end", 5)]
