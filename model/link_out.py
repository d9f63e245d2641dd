"""Output link transmitter and the decoder card's view of it.

The transmitter model is cycle-exact against rtl/tx/tx_core.sv: the word list
it returns is what link_word shows after each tx_sclk edge from reset. The
arbitration order between streams is free on the link, so the decoder returns
packets per stream and tests compare them stream by stream. FIFO closes and
reopens are not modelled.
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
    passed_over: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    held_ends: list = field(default_factory=list)
    taken: list = field(default_factory=list)


LOOKAHEAD = 4
SETTLE = 8
POSITION_MASK = 0x7FF

# symbol ends waiting per lane and symbol starts waiting, as in tx_core
END_QUEUE = 4
START_QUEUE = 4
START_RING = 16
COMPLETE_WAIT = 0x3FFF
START_AGE_LIMIT = 0xF000
INCOMPLETE = 4


def _behind(a, b):
    """True when position a is at or past position b, modulo 2048."""
    return ((a - b) & POSITION_MASK) < 1024


def _before(a, b):
    """True when symbol a is 1 to 15 numbers before b. Numbers further apart
    are unrelated, since the upstream card may restart them after a loss."""
    return 1 <= ((b - a) & 0xFF) <= 15


def _near(a, b):
    """True when symbols a and b are equal or at most 15 numbers apart."""
    return a == b or _before(a, b) or _before(b, a)


class _Source:
    """A lane FIFO as the transmitter sees it, first word fall-through."""

    timed = True

    def __init__(self, entries, arrivals):
        self.entries = list(entries)
        self.arrivals = list(arrivals) if arrivals is not None else [0] * len(self.entries)
        if len(self.arrivals) != len(self.entries):
            raise ValueError("one arrival cycle is needed per entry")
        if any(b < a for a, b in zip(self.arrivals, self.arrivals[1:])):
            raise ValueError("arrival cycles must not decrease")
        self.read = 0
        self.visible = 0

    def advance(self, cycle):
        while self.visible < len(self.entries) and self.arrivals[self.visible] <= cycle:
            self.visible += 1

    def valid(self):
        return self.visible > self.read

    def head(self):
        return self.entries[self.read]

    def level(self):
        return min(self.visible - self.read, FIFO_DEPTH)

    def drained(self):
        return self.read >= len(self.entries)


class _RecordedSource:
    """A lane FIFO replayed from a record of tx_core's inputs, one state per cycle."""

    timed = False

    def __init__(self, entries, states):
        self.entries = list(entries)
        self.arrivals = []
        self.states = list(states)
        self.read = 0
        self.state = (False, 0)

    def advance(self, cycle):
        self.state = self.states[cycle] if cycle < len(self.states) else (False, 0)

    # an entry that the record never shows taken is not offered, so a model
    # that runs ahead shows up as a word difference and a short count
    def valid(self):
        return self.state[0] and self.read < len(self.entries)

    def head(self):
        return self.entries[self.read]

    def level(self):
        return self.state[1]

    def drained(self):
        return self.read >= len(self.entries)


def _decode(entry, position):
    """Fields of a lookahead slot, taken when the entry is written into it."""
    count = (entry >> 8) & 0x3FF
    last = count <= SEGMENT_WORDS - 3
    length = count + 3 if last else SEGMENT_WORDS
    return {
        "data": entry & WORD_MASK,
        "start": is_packet_start(entry),
        "end": is_symbol_end(entry),
        "symbol": (entry >> 29) & 0xFF,
        "stream": (entry >> 41) & 7,
        "user": (entry >> 37) & 0xF,
        "status": (entry >> 18) & 3,
        "length": length,
        "last": last,
        "after": 0 if last else count + 3 - SEGMENT_WORDS,
        "finish": (position + length) & POSITION_MASK,
    }


def _whole_on_write(entry, slack):
    """Readiness of an entry as it enters a slot.

    slack is present less the write position less 3, one cycle old, and
    present less the new position is at least slack + 2.
    """
    if slack >= 1024:
        return False
    count = (entry >> 8) & 0x3FF
    return slack > count if count <= SEGMENT_WORDS - 3 else slack >= SEGMENT_WORDS - 2


class _Lane:
    def __init__(self):
        self.pull_valid = False
        self.pull_data = 0
        self.pulled = 0
        self.slots = [None] * LOOKAHEAD
        self.slot_ready = [False] * LOOKAHEAD
        self.write = self.read = self.inspect = 0
        self.room = True
        self.pulled_seen = self.level_seen = self.present = 0
        self.slack = 0
        self.in_packet = False
        self.stream = self.user = self.symbol = 0
        self.next_length = self.next_after = 0
        self.next_last = False
        self.next_finish = 0
        self.next_ready = False
        self.deficit = 0
        self.ends = []
        self.queue = []
        self.flagged = 0
        self.lost = self.corrupt = False
        self.flagged_symbol = 0


class _Pairing:
    """Symbol starts, the completion heads and the latency report of tx_core.

    Without starts every completion finds its own start already waiting,
    which is the case whenever starts arrive in time and no start is dropped.
    """

    def __init__(self, oracle):
        self.oracle = oracle
        self.starts = []
        self.now = 0
        self.seen = None
        self.head = None
        self.pair = None
        self.hold = [False] * 4
        self.take_lanes = ()
        self.start_pop = False
        self.lone = False
        self.crowded = False
        self.wait = 0
        self.waited = False
        self.report_full = False
        self.report = (0, 0, 0, 0)
        self.valid = False
        self.output = (0, 0, 0, 0)

    def _head_stage(self, heads):
        """Ring and start heads with their comparisons, which tx_core forms in
        the second register stage from a copy of the heads in the first."""
        complete = all(h is not None for h in heads)
        lanes = [h if h is not None else (0, False, False, 0) for h in heads]
        symbols = [h[0] for h in lanes]
        head = {"complete": complete, "lanes": lanes,
                "before": [[_before(symbols[m], symbols[k]) for k in range(LANES)] for m in range(LANES)]}
        if self.oracle:
            head.update(start_valid=complete, start_same=[True] * LANES, start_before=[False] * LANES,
                        start_foreign=[False] * LANES, start_symbol=0, age=0, start_old=False,
                        start_late=False)
        else:
            symbol, time, late = self.starts[0] if self.starts else (0, self.now, False)
            age = (self.now - time) & 0xFFFF

            # the head start is unrelated to the completion and the start
            # behind it is related, so the head start predates a reset or a
            # restart of the numbering
            foreign = [len(self.starts) > 1 and not _near(symbol, s) and _near(self.starts[1][0], s)
                       for s in symbols]
            head.update(start_valid=bool(self.starts), start_same=[symbol == s for s in symbols],
                        start_before=[_before(symbol, s) for s in symbols], start_foreign=foreign,
                        start_symbol=symbol, age=age, start_old=age >= START_AGE_LIMIT, start_late=late)
        return head

    @staticmethod
    def _pair_stage(head):
        """The completion formed from the lanes whose head no other lane passes."""
        lanes = [not any(head["before"][m][k] for m in range(LANES)) for k in range(LANES)]
        first = lanes.index(True)
        taken = [h for h, kept in zip(head["lanes"], lanes) if kept]
        return {"complete": head["complete"], "lanes": lanes, "symbol": taken[0][0],
                "same": head["start_same"][first], "start_before": head["start_before"][first],
                "start_foreign": head["start_foreign"][first],
                "mixed": not all(lanes) or any(h[0] != taken[0][0] for h in taken),
                "lost": any(h[1] for h in taken), "corrupt": any(h[2] for h in taken),
                "flagged": sum(h[3] for h in taken), "start_valid": head["start_valid"],
                "start_symbol": head["start_symbol"], "age": head["age"], "start_old": head["start_old"],
                "start_late": head["start_late"]}

    def step(self, heads, start, ready):
        """One clock edge. Returns the report taken in this cycle and the lanes whose heads pop."""
        pair = self.pair
        load = not any(self.hold) and not self.report_full
        match = complete_stale = start_stale = False
        if pair is not None:
            match = pair["complete"] and pair["start_valid"] and pair["same"]
            passed = pair["start_before"] or pair["start_foreign"]
            if pair["complete"]:
                complete_stale = (not pair["same"] and (self.lone or not passed)
                                  if pair["start_valid"] else self.waited or self.crowded)
            if pair["start_valid"]:
                start_stale = (not pair["same"] and not self.lone and passed
                               if pair["complete"] else pair["start_old"])
        take_complete = load and (match or complete_stale)
        take_start = load and (match or start_stale)
        taken = self.output if self.valid and ready else None
        pop = self.take_lanes

        # latency report, held in two stages until taken
        if self.report_full and not self.valid:
            self.valid, self.output = True, self.report
        elif ready:
            self.valid = False
        if load:
            self.report_full = match or start_stale or complete_stale
            if start_stale:
                self.report = (pair["start_symbol"], 0xFFFF, INCOMPLETE, 0)
            elif self.report_full:
                measured = match and not pair["start_late"]
                flags = ((pair["mixed"] or not measured) << 2) | (pair["lost"] << 1) | pair["corrupt"]
                self.report = (pair["symbol"], pair["age"] if measured else 0xFFFF, flags, pair["flagged"])
        elif not self.valid:
            self.report_full = False

        # lone and the completion wait
        complete = pair is not None and pair["complete"]
        if take_complete:
            self.lone = False
        elif not any(self.hold):
            self.lone = complete and (self.lone or not pair["start_valid"])
        if take_complete or not complete:
            self.wait, self.waited = 0, False
        elif not any(self.hold) and self.wait != COMPLETE_WAIT:
            self.waited = self.wait == COMPLETE_WAIT - 1
            self.wait += 1

        # register stages
        self.pair = None if self.head is None else self._pair_stage(self.head)
        self.head = self.seen
        self.seen = self._head_stage(heads)

        # queues, a start that finds four waiting is marked late
        waiting = len(self.starts)
        if self.start_pop and not self.oracle:
            self.starts.pop(0)
        if start is not None:
            if waiting >= START_RING:
                raise AssertionError(f"symbol start {start} dropped with {waiting} waiting")
            self.starts.append((start, self.now, waiting >= START_QUEUE))

        self.take_lanes = tuple(k for k in range(LANES) if take_complete and pair["lanes"][k])
        self.start_pop = take_start
        self.hold = [take_complete or take_start] + self.hold[:3]
        self.now = (self.now + 1) & 0xFFFF
        return taken, pop


def _view(lane):
    """Next segment of a lane as the arbiter sees it a cycle later."""
    if lane.in_packet:
        return {"ready": lane.next_ready, "first": False, "last": lane.next_last,
                "length": lane.next_length, "after": lane.next_after,
                "finish": lane.next_finish, "symbol": lane.symbol, "stream": lane.stream,
                "user": lane.user, "status": GOOD}
    slot = lane.slots[lane.inspect % LOOKAHEAD]
    if lane.write == lane.inspect or not _behind(lane.write, lane.inspect) or not slot["start"]:
        return None
    view = dict(slot)
    view["ready"] = lane.slot_ready[lane.inspect % LOOKAHEAD]
    view["first"] = True
    return view


def transmit(lane_fifo_entries, arrivals=None, cycles=None, trace=False, starts=None, latency_ready=None,
             fifo_states=None):
    """Link words from reset for four lanes of output FIFO entries.

    arrivals, if given, holds per lane the tx_sclk cycle at which each entry
    becomes visible to the reader (entries stay in order), and the FIFO shows
    at most FIFO_DEPTH of them. fifo_states replaces arrivals with a recorded
    (valid, level) pair per lane and cycle. Without a cycle count the run
    stops after every entry is read and the last segment has left, rounded up
    to the next sync slot.

    A lane reads a symbol end only while fewer than END_QUEUE of its symbol
    ends wait for completion, and the waiting ends leave when the completion
    is paired with a start. While a lane holds a symbol end behind a full
    queue and no start waits, the oldest completion leaves at once as
    incomplete. starts lists (cycle, symbol) of symbol_end_valid,
    and latency_ready(cycle) gives that input, high throughout when None.
    Without starts, each completion is paired as if its start were already
    waiting.

    With trace set the result is a TransmitResult holding the symbol
    completion cycles, the grants (decision cycle, lane, length), the
    decisions that passed over a lane of an older symbol whose segment was
    already whole in its FIFO, the cycles in which a lane holds a symbol end
    behind a full queue (cycle, lane), and with starts the latency reports
    (cycle, symbol, cycles, flags, flagged) in the cycle they are taken.

    The registers and their updates follow rtl/tx/tx_core.sv, so that word k
    of the result is link_word after clock edge k + 1 from the reset release.
    """
    if len(lane_fifo_entries) != LANES:
        raise ValueError("four lanes are expected")
    if fifo_states is not None:
        if arrivals is not None or cycles is None:
            raise ValueError("recorded FIFO states need a cycle count and no arrivals")
        sources = [_RecordedSource(e, fifo_states[k]) for k, e in enumerate(lane_fifo_entries)]
    else:
        sources = [_Source(e, None if arrivals is None else arrivals[k])
                   for k, e in enumerate(lane_fifo_entries)]
    lanes = [_Lane() for _ in range(LANES)]
    pairing = _Pairing(oracle=starts is None)
    start_at = {}
    for cycle, symbol in starts or ():
        if cycle in start_at:
            raise ValueError(f"two symbol starts in cycle {cycle}")
        start_at[cycle] = symbol & 0xFF

    result = TransmitResult(words=[])
    slot = 0
    sync_now = True
    active = header_pending = segment_one = False
    active_lane = segment_left = 0
    segment_word = 0
    granted = granted_last = granted_later = granted_stay = granted_turn_ready = False
    granted_lane = 0
    turn = 0
    running = False
    views = [None] * LANES
    choices = [None] * LANES
    older_seen = [[False] * LANES for _ in range(LANES)]

    last_arrival = max((s.arrivals[-1] for s in sources if s.arrivals), default=0)
    last_read = 0
    cycle = 0
    while True:
        if cycles is not None and cycle >= cycles:
            break
        if (cycles is None and not active and not granted and slot == 0
                and all(s.drained() and not ln.pull_valid and ln.read == ln.write
                        and not ln.in_packet for s, ln in zip(sources, lanes))):
            break
        if cycles is None and cycle > last_arrival + STALL_LIMIT and cycle - last_read > STALL_LIMIT:
            raise ValueError("entries left that can never be sent, a packet is cut short")

        for source in sources:
            source.advance(cycle)

        # arbitration on the registered views
        pop_active = active and not header_pending and not sync_now
        final_word = pop_active and segment_one
        decide = (not active or final_word) and not (granted or granted_last or granted_later)
        ready = [v is not None and v["ready"] for v in choices]
        oldest = [ready[k] and not any(older_seen[k]) for k in range(LANES)]
        grant = None
        stay = False
        if decide and any(oldest):
            stay = oldest[turn] and choices[turn]["stay"]
            grant = turn if stay else next((turn + step) % LANES for step in range(1, LANES + 1)
                                           if oldest[(turn + step) % LANES])
            result.grants.append((cycle, grant, choices[grant]["length"]))
            if trace and all(source.timed for source in sources):
                for k, ln in enumerate(lanes):
                    if ready[k] or k == grant:
                        continue
                    source = sources[k]
                    waiting = _whole_segment_waiting(ln, source, cycle - SETTLE)
                    if waiting is not None and older(waiting, choices[grant]["symbol"]):
                        result.passed_over.append((cycle, k, waiting))

        # link word
        if granted:
            view = views[granted_lane]
            header_word = segment_header(view["stream"], view["user"], view["symbol"],
                                         view["first"], view["last"], view["length"])
        if sync_now:
            word = OUTPUT_SYNC
        elif granted:
            word = header_word
        elif active and header_pending:
            word = segment_word
        elif pop_active:
            ln = lanes[active_lane]
            if ln.read == ln.write:
                raise AssertionError(f"cycle {cycle}: lane {active_lane} lookahead empty in a segment")
            word = ln.slots[ln.read % LOOKAHEAD]["data"]
            last_read = cycle
        else:
            word = IDLE
        result.words.append(word)

        # descriptors and their comparisons, each a register stage
        new_views = [_view(ln) for ln in lanes]
        new_choices = []
        for ln, view in zip(lanes, views):
            choice = None
            if view is not None:
                choice = dict(view)
                cost = view["length"] + 1
                choice["stay"] = ln.deficit >= cost
                choice["spend"] = ln.deficit - cost
                choice["refill"] = min(ln.deficit, QUANTUM) + QUANTUM - cost
                after = view["after"]
                choice["next_length"] = min(after, SEGMENT_WORDS)
                choice["next_after"] = max(after - SEGMENT_WORDS, 0)
            new_choices.append(choice)
        new_ready = [v is not None and v["ready"] for v in views]
        new_older = [[new_ready[m] and new_ready[k] and older(views[m]["symbol"], views[k]["symbol"])
                      for m in range(LANES)] for k in range(LANES)]

        # completion pairing on the queue heads before this edge
        heads = [ln.queue[0] if ln.queue else None for ln in lanes]
        waiting = [bool(ln.queue) for ln in lanes]
        taken, complete_pop = pairing.step(heads, start_at.get(cycle),
                                           True if latency_ready is None else bool(latency_ready(cycle)))
        if taken is not None and starts is not None:
            result.reports.append((cycle,) + taken)

        # lane registers
        crowded = False
        for k, (ln, source) in enumerate(zip(lanes, sources)):
            lane_active = active and active_lane == k
            busy = lane_active or (granted and granted_lane == k)
            held = ln.read != ln.write
            head = ln.slots[ln.read % LOOKAHEAD] if held else None
            end_waits = not busy and not ln.in_packet and held and head["end"]
            end_pop = end_waits and len(ln.queue) < END_QUEUE
            if end_waits and not end_pop:
                crowded = True
                if trace:
                    result.held_ends.append((cycle, k))
            stray_pop = not busy and not ln.in_packet and held and not head["end"] and not head["start"]
            segment_pop = pop_active and active_lane == k

            to_slot = ln.pull_valid and (ln.room or segment_pop)
            take = running and source.valid() and (not ln.pull_valid or to_slot)

            # symbol ends and flags. the flags count only with the end of
            # the symbol whose packets they come from
            if end_pop:
                if ln.flagged_symbol == head["symbol"]:
                    ln.queue.append((head["symbol"], ln.lost, ln.corrupt, ln.flagged))
                else:
                    ln.queue.append((head["symbol"], False, False, 0))
                ln.flagged, ln.lost, ln.corrupt = 0, False, False
                ln.ends.append(head["symbol"])
                if all(other.ends for other in lanes):
                    symbol = lanes[0].ends[0]
                    result.completions.append((symbol, cycle))
                    for other in lanes:
                        other.ends.pop(0)

            # readiness, from the registers before this edge
            slot_ready = [_behind(ln.present, s["finish"]) if s is not None else False
                          for s in ln.slots]
            next_ready = _behind(ln.present, ln.next_finish)
            present = (ln.pulled_seen + ln.level_seen) & POSITION_MASK
            slack = ln.slack
            ln.slack = (ln.present - ln.write - 3) & POSITION_MASK
            ln.pulled_seen = ln.pulled
            ln.level_seen = source.level()
            ln.present = present
            ln.slot_ready = slot_ready
            ln.next_ready = next_ready

            # lookahead fill
            if to_slot:
                index = ln.write % LOOKAHEAD
                ln.slots[index] = _decode(ln.pull_data, ln.write)
                ln.slot_ready[index] = _whole_on_write(ln.pull_data, slack)
                ln.write = (ln.write + 1) & POSITION_MASK
            if take:
                ln.pull_data = source.head()
                source.read += 1
                ln.pulled = (ln.pulled + 1) & POSITION_MASK
                ln.pull_valid = True
            elif to_slot:
                ln.pull_valid = False

            # reads
            if end_pop or stray_pop:
                if ln.inspect != ln.read:
                    raise AssertionError(f"cycle {cycle}: lane {k} consumes ahead of its segment")
                ln.inspect = (ln.inspect + 1) & POSITION_MASK
            if end_pop or stray_pop or segment_pop:
                ln.read = (ln.read + 1) & POSITION_MASK
            # an entry read without a slot of the link frees its slot a cycle late
            ln.room = ((ln.write - ln.read) & POSITION_MASK) + int(end_pop or stray_pop) < LOOKAHEAD

            # grant applied
            if granted and granted_lane == k:
                view, choice = views[k], choices[k]
                if view["status"] != GOOD:
                    same = view["symbol"] == ln.flagged_symbol
                    ln.flagged = ((ln.flagged if same else 0) + 1) & 0x3F
                    ln.corrupt = (same and ln.corrupt) or bool(view["status"] & 1)
                    ln.lost = (same and ln.lost) or view["status"] == LOST
                    ln.flagged_symbol = view["symbol"]
                ln.stream, ln.user, ln.symbol = view["stream"], view["user"], view["symbol"]
                ln.in_packet = not view["last"]
                ln.inspect = view["finish"]
                ln.next_length = choice["next_length"]
                ln.next_last = choice["next_after"] == 0
                ln.next_after = choice["next_after"]
                ln.next_finish = (view["finish"] + choice["next_length"]) & POSITION_MASK
                ln.next_ready = False

        for k in complete_pop:
            if waiting[k]:
                lanes[k].queue.pop(0)
        pairing.crowded = crowded

        # deficit round-robin
        if granted:
            if granted_stay:
                lanes[turn].deficit = choices[turn]["spend"]
            else:
                if not granted_turn_ready:
                    lanes[turn].deficit = 0
                lanes[granted_lane].deficit = choices[granted_lane]["refill"]

        # segment sequencing
        if active and header_pending and not sync_now:
            header_pending = False
        if pop_active:
            segment_left -= 1
            segment_one = segment_left == 1
        if final_word:
            active = False
        if granted:
            view = views[granted_lane]
            segment_word = header_word
            active = True
            header_pending = sync_now
            active_lane = granted_lane
            segment_left = view["length"]
            segment_one = view["length"] == 1
            turn = granted_lane
        granted_later = granted_last
        granted_last = granted
        granted = grant is not None
        if grant is not None:
            granted_lane = grant
            granted_stay = stay
            granted_turn_ready = ready[turn]

        views = new_views
        choices = new_choices
        older_seen = new_older
        running = True
        slot = (slot + 1) % SYNC_INTERVAL
        sync_now = slot == 0
        cycle += 1

    result.taken = [source.read for source in sources]
    return result if trace else result.words


def _whole_segment_waiting(lane, source, settled):
    """Symbol of a lane's next segment when all of it arrived by cycle settled.

    SETTLE cycles cover the registered FIFO level and the two view stages, so
    a lane reported here was passed over and not merely not yet seen.
    """
    ahead = ((lane.pulled - lane.inspect + 1024) & POSITION_MASK) - 1024
    position = source.read - ahead
    entries = source.entries
    if lane.in_packet:
        length, symbol = lane.next_length, lane.symbol
    else:
        while position < len(entries) and is_symbol_end(entries[position]):
            position += 1
        if position >= len(entries) or not is_packet_start(entries[position]):
            return None
        fields = header_fields(entries[position])
        length, symbol = min(fields["llr_words"] + 3, SEGMENT_WORDS), fields["symbol"]
    last = position + length - 1
    if last >= len(entries) or source.arrivals[last] > settled:
        return None
    return symbol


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
