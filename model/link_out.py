"""Output link transmitter and the decoder card's view of it.

The transmitter model is cycle-exact against rtl/tx/tx_core.sv: the word list
it returns is what link_word shows after each tx_sclk edge from reset. The
arbitration order between streams is free on the link, so the decoder returns
packets per stream and tests compare them stream by stream.
"""

from dataclasses import dataclass, field

IDLE = 0xAAAA_AAAA_AAAA
OUTPUT_SYNC = 0xF628_4D3C_A7B1
SYNC_INTERVAL = 1024
SEGMENT_WORDS = 64
QUANTUM = SEGMENT_WORDS + 1
FIFO_DEPTH = 512
STALL_LIMIT = 100_000
LANES = 4
END_TAG = 0xE0
PACKET_TAG = 0xA
SEGMENT_TAG = 0x5E

GOOD, CORRUPT, LOST = range(3)

FIRST = 1 << 49
LAST = 1 << 48
WORD_MASK = (1 << 48) - 1


# crc-32/bzip2 over 48-bit words, most significant byte first
def _crc_table():
    table = []
    for byte in range(256):
        reg = byte << 24
        for _ in range(8):
            reg = ((reg << 1) ^ 0x04C1_1DB7) if reg & 0x8000_0000 else reg << 1
        table.append(reg & 0xFFFF_FFFF)
    return table


_CRC_TABLE = _crc_table()


def crc32_words(words):
    reg = 0xFFFF_FFFF
    for word in words:
        for shift in range(40, -8, -8):
            byte = (word >> shift) & 0xFF
            reg = ((reg << 8) & 0xFFFF_FFFF) ^ _CRC_TABLE[(reg >> 24) ^ byte]
    return reg ^ 0xFFFF_FFFF


# packet and entry formats
def packet_header(stream, user, symbol, modulation, size12, status, llr_count):
    return ((PACKET_TAG << 44) | (stream << 41) | (user << 37) | ((symbol & 0xFF) << 29)
            | (modulation << 27) | (size12 << 20) | (status << 18) | (llr_count << 8))


def make_packet(stream, user, symbol, modulation, size12, status, report, llr_words=()):
    llr_words = list(llr_words) if status == GOOD else []
    header = packet_header(stream, user, symbol, modulation, size12, status, len(llr_words))
    return build_packet(header, report, llr_words)


def build_packet(header, report, llr_words):
    words = [header, report] + list(llr_words)
    return words + [crc32_words(words)]


def packet_entries(words):
    entries = list(words)
    entries[0] |= FIRST
    entries[-1] |= LAST
    return entries


def symbol_end_entry(symbol):
    return FIRST | LAST | (END_TAG << 40) | ((symbol & 0xFF) << 29)


def is_symbol_end(entry):
    return bool(entry & FIRST) and bool(entry & LAST) and ((entry >> 40) & 0xFF) == END_TAG


def is_packet_start(entry):
    return bool(entry & FIRST) and not entry & LAST


def entry_symbol(entry):
    return (entry >> 29) & 0xFF


def header_fields(word):
    return {
        "stream": (word >> 41) & 7,
        "user": (word >> 37) & 0xF,
        "symbol": (word >> 29) & 0xFF,
        "modulation": (word >> 27) & 3,
        "size12": (word >> 20) & 0x7F,
        "status": (word >> 18) & 3,
        "llr_words": (word >> 8) & 0x3FF,
    }


def segment_header(stream, user, symbol, first, last, count):
    return ((SEGMENT_TAG << 40) | (stream << 37) | (user << 33) | ((symbol & 0xFF) << 25)
            | (int(first) << 24) | (int(last) << 23) | (count << 16))


def older(a, b):
    """True when symbol number a is older than b, modulo 256."""
    return 1 <= ((b - a) & 0xFF) <= 127


@dataclass
class Segment:
    header: int
    words: list


def segment_packets(lane_entries, segment_words=SEGMENT_WORDS):
    """Cut one lane's FIFO entries into link segments.

    Returns a list of Segment and ("end", symbol) items in lane order.
    """
    items = []
    position = 0
    while position < len(lane_entries):
        entry = lane_entries[position]
        if is_symbol_end(entry):
            items.append(("end", entry_symbol(entry)))
            position += 1
            continue
        if not is_packet_start(entry):
            raise ValueError(f"entry {position} is neither a packet header nor a symbol end")
        fields = header_fields(entry)
        length = fields["llr_words"] + 3
        words = [e & WORD_MASK for e in lane_entries[position:position + length]]
        if len(words) < length:
            raise ValueError(f"packet at entry {position} is cut short")
        for start in range(0, length, segment_words):
            chunk = words[start:start + segment_words]
            header = segment_header(fields["stream"], fields["user"], fields["symbol"],
                                    start == 0, start + len(chunk) == length, len(chunk))
            items.append(Segment(header, chunk))
        position += length
    return items


@dataclass
class TransmitResult:
    words: list
    completions: list = field(default_factory=list)
    grants: list = field(default_factory=list)


class _Lane:
    def __init__(self, entries, arrivals):
        self.entries = list(entries)
        self.arrivals = list(arrivals) if arrivals is not None else [0] * len(self.entries)
        if len(self.arrivals) != len(self.entries):
            raise ValueError("one arrival cycle is needed per entry")
        if any(b < a for a, b in zip(self.arrivals, self.arrivals[1:])):
            raise ValueError("arrival cycles must not decrease")
        self.read = 0
        self.visible = 0
        self.in_packet = False
        self.remaining = 0
        self.stream = self.user = self.symbol = 0
        self.deficit = 0

    def advance(self, cycle):
        while self.visible < len(self.entries) and self.arrivals[self.visible] <= cycle:
            self.visible += 1

    def level(self):
        return min(self.visible - self.read, FIFO_DEPTH)

    def head(self):
        return self.entries[self.read] if self.read < self.visible else None

    def pop(self):
        entry = self.entries[self.read]
        self.read += 1
        return entry

    def drained(self):
        return self.read >= len(self.entries)


def transmit(lane_fifo_entries, arrivals=None, cycles=None, trace=False):
    """Link words from reset for four lanes of output FIFO entries.

    arrivals, if given, holds per lane the tx_sclk cycle at which each entry
    becomes visible to the reader (entries stay in order), and the FIFO shows
    at most FIFO_DEPTH of them. Without a cycle
    count the run stops after every entry is read and the last segment has
    left, rounded up to the next sync slot. With trace set the result is a
    TransmitResult holding the symbol completion cycles and the grants.
    """
    if len(lane_fifo_entries) != LANES:
        raise ValueError("four lanes are expected")
    lanes = [_Lane(e, None if arrivals is None else arrivals[k])
             for k, e in enumerate(lane_fifo_entries)]

    result = TransmitResult(words=[])
    slot = 0
    active = False
    active_lane = 0
    header_pending = False
    segment_left = 0
    segment_word = 0
    turn = 0
    pending_ends = [[] for _ in range(LANES)]
    view = [None] * LANES
    packet_gap = False
    late_levels = [0] * LANES

    last_arrival = max((a[-1] for a in (ln.arrivals for ln in lanes) if a), default=0)
    last_read = 0
    cycle = 0
    while True:
        if cycles is not None and cycle >= cycles:
            break
        if cycles is None and not active and all(ln.drained() for ln in lanes) and slot == 0:
            break
        if cycles is None and cycle > last_arrival + STALL_LIMIT and cycle - last_read > STALL_LIMIT:
            raise ValueError("entries left that can never be sent, a packet is cut short")

        for ln in lanes:
            ln.advance(cycle)
        levels = [ln.level() for ln in lanes]
        heads = [ln.head() for ln in lanes]
        sync_now = slot == 0
        pop_active = active and not header_pending and not sync_now
        final = pop_active and segment_left == 1
        # after a packet ends the arbiter waits until its view holds the entry
        # behind the packet's last word
        decide = (not active and not packet_gap) or (final and lanes[active_lane].in_packet)
        packet_gap = final and not lanes[active_lane].in_packet

        # link word
        if sync_now:
            word = OUTPUT_SYNC
        elif active and header_pending:
            word = segment_word
        elif pop_active:
            word = heads[active_lane] & WORD_MASK
        else:
            word = IDLE
        result.words.append(word)

        # the arbiter decides on the lane view registered in the cycle before
        grant = None
        eligible = [v is not None for v in view]
        oldest = [eligible[k] and not any(eligible[m] and older(view[m]["symbol"], view[k]["symbol"])
                                          for m in range(LANES))
                  for k in range(LANES)]
        if decide and any(oldest):
            cost = [v["length"] + 1 if v else 0 for v in view]
            if oldest[turn] and lanes[turn].deficit >= cost[turn]:
                grant = turn
                lanes[turn].deficit -= cost[turn]
            else:
                order = [(turn + step) % LANES for step in range(1, LANES + 1)]
                grant = next(k for k in order if oldest[k])
                if not eligible[turn]:
                    lanes[turn].deficit = 0
                ln = lanes[grant]
                ln.deficit = min(ln.deficit, QUANTUM) + QUANTUM - cost[grant]
                turn = grant
        granted = view[grant] if grant is not None else None

        # lane view for the next cycle
        view = [None] * LANES
        for k, ln in enumerate(lanes):
            if ln.in_packet:
                words = ln.remaining
                fields = {"stream": ln.stream, "user": ln.user, "symbol": ln.symbol}
            elif heads[k] is not None and is_packet_start(heads[k]):
                fields = header_fields(heads[k])
                words = fields["llr_words"] + 3
            else:
                continue
            length = min(SEGMENT_WORDS, words)
            if active and k == active_lane:
                ready = ln.in_packet and late_levels[k] >= length + segment_left
            else:
                ready = heads[k] is not None and late_levels[k] >= length
            if ready:
                view[k] = {"symbol": fields["symbol"], "stream": fields["stream"],
                           "user": fields["user"], "length": length, "after": words - length,
                           "first": not ln.in_packet}

        # reads: active segment, symbol ends, stray entries
        # the view sees the level a cycle late and less that cycle's reads
        late_levels = list(levels)
        if pop_active:
            lanes[active_lane].pop()
            late_levels[active_lane] -= 1
            last_read = cycle
        for k, ln in enumerate(lanes):
            if (active and k == active_lane) or ln.in_packet or heads[k] is None:
                continue
            if is_symbol_end(heads[k]):
                ln.pop()
                late_levels[k] -= 1
                pending_ends[k].append(entry_symbol(heads[k]))
                if all(pending_ends):
                    symbol = pending_ends[0][0]
                    for queue in pending_ends:
                        queue.pop(0)
                    result.completions.append((symbol, cycle))
            elif not is_packet_start(heads[k]):
                ln.pop()
                late_levels[k] -= 1

        # segment state
        if active and header_pending and not sync_now:
            header_pending = False
        if pop_active:
            segment_left -= 1
        if final:
            active = False
        if grant is not None:
            ln = lanes[grant]
            ln.stream, ln.user, ln.symbol = granted["stream"], granted["user"], granted["symbol"]
            ln.remaining = granted["after"]
            ln.in_packet = ln.remaining > 0
            segment_word = segment_header(ln.stream, ln.user, ln.symbol, granted["first"],
                                          not ln.in_packet, granted["length"])
            active = True
            active_lane = grant
            header_pending = True
            segment_left = granted["length"]
            result.grants.append((cycle, grant, granted["length"]))

        slot = (slot + 1) % SYNC_INTERVAL
        cycle += 1

    return result if trace else result.words


class LinkError(Exception):
    pass


@dataclass
class Packet:
    words: list
    fields: dict
    crc_ok: bool


@dataclass
class DecodeResult:
    packets: dict
    errors: list
    segments: list


def decode_link(words, strict=True):
    """Packets per stream as the decoder card reassembles them.

    The first output sync word found sets the slot grid, and every later
    grid slot must hold the sync word. Segments of one stream must arrive in
    packet order. With strict set, any fault raises LinkError, otherwise it is
    listed in the result's errors and the partial packet is dropped.
    """
    result = DecodeResult(packets={s: [] for s in range(8)}, errors=[], segments=[])

    def fault(message):
        if strict:
            raise LinkError(message)
        result.errors.append(message)

    try:
        origin = words.index(OUTPUT_SYNC)
    except ValueError:
        raise LinkError("no output sync word") from None

    partial = {}
    position = origin
    segment = None
    segment_left = 0
    segment_words = []
    for position in range(origin, len(words)):
        word = words[position]
        if (position - origin) % SYNC_INTERVAL == 0:
            if word != OUTPUT_SYNC:
                fault(f"word {position}: sync slot holds {word:012x}")
            continue

        if segment_left:
            segment_words.append(word)
            segment_left -= 1
            if segment_left:
                continue
            stream = (segment >> 37) & 7
            first = (segment >> 24) & 1
            last = (segment >> 23) & 1
            result.segments.append((position, segment, len(segment_words)))
            if first:
                if stream in partial:
                    fault(f"word {position}: stream {stream} packet restarted")
                partial[stream] = []
            elif stream not in partial:
                fault(f"word {position}: stream {stream} continuation without a first segment")
                continue
            partial[stream] += segment_words
            if last:
                body = partial.pop(stream)
                fields = header_fields(body[0])
                crc_ok = len(body) == fields["llr_words"] + 3 and crc32_words(body[:-1]) == body[-1]
                expect = ((segment >> 33) & 0xF, (segment >> 25) & 0xFF)
                if fields["stream"] != stream or (fields["user"], fields["symbol"]) != expect:
                    fault(f"word {position}: segment and packet headers disagree")
                if not crc_ok:
                    fault(f"word {position}: stream {stream} packet fails its length or CRC")
                result.packets[stream].append(Packet(body, fields, crc_ok))
            continue

        if word == IDLE:
            continue
        if (word >> 40) == SEGMENT_TAG:
            count = (word >> 16) & 0x7F
            if not 1 <= count <= SEGMENT_WORDS or word & 0xFFFF:
                fault(f"word {position}: bad segment header {word:012x}")
                continue
            segment = word
            segment_left = count
            segment_words = []
            continue
        fault(f"word {position}: stray word {word:012x} between segments")

    if segment_left:
        fault("link ends inside a segment")
    for stream in partial:
        fault(f"stream {stream} ends inside a packet")
    return result


def lane_packets(lane_entries):
    """Packets of each stream in one lane's entry list, for comparison with decode_link."""
    packets = {}
    position = 0
    while position < len(lane_entries):
        entry = lane_entries[position]
        if is_symbol_end(entry) or not is_packet_start(entry):
            position += 1
            continue
        length = header_fields(entry)["llr_words"] + 3
        words = [e & WORD_MASK for e in lane_entries[position:position + length]]
        packets.setdefault(header_fields(entry)["stream"], []).append(words)
        position += length
    return packets
