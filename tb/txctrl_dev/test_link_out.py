import pytest

from model import link_out as lo
from cases import end_queue_case, llr_word_count, random_case


def expected_packets(lanes):
    expected = {s: [] for s in range(8)}
    for entries in lanes:
        for stream, packets in lo.lane_packets(entries).items():
            expected[stream] += packets
    return expected


def check_link(lanes, arrivals=None):
    result = lo.transmit(lanes, arrivals, trace=True)
    decoded = lo.decode_link(result.words)
    expected = expected_packets(lanes)
    for stream in range(8):
        got = [p.words for p in decoded.packets[stream]]
        assert got == expected[stream], f"stream {stream}"
    return result, decoded


def test_crc_check_string():
    words = [int.from_bytes(b"123456789ABC"[k:k + 6], "big") for k in (0, 6)]
    assert lo.crc32_words(words) == 0xFE59_36C8


@pytest.mark.parametrize("seed", range(6))
def test_all_present(seed):
    lanes, _ = random_case(seed, symbols=3, first_symbol=250)
    result, decoded = check_link(lanes)
    assert [s for s, _ in result.completions] == [250, 251, 252]


@pytest.mark.parametrize("seed", range(6))
def test_timed_arrivals(seed):
    lanes, arrivals = random_case(100 + seed, symbols=4, spacing=3000, burst=8)
    check_link(lanes, arrivals)


def test_sync_grid_and_idle():
    lanes, arrivals = random_case(7, symbols=2, spacing=5000, burst=4)
    words = lo.transmit(lanes, arrivals)
    assert all(words[k] == lo.OUTPUT_SYNC for k in range(0, len(words), lo.SYNC_INTERVAL))
    assert lo.IDLE in words


def test_segments_whole_and_bounded():
    lanes, _ = random_case(3, symbols=2)
    decoded = lo.decode_link(lo.transmit(lanes))
    assert decoded.segments
    assert all(1 <= count <= lo.SEGMENT_WORDS for _, _, count in decoded.segments)
    for _, header, count in decoded.segments:
        assert (header >> 16) & 0x7F == count


def test_oldest_symbol_first_when_all_present():
    lanes, _ = random_case(11, symbols=3, first_symbol=126)
    decoded = lo.decode_link(lo.transmit(lanes))
    order = [(header >> 25) & 0xFF for _, header, _ in decoded.segments]
    assert order == sorted(order, key=lambda s: (s - 126) & 0xFF)


def test_late_older_lane_served_next():
    lanes, _ = random_case(12, symbols=2, first_symbol=8)
    late = 3000
    arrivals = [[0] * len(e) for e in lanes]
    arrivals[0] = [late] * len(lanes[0])
    result = lo.transmit(lanes, arrivals, trace=True)
    after = [(cycle, lane) for cycle, lane, _ in result.grants if cycle >= late]
    assert after[0][1] == 0 or after[1][1] == 0
    assert after[0][0] <= late + lo.QUANTUM + 1


def test_deficit_round_robin_shares_words():
    short = []
    for user in range(16):
        short += lo.packet_entries(lo.make_packet(0, user, 5, 0, 1, lo.LOST, 0))
    short += lo.packet_entries(lo.make_packet(1, 0, 5, 2, 100, lo.GOOD, 0, [1] * 750))
    long = lo.packet_entries(lo.make_packet(2, 0, 5, 2, 100, lo.GOOD, 0, [2] * 750))
    lanes = [short + [lo.symbol_end_entry(5)], long + [lo.symbol_end_entry(5)],
             [lo.symbol_end_entry(5)], [lo.symbol_end_entry(5)]]
    result = lo.transmit(lanes, trace=True)
    sent = [0, 0]
    for cycle, lane, length in result.grants:
        if cycle > 600:
            break
        sent[lane] += length + 1
    assert abs(sent[0] - sent[1]) <= 2 * lo.QUANTUM


def test_decoder_rejects_missing_sync():
    lanes, _ = random_case(1, symbols=1)
    words = lo.transmit(lanes)
    words[lo.SYNC_INTERVAL] = lo.IDLE
    with pytest.raises(lo.LinkError):
        lo.decode_link(words)


def test_decoder_rejects_bad_crc():
    lanes, _ = random_case(2, symbols=1)
    words = lo.transmit(lanes)
    decoded = lo.decode_link(words)
    position, header, count = decoded.segments[0]
    words[position] ^= 1
    with pytest.raises(lo.LinkError):
        lo.decode_link(words)


def test_decoder_rejects_split_segment():
    lanes, _ = random_case(4, symbols=1)
    words = lo.transmit(lanes)
    decoded = lo.decode_link(words)
    position, header, count = next(s for s in decoded.segments if s[2] > 2)
    words.insert(position - 1, lo.IDLE)
    del words[-1]
    with pytest.raises(lo.LinkError):
        lo.decode_link(words)


def test_worst_legal_load_drain():
    # ten users of 108, five of 12 and one of 60 per stream, all 64QAM, is the
    # legal mix with the most link slots
    mix = [108] * 10 + [12] * 5 + [60]
    lanes = []
    for lane in range(lo.LANES):
        entries = []
        for stream in (2 * lane, 2 * lane + 1):
            for user, size in enumerate(mix):
                llr = [user] * llr_word_count(2, size)
                entries += lo.packet_entries(lo.make_packet(stream, user, 3, 2, size // 12,
                                                            lo.GOOD, 0, llr))
        entries.append(lo.symbol_end_entry(3))
        lanes.append(entries)
    result, _ = check_link(lanes)
    words = result.words
    first = next(k for k, w in enumerate(words) if w >> 40 == lo.SEGMENT_TAG)
    last = max(k for k, w in enumerate(words) if w not in (lo.IDLE, lo.OUTPUT_SYNC))
    assert lo.IDLE not in words[first:last + 1]
    assert last - first + 1 == 6656 + 6
    assert result.completions == [(3, 6669)]


@pytest.mark.parametrize("ahead", (0, 3))
def test_lane_ahead_by_five_symbols(ahead):
    # the model queues symbol ends without a limit, so the case keeps the lane
    # ahead free of packets behind its fifth symbol end, where tx_core stops
    lanes, arrivals = end_queue_case(ahead)
    result, _ = check_link(lanes, arrivals)
    last = max(cycle for cycle, lane, _ in result.grants if lane == ahead)
    assert [s for s, _ in result.completions] == [254, 255, 0, 1, 2]
    assert last < result.completions[0][1]
    assert lo.is_symbol_end(lanes[ahead][-1])


@pytest.mark.parametrize("seed", range(8))
def test_no_older_segment_passed_over(seed):
    lanes, arrivals = random_case(200 + seed, symbols=4, spacing=(0, 800, 1500, 3000)[seed % 4],
                                  burst=3 + seed % 5)
    result = lo.transmit(lanes, arrivals, trace=True)
    assert result.passed_over == []


def test_passed_over_detector_fires():
    # a whole segment on a lane that the arbiter has not yet seen is reported,
    # so the check above is not empty by construction
    lanes, _ = random_case(12, symbols=2, first_symbol=8)
    lane = next(k for k in range(lo.LANES) if lo.is_packet_start(lanes[k][0]))
    source = lo._Source(lanes[lane], [0] * len(lanes[lane]))
    assert lo._whole_segment_waiting(lo._Lane(), source, 0) == lo.entry_symbol(lanes[lane][0])
