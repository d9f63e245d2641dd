import specref
from modelapi import need


def pair_bits(words, pair):
    return "".join(format((w >> (4 * pair)) & 0xF, "04b") for w in words)


def test_sync_block_pair_pattern():
    for pair in range(12):
        assert pair_bits(specref.SYNC_BLOCK, pair) == format(0x02DF, "016b")


def pattern_margin(pattern, idle="1010" * 8):
    stream = idle + pattern
    aligned = len(idle)
    return min(sum(a != b for a, b in zip(stream[k:k + 16], pattern))
               for k in range(len(stream) - 15) if k != aligned)


def test_sync_pattern_distance():
    assert pattern_margin(format(0x02DF, "016b")) >= 4


def test_distance_check_rejects_weak_pattern():
    assert pattern_margin(format(0xAAAF, "016b")) < 4


def test_model_link_constants():
    idle = need(["frame", "link"], ["IDLE", "IDLE_WORD"])
    sync = need(["frame", "link"], ["SYNC_BLOCK", "SYNC_WORDS", "SYNC"])
    assert idle == specref.IDLE
    assert list(sync) == list(specref.SYNC_BLOCK)


def test_model_output_sync_constant():
    sync = need(["link_out", "txctrl"], ["OUTPUT_SYNC", "SYNC_WORD", "OUT_SYNC"])
    assert sync == specref.OUTPUT_SYNC
