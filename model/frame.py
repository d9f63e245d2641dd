"""Input link frames and the lane records that the receiver writes from them."""

import numpy as np

from model.crc import crc32_word_blocks, crc32_words

FRAME_WORDS = 7200
IDLE = 0xAAAA_AAAA_AAAA
SYNC_BLOCK = (0x0000_0000_0000, 0x2222_2222_2222, 0xDDDD_DDDD_DDDD, 0xFFFF_FFFF_FFFF)
PAIR_PATTERN = 0x02DF
PAIRS = 12

HEADER_WORD = 4
ENTRY_WORDS = 64
HEADER_CRC_WORD = 69
PAYLOAD_START = 110
BLOCKS = 50
BLOCK_DATA_WORDS = 128
BLOCK_WORDS = 129
PAYLOAD_END = PAYLOAD_START + BLOCKS * BLOCK_WORDS

STREAMS = 8
LANES = 4
SUBCARRIERS = 1200
SUBCARRIERS_PER_BLOCK = 24
MAX_USERS = 16

KIND_SAMPLE = 0
KIND_START = 1
KIND_ENTRY = 2
KIND_END = 3
KIND_ABORT = 4

VERDICT_GOOD = 0
VERDICT_CORRUPT = 1
VERDICT_LOST = 2


def legal_sizes():
    """The 34 allocation sizes: multiples of 12 up to 1,200 with prime factors 2, 3 and 5 only."""
    sizes = []
    for size in range(12, SUBCARRIERS + 1, 12):
        rest = size
        for prime in (2, 3, 5):
            while rest % prime == 0:
                rest //= prime
        if rest == 1:
            sizes.append(size)
    return sizes


LEGAL_SIZES = frozenset(legal_sizes())


def pack_entry(modulation, first, size, reserved=0):
    return ((modulation & 3) << 22) | ((first & 0x7FF) << 11) | (((size // 12) & 0x7F) << 4) | (reserved & 0xF)


def unpack_entry(entry):
    """(modulation, first subcarrier, size divided by 12, reserved bits) of a 24-bit entry."""
    return (entry >> 22) & 3, (entry >> 11) & 0x7FF, (entry >> 4) & 0x7F, entry & 0xF


def header_words(symbol_number, users):
    """Words 4 to 68 of a frame: the header word and 64 entry words."""
    words = np.zeros(1 + ENTRY_WORDS, dtype=np.uint64)
    head = (symbol_number & 0xFF) << 40
    entries = [0] * (STREAMS * MAX_USERS)
    for stream in range(STREAMS):
        listed = users[stream] if stream < len(users) else []
        head |= (len(listed) & 0x1F) << (5 * stream)
        for index, (modulation, first, size) in enumerate(listed[:MAX_USERS]):
            entries[stream * MAX_USERS + index] = pack_entry(modulation, first, size)
    words[0] = head
    for pair in range(ENTRY_WORDS):
        words[1 + pair] = (entries[2 * pair] << 24) | entries[2 * pair + 1]
    return words


def sample_words(samples):
    """Pack samples [8, 1200, 2] into the 50 x 128 payload data words."""
    samples = np.asarray(samples, dtype=np.int64)
    packed = ((samples[..., 0] & 0xFFFF) << 16) | (samples[..., 1] & 0xFFFF)
    # block-major, then subcarrier, then stream
    ordered = packed.reshape(STREAMS, BLOCKS, SUBCARRIERS_PER_BLOCK).transpose(1, 2, 0).reshape(BLOCKS, -1, 3)
    ordered = ordered.astype(np.uint64)
    words = np.zeros((BLOCKS, BLOCK_DATA_WORDS), dtype=np.uint64)
    words[:, 0::2] = (ordered[:, :, 0] << np.uint64(16)) | (ordered[:, :, 1] >> np.uint64(16))
    words[:, 1::2] = ((ordered[:, :, 1] & np.uint64(0xFFFF)) << np.uint64(32)) | ordered[:, :, 2]
    return words


def word_samples(words):
    """Inverse of sample_words: 50 x 128 data words to samples [8, 1200, 2]."""
    words = np.asarray(words, dtype=np.uint64).reshape(BLOCKS, BLOCK_DATA_WORDS)
    even, odd = words[:, 0::2], words[:, 1::2]
    first = even >> np.uint64(16)
    middle = ((even & np.uint64(0xFFFF)) << np.uint64(16)) | (odd >> np.uint64(32))
    last = odd & np.uint64(0xFFFF_FFFF)
    packed = np.stack([first, middle, last], axis=2).reshape(BLOCKS, SUBCARRIERS_PER_BLOCK, STREAMS)
    packed = packed.transpose(2, 0, 1).reshape(STREAMS, SUBCARRIERS).astype(np.int64)
    i_part = ((packed >> 16) & 0xFFFF).astype(np.int64)
    q_part = (packed & 0xFFFF).astype(np.int64)
    i_part = np.where(i_part >= 0x8000, i_part - 0x10000, i_part)
    q_part = np.where(q_part >= 0x8000, q_part - 0x10000, q_part)
    return np.stack([i_part, q_part], axis=2)


def encode_frame(symbol_number, users, samples, corrupt=(), header=None):
    """One 7,200-word frame as uint64.

    users[s] lists (modulation, first subcarrier, size) for stream s. header, if given,
    replaces words 4 to 68 as they are (for illegal headers). corrupt may hold "header"
    (bad header CRC), "sync" (one bit of sync word 1 flipped) and ("block", b) (one data
    bit of payload block b flipped).
    """
    frame = np.full(FRAME_WORDS, IDLE, dtype=np.uint64)
    frame[0:4] = SYNC_BLOCK
    head = header_words(symbol_number, users) if header is None else np.asarray(header, dtype=np.uint64)
    frame[HEADER_WORD:HEADER_CRC_WORD] = head
    frame[HEADER_CRC_WORD] = crc32_words(head)

    data = sample_words(samples)
    crcs = crc32_word_blocks(data).astype(np.uint64)
    blocks = np.concatenate([data, crcs[:, None]], axis=1)
    frame[PAYLOAD_START:PAYLOAD_END] = blocks.reshape(-1)

    for item in corrupt:
        if item == "header":
            frame[HEADER_CRC_WORD] ^= np.uint64(1)
        elif item == "sync":
            frame[1] ^= np.uint64(1 << 20)
        elif isinstance(item, tuple) and item[0] == "block":
            frame[PAYLOAD_START + item[1] * BLOCK_WORDS + 5] ^= np.uint64(1 << 7)
        else:
            raise ValueError(f"unknown corruption {item!r}")
    return frame


def block_verdicts(frame):
    """True for every payload block whose CRC word matches, all 48 bits."""
    blocks = np.asarray(frame[PAYLOAD_START:PAYLOAD_END], dtype=np.uint64).reshape(BLOCKS, BLOCK_WORDS)
    return crc32_word_blocks(blocks[:, :BLOCK_DATA_WORDS]).astype(np.uint64) == blocks[:, BLOCK_DATA_WORDS]


def header_fields(frame):
    """(symbol number, user counts [8], raw entries [8][16]) of a frame."""
    head = int(frame[HEADER_WORD])
    counts = [(head >> (5 * stream)) & 0x1F for stream in range(STREAMS)]
    entries = []
    for pair in range(ENTRY_WORDS):
        word = int(frame[HEADER_WORD + 1 + pair])
        entries += [word >> 24, word & 0xFFFFFF]
    return (head >> 40) & 0xFF, counts, [entries[s * MAX_USERS:(s + 1) * MAX_USERS] for s in range(STREAMS)]


def header_crc_good(frame):
    return int(frame[HEADER_CRC_WORD]) == crc32_words(frame[HEADER_WORD:HEADER_CRC_WORD])


def check_header(frame):
    """(accepted, reason) for the header in words 4 to 69 of a frame."""
    if not header_crc_good(frame):
        return False, "header CRC"
    _, counts, entries = header_fields(frame)
    for stream in range(STREAMS):
        if counts[stream] > MAX_USERS:
            return False, f"stream {stream} lists {counts[stream]} users"
        previous_end = -1
        for user, entry in enumerate(entries[stream]):
            where = f"stream {stream} user {user}"
            if user >= counts[stream]:
                if entry != 0:
                    return False, f"{where} beyond the count is not zero"
                continue
            modulation, first, size12, reserved = unpack_entry(entry)
            if modulation == 3:
                return False, f"{where} has the reserved modulation"
            if reserved != 0:
                return False, f"{where} has reserved bits set"
            if 12 * size12 not in LEGAL_SIZES:
                return False, f"{where} has illegal size {12 * size12}"
            if first <= previous_end:
                return False, f"{where} is unsorted or overlaps"
            previous_end = first + 12 * size12 - 1
            if previous_end >= SUBCARRIERS:
                return False, f"{where} runs past subcarrier {SUBCARRIERS - 1}"
    return True, "accepted"


def listed_users(frame):
    """users[s] as (modulation, first subcarrier, size) for an accepted header."""
    _, counts, entries = header_fields(frame)
    users = []
    for stream in range(STREAMS):
        listed = []
        for entry in entries[stream][:counts[stream]]:
            modulation, first, size12, _ = unpack_entry(entry)
            listed.append((modulation, first, 12 * size12))
        users.append(listed)
    return users


def decode_frame(frame):
    """Every field of one frame, without judging the header."""
    frame = np.asarray(frame, dtype=np.uint64)
    symbol_number, counts, entries = header_fields(frame)
    accepted, reason = check_header(frame)
    return {
        "sync_good": all(int(frame[i]) == SYNC_BLOCK[i] for i in range(4)),
        "symbol_number": symbol_number,
        "counts": counts,
        "entries": entries,
        "header_crc_good": header_crc_good(frame),
        "accepted": accepted,
        "reason": reason,
        "users": listed_users(frame) if accepted else None,
        "block_good": block_verdicts(frame).tolist(),
        "samples": word_samples(np.asarray(frame[PAYLOAD_START:PAYLOAD_END]).reshape(BLOCKS, BLOCK_WORDS)[:, :BLOCK_DATA_WORDS]),
    }


def start_record(symbol_number, count_even, count_odd, clip_level):
    return (KIND_START << 33) | ((symbol_number & 0xFF) << 24) | (count_even << 19) | (count_odd << 14) | ((clip_level & 0xF) << 10)


def entry_record(stream_bit, user, modulation, first, size):
    return (KIND_ENTRY << 33) | (stream_bit << 32) | (user << 28) | (modulation << 26) | (first << 15) | ((size // 12) << 8)


def end_record(stream_bit, user, verdict):
    return (KIND_END << 33) | (stream_bit << 32) | (user << 28) | (verdict << 26)


def abort_record(symbol_number):
    return (KIND_ABORT << 33) | ((symbol_number & 0xFF) << 24)


def sample_record(stream_bit, i_value, q_value):
    return (KIND_SAMPLE << 33) | (stream_bit << 32) | ((int(i_value) & 0xFFFF) << 16) | (int(q_value) & 0xFFFF)


def sample_word_offset(n):
    """Word of a block in which block sample n is complete."""
    return 2 * (n // 3) + (0 if n % 3 == 0 else 1)


def symbol_records(frame, clip_level, stop=FRAME_WORDS):
    """Lane records of one accepted frame, from the words before frame position stop."""
    frame = np.concatenate([np.asarray(frame, dtype=np.uint64),
                            np.full(max(0, FRAME_WORDS - len(frame)), IDLE, dtype=np.uint64)])
    symbol_number, counts, _ = header_fields(frame)
    users = listed_users(frame)
    lanes = [[] for _ in range(LANES)]
    if stop <= HEADER_CRC_WORD:
        return lanes

    for lane in range(LANES):
        lanes[lane].append(start_record(symbol_number, counts[2 * lane], counts[2 * lane + 1], clip_level))
        for stream_bit in (0, 1):
            for user, (modulation, first, size) in enumerate(users[2 * lane + stream_bit]):
                lanes[lane].append(entry_record(stream_bit, user, modulation, first, size))

    # owner of every subcarrier and verdict of every user
    good = block_verdicts(frame)
    samples = word_samples(frame[PAYLOAD_START:PAYLOAD_END].reshape(BLOCKS, BLOCK_WORDS)[:, :BLOCK_DATA_WORDS])
    owner = np.full((STREAMS, SUBCARRIERS), -1, dtype=np.int64)
    verdicts = []
    for stream in range(STREAMS):
        stream_verdicts = []
        for user, (_, first, size) in enumerate(users[stream]):
            owner[stream, first:first + size] = user
            span = good[first // SUBCARRIERS_PER_BLOCK:(first + size - 1) // SUBCARRIERS_PER_BLOCK + 1]
            stream_verdicts.append(VERDICT_GOOD if span.all() else VERDICT_CORRUPT)
        verdicts.append(stream_verdicts)

    for block in range(BLOCKS):
        block_start = PAYLOAD_START + block * BLOCK_WORDS
        for n in range(SUBCARRIERS_PER_BLOCK * STREAMS):
            if block_start + sample_word_offset(n) >= stop:
                return lanes
            stream = n % STREAMS
            subcarrier = block * SUBCARRIERS_PER_BLOCK + n // STREAMS
            if owner[stream, subcarrier] >= 0:
                i_value, q_value = samples[stream, subcarrier]
                lanes[stream // 2].append(sample_record(stream & 1, i_value, q_value))
        if block_start + BLOCK_DATA_WORDS >= stop:
            return lanes

        # end markers once the block verdict is known
        last_subcarrier = (block + 1) * SUBCARRIERS_PER_BLOCK - 1
        for stream in range(STREAMS):
            for user, (_, first, size) in enumerate(users[stream]):
                if last_subcarrier - SUBCARRIERS_PER_BLOCK < first + size - 1 <= last_subcarrier:
                    lanes[stream // 2].append(end_record(stream & 1, user, verdicts[stream][user]))
    return lanes


def find_sync(words, start):
    """Index of the first complete sync block at or after start, or None."""
    words = np.asarray(words, dtype=np.uint64)
    if len(words) - start < 4:
        return None
    window = words[start:]
    hits = (window[:-3] == SYNC_BLOCK[0]) & (window[1:-2] == SYNC_BLOCK[1]) & \
        (window[2:-1] == SYNC_BLOCK[2]) & (window[3:] == SYNC_BLOCK[3])
    found = np.flatnonzero(hits)
    return None if found.size == 0 else start + int(found[0])


def _receive(words, clip_level, sync_loss_limit, lost_at):
    """Framer walk over a word stream, returning the lane records and the event counts."""
    words = np.asarray(words, dtype=np.uint64)
    limit = max(1, sync_loss_limit)
    end = len(words) if lost_at is None else min(lost_at, len(words))
    lanes = [[] for _ in range(LANES)]
    events = {"symbol": 0, "header_error": 0, "crc_error": 0, "framing_loss": 0}
    last_symbol = None

    def abort():
        nonlocal last_symbol
        events["framing_loss"] += 1
        if last_symbol is not None:
            for records in lanes:
                records.append(abort_record(last_symbol))
        last_symbol = None

    misses = 0
    frame_start = find_sync(words[:end], 0)
    while frame_start is not None:
        frame = words[frame_start:min(end, frame_start + FRAME_WORDS)]
        if len(frame) > HEADER_CRC_WORD + 2:
            if check_header(frame)[0]:
                events["symbol"] += 1
                for lane, records in enumerate(symbol_records(frame, clip_level, len(frame))):
                    lanes[lane].extend(records)
                last_symbol = header_fields(frame)[0]
                complete = (len(frame) - PAYLOAD_START) // BLOCK_WORDS
                if complete > 0:
                    events["crc_error"] += int(np.count_nonzero(~block_verdicts(
                        np.concatenate([frame, np.full(FRAME_WORDS - len(frame), IDLE, dtype=np.uint64)]))[:complete]))
            else:
                events["header_error"] += 1

        next_start = frame_start + FRAME_WORDS
        if next_start + 4 > end:
            break
        if all(int(words[next_start + i]) == SYNC_BLOCK[i] for i in range(4)):
            misses = 0
            frame_start = next_start
            continue
        misses += 1
        if misses < limit:
            frame_start = next_start
            continue
        abort()
        misses = 0
        frame_start = find_sync(words[:end], next_start + 4)

    if lost_at is not None:
        abort()
    return lanes, events


def split(words, clip_level, sync_loss_limit=1, lost_at=None):
    """The four lane record streams that the receiver writes for a stream of words.

    The framer hunts for a sync block, checks the sync block at every expected frame
    start and declares loss after sync_loss_limit misses in a row (0 counts as 1).
    lost_at forces a loss at that word index. On loss every lane gets an abort if a
    symbol start was written since the last abort, and the hunt resumes after the
    sync block that missed (or after the word lost_at).
    """
    return _receive(words, clip_level, sync_loss_limit, lost_at)[0]


def link_events(words, sync_loss_limit=1, lost_at=None):
    """Counts of accepted headers, header errors, failed payload blocks and framing losses."""
    return _receive(words, 0, sync_loss_limit, lost_at)[1]


def frame_to_pair_bits(words):
    """Bit stream of every pair, [12, 4 * len(words)] of 0 and 1, earliest bit first."""
    words = np.asarray(words, dtype=np.uint64)
    streams = np.zeros((PAIRS, 4 * len(words)), dtype=np.uint8)
    for pair in range(PAIRS):
        for bit in range(4):
            streams[pair, bit::4] = ((words >> np.uint64(4 * pair + 3 - bit)) & np.uint64(1)).astype(np.uint8)
    return streams
