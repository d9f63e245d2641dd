import importlib

import pytest

import specref
from modelapi import need

SYNC_INTERVAL = 1024
SEGMENT_LIMIT = 64
FIRST_FLAG = 1 << 49
LAST_FLAG = 1 << 48


def make_packet(*args, **kwargs):
    return need("link_out", "make_packet")(*args, **kwargs)


def transmit(*args, **kwargs):
    return need("link_out", "transmit")(*args, **kwargs)


def entries_of(words):
    return need("link_out", "packet_entries")(words)


def symbol_end(symbol):
    return need("link_out", "symbol_end_entry")(symbol)


class LinkFault(Exception):
    pass


def parse_link(words):
    """Packets per stream, read from the link words by the rules of the output link alone."""
    packets = {s: [] for s in range(8)}
    partial = {}
    segments = []
    k = 0
    while k < len(words):
        if k % SYNC_INTERVAL == 0:
            if words[k] != specref.OUTPUT_SYNC:
                raise LinkFault(f"slot {k} holds {words[k]:012x}, not the output sync word")
            k += 1
            continue
        word = words[k]
        k += 1
        if word == specref.IDLE:
            continue
        if word >> 40 != 0x5E or word & 0xFFFF:
            raise LinkFault(f"word {k - 1}: {word:012x} is neither idle nor a segment header")
        header_at = k - 1
        stream, user, symbol = (word >> 37) & 7, (word >> 33) & 0xF, (word >> 25) & 0xFF
        first, last, count = (word >> 24) & 1, (word >> 23) & 1, (word >> 16) & 0x7F
        if not 1 <= count <= SEGMENT_LIMIT:
            raise LinkFault(f"word {k - 1}: segment of {count} words")
        body = []
        while len(body) < count:
            if k >= len(words):
                raise LinkFault("link ends inside a segment")
            if k % SYNC_INTERVAL == 0:
                if words[k] != specref.OUTPUT_SYNC:
                    raise LinkFault(f"slot {k} inside a segment holds {words[k]:012x}")
            else:
                body.append(words[k])
            k += 1
        segments.append((stream, user, symbol, first, last, count, header_at))
        if first:
            if stream in partial:
                raise LinkFault(f"stream {stream}: packet restarted")
            partial[stream] = []
        elif stream not in partial:
            raise LinkFault(f"stream {stream}: continuation without a first segment")
        partial[stream] += body
        if last:
            packet = partial.pop(stream)
            n = (packet[0] >> 8) & 0x3FF
            if len(packet) != n + 3:
                raise LinkFault(f"stream {stream}: packet of {len(packet)} words for n = {n}")
            if specref.crc32_words(packet[:-1]) != packet[-1]:
                raise LinkFault(f"stream {stream}: packet CRC")
            if ((packet[0] >> 41) & 7, (packet[0] >> 37) & 0xF, (packet[0] >> 29) & 0xFF) != (stream, user, symbol):
                raise LinkFault(f"stream {stream}: segment and packet headers disagree")
            packets[stream].append(packet)
    if partial:
        raise LinkFault("link ends inside a packet")
    return packets, segments


def random_packet(rng, stream, user, symbol, status=specref.GOOD, size=None, modulation=None):
    size = size or int(rng.choice(specref.SIZES))
    modulation = int(rng.integers(0, 3)) if modulation is None else modulation
    llrs = [int(v) for v in rng.integers(-15, 16, size * specref.BITS_PER_SAMPLE[modulation])]
    report = int(rng.integers(0, 1 << 48, dtype="int64"))
    words = make_packet(stream, user, symbol, modulation, size // 12, status, report,
                        specref.llr_words(llrs) if status == specref.GOOD else [])
    return words


def lane_traffic(rng, symbols, users_per_stream):
    lanes = [[] for _ in range(4)]
    sent = {s: [] for s in range(8)}
    for symbol in symbols:
        for lane in range(4):
            for stream in (2 * lane, 2 * lane + 1):
                for user in range(users_per_stream):
                    status = int(rng.choice([0, 0, 0, 1, 2]))
                    words = random_packet(rng, stream, user, symbol, status)
                    sent[stream].append(words)
                    lanes[lane] += entries_of(words)
            lanes[lane].append(symbol_end(symbol))
    return lanes, sent


def test_packet_format(rng):
    llrs = [int(v) for v in rng.integers(-15, 16, 96 * 6)]
    words = make_packet(5, 9, 200, 2, 8, specref.GOOD, 0x1234_5678_9ABC, specref.llr_words(llrs))
    n = len(specref.llr_words(llrs))
    assert n == 96 * 6 * 5 // 48
    assert words[0] == specref.packet_header(5, 9, 200, 2, 96, specref.GOOD, n)
    assert words[1] == 0x1234_5678_9ABC
    assert words[2:-1] == specref.llr_words(llrs)
    assert words[-1] == specref.crc32_words(words[:-1])


@pytest.mark.parametrize("status", [specref.CORRUPT, specref.LOST])
def test_flagged_packet_has_no_llrs(status):
    words = make_packet(1, 2, 3, 1, 4, status, 77, [1, 2, 3])
    assert len(words) == 3
    assert (words[0] >> 8) & 0x3FF == 0
    assert (words[0] >> 18) & 3 == status


def test_symbol_end_entry():
    entry = symbol_end(0x5C)
    assert entry & FIRST_FLAG and entry & LAST_FLAG
    assert entry & specref.MASK48 == (0xE0 << 40) | (0x5C << 29)


def test_link_round_trip(rng):
    lanes, sent = lane_traffic(rng, [254, 255, 0], 3)
    words = transmit(lanes)
    packets, segments = parse_link(words)
    for stream in range(8):
        assert packets[stream] == sent[stream]
    decode = need("link_out", "decode_link")(words)
    for stream in range(8):
        assert [p.words for p in decode.packets[stream]] == sent[stream]


def test_segment_limits(rng):
    lanes = [[] for _ in range(4)]
    expected = {}
    for lane, size in enumerate((1200, 1152, 12, 600)):
        words = random_packet(rng, 2 * lane, 0, 7, size=size, modulation=2)
        lanes[lane] = entries_of(words) + [symbol_end(7)]
        expected[2 * lane] = -(-len(words) // SEGMENT_LIMIT)
    _, segments = parse_link(transmit(lanes))
    for stream, count in expected.items():
        mine = [s for s in segments if s[0] == stream]
        assert len(mine) == count
        assert all(s[5] == SEGMENT_LIMIT for s in mine[:-1])
        assert [s[3] for s in mine] == [1] + [0] * (count - 1)
        assert [s[4] for s in mine] == [0] * (count - 1) + [1]


def test_sync_slot_period(rng):
    lanes, _ = lane_traffic(rng, [1, 2], 4)
    words = transmit(lanes)
    assert len(words) > 3 * SYNC_INTERVAL
    assert all(words[k] == specref.OUTPUT_SYNC for k in range(0, len(words), SYNC_INTERVAL))


def test_oldest_symbol_first(rng):
    lanes = [[] for _ in range(4)]
    lanes[0] = entries_of(random_packet(rng, 0, 0, 5, size=96)) + [symbol_end(5)]
    lanes[1] = entries_of(random_packet(rng, 2, 0, 4, size=96)) + [symbol_end(4)]
    lanes[2] = [symbol_end(4), symbol_end(5)]
    lanes[3] = [symbol_end(4), symbol_end(5)]
    _, segments = parse_link(transmit(lanes))
    assert segments[0][:3] == (2, 0, 4)


# the parser must reject links that break the rules
def test_parser_rejects_faults(rng):
    lanes, _ = lane_traffic(rng, [3], 2)
    words = transmit(lanes)
    parse_link(words)

    missing_sync = list(words)
    missing_sync[SYNC_INTERVAL] = specref.IDLE
    header_at = next(k for k, w in enumerate(words) if w >> 40 == 0x5E)
    long_segment = list(words)
    long_segment[header_at] = (words[header_at] & ~(0x7F << 16)) | (65 << 16)
    bad_crc = list(words)
    bad_crc[header_at + 3] ^= 1 << 20
    cut = words[:header_at + 2]
    for broken in (missing_sync, long_segment, bad_crc, cut):
        with pytest.raises(LinkFault):
            parse_link(broken)


# a segment may start only once the lane holds all of its words
def test_segment_waits_for_its_words(rng):
    lanes = [[] for _ in range(4)]
    arrivals = [[] for _ in range(4)]
    for lane in range(4):
        words = random_packet(rng, 2 * lane, 0, 9, size=600, modulation=2)
        lanes[lane] = entries_of(words) + [symbol_end(9)]
        arrivals[lane] = [200 * lane + 3 * k for k in range(len(lanes[lane]))]
    _, segments = parse_link(transmit(lanes, arrivals))
    consumed = [0] * 4
    for stream, _, _, _, _, count, position in segments:
        consumed[stream // 2] += count
        assert arrivals[stream // 2][consumed[stream // 2] - 1] < position
    assert consumed == [len(entries) - 1 for entries in lanes]


# symbol-end queue and latency pairing
def lane_ahead(rng, ahead, symbols, start=400, spacing=300):
    """One small user per stream and symbol. The lane given by ahead holds
    every entry from reset and the other lanes get symbol k at start + k * spacing."""
    lanes = [[] for _ in range(4)]
    arrivals = [[] for _ in range(4)]
    for k in range(symbols):
        for lane in range(4):
            for stream in (2 * lane, 2 * lane + 1):
                lanes[lane] += entries_of(random_packet(rng, stream, 0, k, size=12, modulation=0))
            lanes[lane].append(symbol_end(k))
            time = 0 if lane == ahead else start + k * spacing
            arrivals[lane] += [time] * (len(lanes[lane]) - len(arrivals[lane]))
    return lanes, arrivals


def first_segment_of_symbol(words, lane, symbol):
    _, segments = parse_link(words)
    return next(s[6] for s in segments if s[0] // 2 == lane and s[2] == symbol)


def test_fifth_symbol_end_waits_for_a_completion(rng):
    lanes, arrivals = lane_ahead(rng, 0, symbols=6)
    result = transmit(lanes, arrivals, trace=True)
    first_completion = result.completions[0][1]
    held = [cycle for cycle, lane in result.held_ends if lane == 0]
    assert held and max(held) > first_completion

    # packets of symbol 5 lie behind the fifth symbol end on lane 0
    assert first_segment_of_symbol(result.words, 0, 5) > first_completion


def test_unlimited_queue_would_send_early(rng, monkeypatch):
    # the check above must see a queue without a limit
    lanes, arrivals = lane_ahead(rng, 0, symbols=6)
    limited = transmit(lanes, arrivals, trace=True)
    monkeypatch.setattr(importlib.import_module("model.link_out"), "END_QUEUE", 1000)
    unlimited = transmit(lanes, arrivals, trace=True)
    assert unlimited.held_ends == []
    assert first_segment_of_symbol(unlimited.words, 0, 5) < limited.completions[0][1]
    assert unlimited.words != limited.words


def test_starts_give_latency_reports(rng):
    lanes, arrivals = lane_ahead(rng, 2, symbols=3, start=100, spacing=2000)
    starts = [(100 + 2000 * k - 50, k) for k in range(3)]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    done = dict(result.completions)
    assert [r[1] for r in result.reports] == [0, 1, 2]
    for (_, symbol, cycles, flags, _), (start, _) in zip(result.reports, starts):
        assert flags == 0
        assert cycles == done[symbol] + 1 - start


def numbered_lanes(rng, numbers, start=400, spacing=2000, missing_end=None):
    """One small user per stream and symbol, numbered as given. Symbol k
    reaches every lane at start + k * spacing, and missing_end names a
    (lane, k) whose symbol-end entry is left out."""
    lanes = [[] for _ in range(4)]
    arrivals = [[] for _ in range(4)]
    for k, number in enumerate(numbers):
        for lane in range(4):
            for stream in (2 * lane, 2 * lane + 1):
                lanes[lane] += entries_of(random_packet(rng, stream, 0, number, size=12, modulation=0))
            if missing_end != (lane, k):
                lanes[lane].append(symbol_end(number))
            arrivals[lane] += [start + k * spacing] * (len(lanes[lane]) - len(arrivals[lane]))
    return lanes, arrivals


def outcomes(result):
    return [(symbol, not flags & 4) for _, symbol, _, flags, _ in result.reports]


def test_fifth_start_is_reported_incomplete(rng):
    # five starts before any completion, so the last is late and its symbol
    # is reported incomplete when its completion comes
    lanes, arrivals = lane_ahead(rng, 1, symbols=5, start=3000, spacing=50)
    starts = [(10 + 10 * k, k) for k in range(5)]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    assert outcomes(result) == [(0, True), (1, True), (2, True), (3, True), (4, False)]
    last = result.reports[-1]
    assert last[2] == 0xFFFF and last[0] - dict(result.completions)[4] < 20


def test_starts_without_completion_are_each_reported(rng):
    # ten starts and no completion for them, then symbol 10, whose start is
    # late, and symbol 11, which completes
    lanes, arrivals = numbered_lanes(rng, [10, 11], start=5000)
    starts = [(10 + 100 * k, k) for k in range(10)] + [(4990, 10), (6990, 11)]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    assert outcomes(result) == [(k, False) for k in range(11)] + [(11, True)]
    assert all(r[2] == 0xFFFF and r[4] == 0 for r in result.reports[:10])


def test_start_with_no_completion_ages_out(rng):
    lanes, arrivals = numbered_lanes(rng, [], start=0)
    result = transmit(lanes, arrivals, cycles=62_464, trace=True, starts=[(100, 3)])
    assert outcomes(result) == [(3, False)]
    assert 61_440 < result.reports[0][0] - 100 < 61_460


def test_numbers_restarted_after_a_cut_symbol(rng):
    # symbol 42 is cut and has no start, and the numbering restarts at 0
    numbers = [40, 41, 42, 0, 1, 2]
    lanes, arrivals = numbered_lanes(rng, numbers)
    starts = [(400 + 2000 * k - 20, n) for k, n in enumerate(numbers) if n != 42]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    assert outcomes(result) == [(n, n != 42) for n in numbers]
    done = dict(result.completions)
    assert all(r[2] < 1000 for r in result.reports if r[1] != 42)
    assert next(r[0] for r in result.reports if r[1] == 42) < done[0]


def test_completion_without_start_waits_its_limit(rng):
    lanes, arrivals = numbered_lanes(rng, [7])
    result = transmit(lanes, arrivals, cycles=20_480, trace=True, starts=[])
    assert outcomes(result) == [(7, False)]
    assert 16_383 < result.reports[0][0] - result.completions[0][1] < 16_400


def test_completions_without_starts_hold_back_no_packet(rng):
    # ten symbols a frame apart with no start, as with an rx reset in every
    # frame. once four wait, each further symbol end pushes the oldest
    # completion out as incomplete. with the wait limit alone, the ring would
    # lose one completion per 16,383 cycles and hold symbol 9 back
    frame = 7200
    numbers = list(range(1, 11))
    lanes, arrivals = numbered_lanes(rng, numbers, spacing=frame)
    result = transmit(lanes, arrivals, cycles=400 + 10 * frame, trace=True, starts=[])
    _, segments = parse_link(result.words)
    for k, number in enumerate(numbers):
        first = [s[6] for s in segments if s[2] == number and s[3]]
        assert len(first) == 8 and max(first) < 400 + k * frame + 100, f"symbol {number}: {first}"
    assert len(result.held_ends) < 40
    assert outcomes(result) == [(n, False) for n in numbers[:6]]
    assert all(r[2] == 0xFFFF for r in result.reports)


def test_start_after_a_lone_completion_ends_its_wait(rng):
    # symbol 5 has no start, and the start of symbol 6 comes while the completion of 5 waits alone
    lanes, arrivals = numbered_lanes(rng, [5, 6])
    done = dict(transmit(lanes, arrivals, trace=True).completions)
    starts = [(done[5] + 500, 6)]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    assert outcomes(result) == [(5, False), (6, True)]
    assert result.reports[0][0] - starts[0][0] < 10


def test_lane_without_a_symbol_end_falls_back_into_step(rng):
    # lane 0 lost its symbol end of symbol 61, so its ring runs one ahead
    numbers = list(range(60, 65))
    lanes, arrivals = numbered_lanes(rng, numbers, missing_end=(0, 1))
    starts = [(400 + 2000 * k - 20, n) for k, n in enumerate(numbers)]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    assert outcomes(result) == [(n, n != 61) for n in numbers]
    assert [r[3] for r in result.reports if r[1] != 61] == [0] * 4


def test_start_left_from_a_reset_gives_way(rng):
    # a long reset leaves the start of symbol 2 at the head, loses the start
    # of 23 and the symbol end of 22 on lane 1, and the numbers run on from 22
    numbers = list(range(22, 28))
    lanes, arrivals = numbered_lanes(rng, numbers, missing_end=(1, 0))
    starts = [(10, 2)] + [(400 + 2000 * k - 20, n) for k, n in enumerate(numbers) if n >= 24]
    result = transmit(lanes, arrivals, trace=True, starts=starts)
    assert outcomes(result) == [(22, False), (23, False), (2, False)] + [(n, True) for n in numbers[2:]]
    assert all(r[2] < 1000 for r in result.reports[3:])


def test_report_waits_for_ready(rng):
    lanes, arrivals = lane_ahead(rng, 3, symbols=6, start=400, spacing=300)
    starts = [(380 + 300 * k, k) for k in range(6)]
    free = transmit(lanes, arrivals, trace=True, starts=starts)
    stalled = transmit(lanes, arrivals, trace=True, starts=starts,
                       latency_ready=lambda cycle: cycle % 7 == 0)
    assert [r[1:] for r in stalled.reports] == [r[1:] for r in free.reports]
    assert all(r[0] % 7 == 0 for r in stalled.reports)
    assert [r[0] for r in stalled.reports] != [r[0] for r in free.reports]
