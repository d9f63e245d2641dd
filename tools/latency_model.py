#!/usr/bin/env python3
"""Cycle-level throughput and latency model of the lanes and the output link.

Time is counted in ticks of 1/450 us, so one rx_sclk or tx_sclk cycle is three
ticks and one core_clk cycle is five. The rx and tx word clocks are taken at
their nominal 150 MHz, because the drift of the forwarded clock moves a symbol
by a fraction of a word.
"""

import argparse
import json
import os
import random
import sys
import time
from dataclasses import dataclass, asdict

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

TICKS_PER_US = 450
RX = 3
CORE = 5
TX = 3

FRAME_WORDS = 7200
PAYLOAD_START = 110
BLOCK_WORDS = 129
BLOCK_SUBCARRIERS = 24
HEADER_CRC_WORD = 69
LAST_SAMPLE_WORD = PAYLOAD_START + 49 * BLOCK_WORDS + 127
CORE_CYCLES_PER_SYMBOL = FRAME_WORDS * RX // CORE

# a backlog is settled when the last finish moves by at most this much over six symbols
SETTLED_CYCLES = 2

# fourteen users of 24, one of 216 and one of 648 in two orders whose large users close apart
SPLIT_ORDERS = ([24, 24, 24, 216, 24, 24, 24, 24, 648] + [24] * 7,
                [24, 24, 648] + [24] * 11 + [216, 24])

SUBCARRIERS = 1200
STREAMS = 8
LANES = 4
MAX_USERS = 16
BITS = {0: 2, 1: 4, 2: 6}
NAMES = {0: "QPSK", 1: "16QAM", 2: "64QAM"}
SEGMENT_WORDS = 64
SYMBOL_END_CYCLES = 3
SYNC_INTERVAL = 1024
LIMIT_US = 100.0


def smooth(value):
    for p in (2, 3, 5):
        while value % p == 0:
            value //= p
    return value == 1


SIZES = tuple(m for m in range(12, SUBCARRIERS + 1, 12) if smooth(m))


# row read to row write of each pass, by radix, and 0 for the first pass
PASS_LATENCY = {0: 7, 2: 14, 3: 16, 4: 18, 5: 20}
PASS_SETUP = 6

# a read-out is decided 8 cycles ahead of its first beat. read-outs in series
# leave 6 cycles between one user's last beat and the next user's first. the
# address table takes 4 cycles a beat from 3 cycles after admission, or 2
# after the table before it, and is seen complete 8 cycles ahead of a beat
READOUT_DECISION = 8
READOUT_GAP = 6
TABLE_DELAY = 3
TABLE_GAP = 2
TABLE_TO_BEAT = 8


@dataclass
class Timing:
    pass_extra: int = 0
    pass_overlap: int = 5
    admit_delay: int = 5
    readout_delay: int = 12
    younger_slack: int = 24
    estimator_latency: int = 8
    divider_latency: int = 68
    divider_serial: bool = False
    demapper_latency: int = 20
    rx_pipeline: int = 22
    verdict_delay: int = 2
    rx_crossing: int = 4
    record_stage: int = 2
    tx_crossing: int = 4
    tx_pipeline: int = 22
    output_fifo: int = 512
    work_users: int = 2
    input_ring: bool = True
    readout_order: str = "interleave"
    group_free: int = -1


def pass_radices(size):
    a = b = c = 0
    while size % 2 == 0:
        size //= 2
        a += 1
    while size % 3 == 0:
        size //= 3
        b += 1
    while size % 5 == 0:
        size //= 5
        c += 1
    return [0] + [4] * (a // 2 - 1) + [2] * (a % 2) + [3] * b + [5] * c


def pass_count(size):
    return len(pass_radices(size))


def pass_latency(radix, timing):
    return PASS_LATENCY[radix] + timing.pass_extra


def alone_cycles(size, timing):
    """Close to last beat of one user with the engine otherwise idle."""
    steps = sum(beats(size) + PASS_SETUP + pass_latency(r, timing) - timing.pass_overlap
                for r in pass_radices(size))
    return timing.admit_delay + steps + timing.readout_delay + beats(size) - 1


def beats(size):
    return -(-size // 4)


def engine_cycles(size):
    return pass_count(size) * beats(size)


def llr_words(modulation, size):
    return -(-5 * BITS[modulation] * size // 48)


def packet_words(modulation, size):
    return llr_words(modulation, size) + 3


def link_words(modulation, size):
    words = packet_words(modulation, size)
    return words + -(-words // SEGMENT_WORDS)


def stream_worst(cost):
    """Largest total cost of one stream's legal users, with the sizes that reach it."""
    best = {(0, 0): (0, ())}
    for _ in range(MAX_USERS):
        grown = dict(best)
        for (count, used), (value, sizes) in best.items():
            if count == MAX_USERS:
                continue
            for size in SIZES:
                if used + size > SUBCARRIERS:
                    break
                key = (count + 1, used + size)
                candidate = value + cost(size)
                if key not in grown or candidate > grown[key][0]:
                    grown[key] = (candidate, sizes + (size,))
        best = grown
    return max(best.values())


def backlog_growth(first, second, period, timing, symbols=12):
    """Growth of a lane's last finish over the later symbols, users adjacent from subcarrier 0."""
    mixes = [pack(first), pack(second)] + [[] for _ in range(STREAMS - 2)]
    users = lane_users([mixes] * symbols, 0, timing)
    for user in users:
        user.close_cycle = round(user.close_cycle * period / CORE_CYCLES_PER_SYMBOL)
    run_engine(users, timing)
    last = [0] * symbols
    for user in users:
        last[user.symbol] = max(last[user.symbol], user.finish - user.symbol * period)
    return last[-1] - last[symbols // 2]


def sustained_period(first, second, timing):
    """Shortest symbol period in core_clk cycles at which the two streams' backlog stops growing.

    The whole frame is scaled to the period, as a fast upstream clock would.
    """
    low, high = CORE_CYCLES_PER_SYMBOL // 2, 2 * CORE_CYCLES_PER_SYMBOL
    while high - low > 1:
        middle = (low + high) // 2
        if backlog_growth(first, second, middle, timing) <= SETTLED_CYCLES:
            high = middle
        else:
            low = middle
    return high


def sustained_candidates(timing):
    def bound(size):
        radices = pass_radices(size)
        cycles = len(radices) * (beats(size) + PASS_SETUP)
        cycles += sum(pass_latency(r, timing) - timing.pass_overlap for r in radices[:-1])
        return cycles + max(0, pass_latency(radices[-1], timing) - pass_latency(0, timing))

    candidates = [stream_worst(bound)[1], stream_worst(engine_cycles)[1], (48, 1152), (1200,),
                  (12, 216, 216, 216, 216, 324), (12,) * 15 + (960,), (72,) * 15 + (120,),
                  (108,) * 10 + (12,) * 6, (96,) * 12 + (12,) * 4, (600, 600), (648, 540),
                  (24,) * 14 + (864,), (24,) * 13 + (72, 216, 600)]
    unique = []
    for sizes in candidates:
        sizes = tuple(sorted(sizes))
        if sum(sizes) <= SUBCARRIERS and all(s in SIZES for s in sizes) and sizes not in unique:
            unique.append(sizes)
    return unique


def small_heavy_stream(rng):
    """Many users of two to four passes and the rest of the stream in one to three larger users."""
    sizes = [rng.choice((12, 24, 24, 24, 36, 48)) for _ in range(rng.randint(10, 15))]
    for left in range(MAX_USERS - len(sizes), 0, -1):
        room = SUBCARRIERS - sum(sizes)
        fits = [m for m in SIZES if m <= room]
        if not fits:
            break
        if left == 1 or rng.random() < 0.4:
            sizes.append(max(fits))
            break
        sizes.append(rng.choice(fits[: max(1, len(fits) // 2)]))
    rng.shuffle(sizes)
    return sizes


def sustained_engine_time(timing, rng, orders=20, mixed=60, climb=100):
    """Worst sustained period over per-stream orders of the candidate mixes and random mixes."""
    results = {}

    def run(first, second, name):
        key = (tuple(first), tuple(second))
        if key not in results:
            results[key] = (sustained_period(first, second, timing), name)
        return results[key][0]

    # the split orders both ways, then every candidate in fixed and random orders
    run(SPLIT_ORDERS[0], SPLIT_ORDERS[1], "split orders")
    run(SPLIT_ORDERS[1], SPLIT_ORDERS[0], "split swapped")
    candidates = sustained_candidates(timing)
    for sizes in candidates:
        up, down = list(sizes), list(sizes)[::-1]
        run(up, up, "same order")
        run(up, down, "reversed")
        run(down, up, "reversed")
        for _ in range(orders):
            first, second = list(sizes), list(sizes)
            rng.shuffle(first)
            rng.shuffle(second)
            run(first, second, "random orders")

    # different mixes on the two streams
    for _ in range(mixed):
        choice = rng.random()
        if choice < 0.3:
            first, second = list(rng.choice(candidates)), list(rng.choice(candidates))
            rng.shuffle(first)
            rng.shuffle(second)
        elif choice < 0.7:
            first, second = small_heavy_stream(rng), small_heavy_stream(rng)
        else:
            first = [s for _, _, s in random_stream(rng, heavy=rng.random() < 0.5)]
            second = [s for _, _, s in random_stream(rng, heavy=rng.random() < 0.5)]
            if not first or not second:
                continue
        run(first, second, "mixed")

    # swaps within one stream from the worst so far
    (first, second), (value, _) = max(results.items(), key=lambda item: item[1][0])
    first, second = list(first), list(second)
    for _ in range(climb):
        trial = [list(first), list(second)]
        stream = trial[rng.randrange(2)]
        if len(stream) < 2:
            continue
        i, j = rng.sample(range(len(stream)), 2)
        stream[i], stream[j] = stream[j], stream[i]
        candidate = run(trial[0], trial[1], "search")
        if candidate >= value:
            first, second, value = trial[0], trial[1], candidate

    ranked = sorted(((v, n, list(k[0]), list(k[1])) for k, (v, n) in results.items()), reverse=True)
    return ranked, len(results)


def demapper_tail(modulation, size):
    # the last llr word of an odd number of twelves is filled with zero samples
    if (size // 12) % 2 == 0:
        return 0
    return {0: 1, 1: 0, 2: 1}[modulation]


def demapper_cycles(size, timing, modulation=2):
    # header, report, pipeline, samples and crc, with the divider ahead when it runs in series
    cycles = size + timing.demapper_latency + 3 + demapper_tail(modulation, size)
    if timing.divider_serial:
        cycles += timing.divider_latency
    return cycles


def check_stream(mix):
    if len(mix) > MAX_USERS:
        raise ValueError("more than 16 users in a stream")
    end = 0
    for modulation, first, size in mix:
        if modulation not in BITS or size not in SIZES:
            raise ValueError(f"illegal user {(modulation, first, size)}")
        if first < end or first + size > SUBCARRIERS:
            raise ValueError(f"user {(modulation, first, size)} overlaps or runs past 1199")
        end = first + size


# input frame timing

def sample_word(subcarrier, stream):
    block, offset = divmod(subcarrier, BLOCK_SUBCARRIERS)
    n = offset * STREAMS + stream
    return PAYLOAD_START + block * BLOCK_WORDS + 2 * (n // 3) + (1 if n % 3 else 0)


def crc_word(subcarrier):
    return PAYLOAD_START + (subcarrier // BLOCK_SUBCARRIERS) * BLOCK_WORDS + 128


def core_cycle(tick):
    return -(-tick // CORE)


@dataclass
class User:
    symbol: int
    stream: int
    index: int
    modulation: int
    first: int
    size: int
    open_cycle: int = 0
    close_cycle: int = 0
    passes: int = 0
    first_pass_end: int = 0
    start: int = -1
    finish: int = 0
    table_beat: int = 0
    ready: int = 0
    demap_end: int = 0
    last_slot: int = 0


def lane_users(sequence, lane, timing):
    users = []
    for symbol, mixes in enumerate(sequence):
        frame = symbol * FRAME_WORDS
        for stream in (2 * lane, 2 * lane + 1):
            for index, (modulation, first, size) in enumerate(mixes[stream]):
                user = User(symbol, stream, index, modulation, first, size)
                first_word = frame + sample_word(first, stream) + timing.rx_pipeline + 1
                user.open_cycle = core_cycle(first_word * RX) + timing.rx_crossing + timing.record_stage
                marker_word = (frame + crc_word(first + size - 1) + timing.rx_pipeline
                               + timing.verdict_delay + 1)
                user.close_cycle = core_cycle(marker_word * RX) + timing.rx_crossing + timing.record_stage
                user.passes = pass_count(size)
                users.append(user)

    # end markers of one block leave in stream then header order
    users.sort(key=lambda u: (u.close_cycle, u.stream, u.index))
    return users


# engine scheduler

def run_engine(users, timing):
    waiting = list(users)
    groups = []
    plan = {}
    done = {}
    ready = {}
    port_free = 0
    last_latency = 0
    t = 0
    busy = 0

    # address tables are built one at a time in admission order
    table_end = -TABLE_GAP
    unread = []
    next_beat = 0
    reading = None

    def first_beat(user):
        beat = max(ready[id(user)] + timing.readout_delay, user.table_beat)
        return beat if timing.readout_order == "interleave" else max(beat, next_beat)

    def read_out(limit):
        nonlocal next_beat, reading
        while True:
            if timing.readout_order == "admission":
                candidates = unread[:1]
            else:
                candidates = unread
            candidates = [u for u in candidates if done[id(u)] == len(plan[id(u)])]
            if not candidates:
                return
            user = min(candidates, key=first_beat)
            beat = first_beat(user)
            if beat - READOUT_DECISION > limit:
                return
            unread.remove(user)
            user.finish = beat + beats(user.size) - 1
            next_beat = user.finish + READOUT_GAP
            # each group reads out on its own, and two read-outs share the result
            # port beat by beat, the newer one first
            if timing.readout_order == "interleave":
                if reading is not None and reading.finish >= beat:
                    left = reading.finish - beat + 1
                    both = left + beats(user.size) - 1
                    if left <= beats(user.size):
                        reading.finish = beat + 2 * left - 1
                        user.finish = beat + both
                    else:
                        reading.finish = beat + both
                        user.finish = beat + 2 * beats(user.size) - 2
                reading = user if reading is None or user.finish > reading.finish else reading

    def advance(to):
        nonlocal t
        read_out(to)
        t = to

    while waiting or groups:
        # admission in close order into a free work group
        for user in [u for u in groups if u.finish >= 0 and u.finish + timing.group_free <= t]:
            groups.remove(user)
        while (waiting and waiting[0].close_cycle + timing.admit_delay <= t
               and (not timing.work_users or len(groups) < timing.work_users)):
            user = waiting.pop(0)
            user.finish = -1
            groups.append(user)
            unread.append(user)
            plan[id(user)] = pass_radices(user.size)
            done[id(user)] = 0
            ready[id(user)] = t
        if not groups:
            if waiting:
                advance(max(t, waiting[0].close_cycle + timing.admit_delay))
            continue

        def start_of(user):
            # the first write must fall after the last write of the pass before
            latency = pass_latency(plan[id(user)][done[id(user)]], timing)
            return max(ready[id(user)], port_free + max(0, last_latency - latency), t)

        passing = [u for u in groups if done[id(u)] < len(plan[id(u)])]
        chosen = None
        if passing:
            oldest = passing[0]
            if start_of(oldest) <= t:
                chosen = oldest
            else:
                for user in passing[1:]:
                    length = beats(user.size) + PASS_SETUP
                    if start_of(user) <= t and (done[id(user)] == 0 or
                                                t + length <= ready[id(oldest)] + timing.younger_slack):
                        chosen = user
                        break

        if chosen is None:
            events = [start_of(u) for u in passing if start_of(u) > t]
            events += [u.finish + timing.group_free for u in groups if u.finish >= 0]
            events += [first_beat(u) - READOUT_DECISION for u in unread if done[id(u)] == len(plan[id(u)])]
            if waiting:
                events.append(waiting[0].close_cycle + timing.admit_delay)
            events = [e for e in events if e > t]
            advance(min(events))
            continue

        key = id(chosen)
        radix = plan[key][done[key]]
        latency = pass_latency(radix, timing)
        if done[key] == 0:
            chosen.start = t
            table_start = max(t + TABLE_DELAY, table_end + TABLE_GAP)
            table_end = table_start + 4 * beats(chosen.size)
            chosen.table_beat = table_end + TABLE_TO_BEAT
        length = beats(chosen.size) + PASS_SETUP
        advance(t + length)
        busy += length
        port_free = t
        last_latency = latency
        done[key] += 1
        ready[key] = t + latency - timing.pass_overlap
        if done[key] == 1:
            chosen.first_pass_end = t
    read_out(float("inf"))
    return busy


# demapper and output FIFO writes

class OutputFifo:
    """Demapper writes into one lane's output FIFO, stalled while the FIFO is full."""

    def __init__(self, users, symbols, symbol_start, timing, capacity):
        self.timing = timing
        self.capacity = capacity
        self.items = []
        by_symbol = {}
        for user in users:
            by_symbol.setdefault(user.symbol, []).append(user)
        for symbol in range(symbols):
            for user in by_symbol.get(symbol, []):
                user.ready = user.finish + timing.estimator_latency
                if not timing.divider_serial:
                    user.ready += timing.divider_latency
                self.items.append(("packet", user, self.offsets(user)))
            self.items.append(("end", symbol, symbol_start[symbol]))

        self.first_word = []
        count = 0
        for item in self.items:
            self.first_word.append(count)
            count += len(item[2]) if item[0] == "packet" else 1
        self.words = count
        self.writes = []
        self.reads = []
        self.item = 0
        self.free = 0
        self.start = 0
        self.shift = 0

    def offsets(self, user):
        # header, report, llr words as their last llr leaves the pipeline, crc
        q = BITS[user.modulation]
        n_llr = q * user.size
        n = llr_words(user.modulation, user.size)
        last_llr = np.minimum((48 * np.arange(n) + 47) // 5, n_llr - 1)
        pipe = 2 + self.timing.demapper_latency
        offsets = (pipe + last_llr // q).tolist()
        tail = demapper_tail(user.modulation, user.size)
        offsets[-1] += tail
        return [0, 1] + offsets + [pipe + user.size + tail]

    def write_cycle(self, index):
        while len(self.writes) <= index:
            i = len(self.writes)
            kind, what, extra = self.items[self.item]
            offset = i - self.first_word[self.item]
            if offset == 0:
                if kind == "packet":
                    self.start = max(what.ready, self.free)
                    if self.timing.divider_serial:
                        self.start += self.timing.divider_latency
                else:
                    self.start = max(self.free, extra)
                self.shift = 0
            nominal = self.start + self.shift + (extra[offset] if kind == "packet" else 0)

            cycle = nominal
            if self.capacity and i >= self.capacity:
                if len(self.reads) <= i - self.capacity:
                    return None
                freed = core_cycle(self.reads[i - self.capacity]) + self.timing.tx_crossing
                cycle = max(nominal, freed)
            self.shift += cycle - nominal
            self.writes.append(cycle)

            last = kind == "end" or offset == len(extra) - 1
            if last:
                self.free = cycle + 1
                self.item += 1
                if kind == "packet":
                    what.demap_end = cycle
        return self.writes[index]


# output link

LOOKAHEAD = 4


class Transmitter:
    """Link arbitration with the transmitter's lookahead of four entries per lane.

    Each lane pulls its FIFO head into a pull register and from there into
    the lookahead, and a segment is offered to the arbiter through two
    register stages once its header sits in the lookahead and all of its
    words are in the FIFO.
    """

    def __init__(self, fifos, timing, sync_phase, tick_phase, quantum=SEGMENT_WORDS + 1):
        self.fifos = fifos
        self.timing = timing
        self.sync_phase = sync_phase
        self.tick_phase = tick_phase
        self.quantum = quantum
        self.queues = []
        for fifo in fifos:
            queue = []
            for item, first in zip(fifo.items, fifo.first_word):
                if item[0] == "end":
                    queue.append(("end", item[1], None, first, first, True))
                    continue
                user = item[1]
                words = len(item[2])
                for start in range(0, words, SEGMENT_WORDS):
                    last = min(start + SEGMENT_WORDS, words) - 1
                    queue.append(("segment", user.symbol, user, first + start, first + last, start == 0))
            self.queues.append(queue)

    def tick(self, slot):
        return slot * TX + self.tick_phase

    def is_sync(self, slot):
        return (slot - self.sync_phase) % SYNC_INTERVAL == 0

    def arrival(self, lane, position):
        fifo = self.fifos[lane]
        if position >= fifo.words:
            return None
        if fifo.capacity and position >= fifo.capacity:
            self.extend(lane, position - fifo.capacity)
        cycle = fifo.write_cycle(position)
        if cycle is None:
            return None
        return -(-(cycle * CORE - self.tick_phase) // TX) + self.timing.tx_crossing

    def extend(self, lane, upto):
        """Pull and lookahead write cycles of a lane's entries up to upto, as far as known."""
        pulls, writes, pops = self.pulls[lane], self.writes[lane], self.pops[lane]
        while len(writes) <= upto:
            position = len(writes)
            if len(pulls) == position:
                arrived = self.arrival(lane, position)
                if arrived is None or len(writes) != position:
                    return
                # the pull register takes the head in the cycle it hands its entry on
                pull = max(arrived, writes[-1] if writes else 1)
                pulls.append(pull)
                self.fifos[lane].reads.append(self.tick(pull))
            if position >= LOOKAHEAD:
                freed = pops.get(position - LOOKAHEAD)
                if freed is None:
                    return
                # an entry read without a link slot frees its slot a cycle late
                if self.kinds[lane].get(position - LOOKAHEAD) == "end":
                    freed += 2
            else:
                freed = 0
            writes.append(max(pulls[position] + 1, freed))

    def slot_write(self, lane, position):
        self.extend(lane, position)
        writes = self.writes[lane]
        return writes[position] if position < len(writes) else None

    def head_ready(self, lane):
        """Earliest decision cycle for the lane's next segment, after popping symbol ends."""
        queue = self.queues[lane]
        while self.heads[lane] < len(queue):
            entry = queue[self.heads[lane]]
            if entry[0] == "segment":
                break
            written = self.slot_write(lane, entry[3])
            if written is None:
                return None
            popped = max(self.last_pop[lane] + 1, written + 1)
            self.pops[lane][entry[3]] = popped
            self.last_pop[lane] = popped
            self.inspect[lane] = popped
            self.heads[lane] += 1
        else:
            return None

        first, last = entry[3], entry[4]
        arrived = self.arrival(lane, last)
        if arrived is None:
            return None
        if not entry[5]:
            return max(self.granted[lane] + 2, arrived + 2) + 3

        # whole on write when the slack seen two cycles earlier covers the segment
        written = self.slot_write(lane, first)
        if written is None:
            return None
        earlier = self.writes[lane][first - 1] if first else -10
        needed = last + (0 if earlier == written - 1 else 1)
        covering = self.arrival(lane, needed)
        if covering is not None and covering <= written - 3:
            seen = written
        else:
            seen = max(written + 1, arrived + 2)
        return max(seen, self.inspect[lane]) + 3

    def run(self):
        self.heads = [0] * LANES
        self.pulls = [[] for _ in range(LANES)]
        self.writes = [[] for _ in range(LANES)]
        self.pops = [{} for _ in range(LANES)]
        self.kinds = [{e[3]: "end" for e in q if e[0] == "end"} for q in self.queues]
        self.last_pop = [-10] * LANES
        self.granted = [-10] * LANES
        self.inspect = [-10] * LANES
        deficit = [0] * LANES
        turn = 0
        cycle = 0
        self.grants = []

        while True:
            ready_at = [self.head_ready(lane) for lane in range(LANES)]
            if all(self.heads[k] == len(self.queues[k]) for k in range(LANES)):
                break
            eligible = [at is not None and at <= cycle for at in ready_at]
            if not any(eligible):
                waits = [at for at in ready_at if at is not None]
                assert waits, "output fifos blocked with the link idle"
                cycle = min(waits)
                continue
            heads = [self.queues[k][self.heads[k]] if eligible[k] else None for k in range(LANES)]

            # oldest symbol first, then deficit round-robin in words
            oldest_symbol = min(heads[k][1] for k in range(LANES) if eligible[k])
            oldest = [eligible[k] and heads[k][1] == oldest_symbol for k in range(LANES)]
            cost = [heads[k][4] - heads[k][3] + 2 if eligible[k] else 0 for k in range(LANES)]
            if oldest[turn] and deficit[turn] >= cost[turn]:
                grant = turn
                deficit[turn] -= cost[turn]
            else:
                grant = next((turn + step) % LANES for step in range(1, LANES + 1)
                             if oldest[(turn + step) % LANES])
                if not eligible[turn]:
                    deficit[turn] = 0
                deficit[grant] = min(deficit[grant], self.quantum) + self.quantum - cost[grant]
                turn = grant

            # segment header on the next free slot, then the words
            entry = heads[grant]
            self.heads[grant] += 1
            self.grants.append((cycle, grant, entry[4] - entry[3] + 1))
            slot = cycle + 1
            while self.is_sync(slot):
                slot += 1
            for position in range(entry[3], entry[4] + 1):
                slot += 1
                while self.is_sync(slot):
                    slot += 1
                self.pops[grant][position] = slot
            self.last_pop[grant] = slot
            self.granted[grant] = cycle
            self.inspect[grant] = cycle + 1
            entry[2].last_slot = slot

            # the next decision is on the last word, and never within three cycles of a grant
            cycle = max(slot, cycle + 4)

        for lane in range(LANES):
            self.extend(lane, self.fifos[lane].words - 1)

    def pin_tick(self, slot):
        return (slot + 1 + self.timing.tx_pipeline) * TX + self.tick_phase


# whole sequence

@dataclass
class Result:
    latency_us: list
    worst_us: float
    worst_symbol: int
    engine_load: int
    engine_busy: float
    link_words: int
    input_buffer: int
    work_memory: int
    symbol_buffer: int
    output_fifo: int
    lanes: dict
    transmitter: object = None


def peak_overlap(intervals):
    events = []
    for start, end, amount in intervals:
        events.append((start, amount))
        events.append((end, -amount))
    events.sort(key=lambda e: (e[0], e[1]))
    level = peak = 0
    for _, amount in events:
        level += amount
        peak = max(peak, level)
    return peak


def input_holds(users, timing):
    """Input buffer space per user, from its open until the space is returned."""
    if not timing.input_ring:
        return [(u.open_cycle, u.first_pass_end, u.size) for u in users]

    # a ring returns space in open order, so a user waits for every older allocation
    holds = []
    released = 0
    for user in sorted(users, key=lambda u: (u.open_cycle, u.stream, u.index)):
        released = max(released, user.first_pass_end)
        holds.append((user.open_cycle, released, user.size))
    return holds


def input_fifo_depth(sequence, lane, timing):
    writes = []
    for symbol, mixes in enumerate(sequence):
        frame = symbol * FRAME_WORDS
        stamp = frame + HEADER_CRC_WORD + timing.rx_pipeline + 1
        count = len(mixes[2 * lane]) + len(mixes[2 * lane + 1])
        writes.extend(stamp + i for i in range(count + 1))
        for stream in (2 * lane, 2 * lane + 1):
            for modulation, first, size in mixes[stream]:
                for subcarrier in range(first, first + size):
                    writes.append(frame + sample_word(subcarrier, stream) + timing.rx_pipeline + 1)
                marker = frame + crc_word(first + size - 1) + timing.rx_pipeline + timing.verdict_delay + 1
                writes.append(marker)
    writes = np.sort(np.array(writes, dtype=np.int64))
    index = np.arange(len(writes))

    # one record per rx cycle is written, one per core cycle is read
    writes = index + np.maximum.accumulate(writes - index)
    visible = -(-(writes * RX) // CORE) + timing.rx_crossing
    reads = index + np.maximum.accumulate(visible - index)
    level = index + 1 - np.searchsorted(reads * CORE, writes * RX, side="right")
    return int(level.max()) if len(level) else 0


def simulate(sequence, timing, sync_phase=0, tick_phase=0):
    symbols = len(sequence)
    for mixes in sequence:
        for mix in mixes:
            check_stream(mix)

    fifos = []
    lane_stats = {}
    all_users = []
    busy_total = 0
    for lane in range(LANES):
        users = lane_users(sequence, lane, timing)
        busy_total += run_engine(users, timing)
        symbol_start = [core_cycle((s * FRAME_WORDS + HEADER_CRC_WORD + timing.rx_pipeline + 2) * RX)
                        + timing.rx_crossing + timing.record_stage for s in range(symbols)]
        fifos.append(OutputFifo(users, symbols, symbol_start, timing, timing.output_fifo))
        all_users.extend(users)
        lane_stats[lane] = {}

    transmitter = Transmitter(fifos, timing, sync_phase, tick_phase)
    transmitter.run()

    for lane in range(LANES):
        users = [u for u in all_users if u.stream // 2 == lane]
        fifo = fifos[lane]
        assert len(fifo.writes) == fifo.words and len(fifo.reads) == fifo.words

        # buffers, held from first sample or end marker until released
        stats = lane_stats[lane]
        stats["input_buffer"] = peak_overlap(input_holds(users, timing))
        stats["work_memory"] = peak_overlap([(u.start, u.finish, u.size) for u in users])
        stats["symbol_buffer"] = peak_overlap([(u.close_cycle, u.demap_end, u.size) for u in users])

        # output fifo level in entries, seen from the write side
        written = np.array(fifo.writes, dtype=np.int64) * CORE
        read = np.sort(np.array(fifo.reads, dtype=np.int64))
        level = np.arange(1, len(written) + 1) - np.searchsorted(read, written, side="right")
        stats["output_fifo"] = int(level.max()) if len(level) else 0

    # latency from the last sample on the input pins to the last packet word on the output pins
    latency = []
    for symbol in range(symbols):
        members = [u for u in all_users if u.symbol == symbol]
        if not members:
            latency.append(0.0)
            continue
        reference = (symbol * FRAME_WORDS + LAST_SAMPLE_WORD + 1) * RX
        end = max(transmitter.pin_tick(u.last_slot) for u in members)
        latency.append((end - reference) / TICKS_PER_US)

    load = 0
    words = 0
    for symbol, mixes in enumerate(sequence):
        for lane in range(LANES):
            load = max(load, sum(engine_cycles(s) for st in (2 * lane, 2 * lane + 1)
                                 for _, _, s in mixes[st]))
        words = max(words, sum(link_words(m, s) for mix in mixes for m, _, s in mix))

    worst = max(latency)
    span = symbols * CORE_CYCLES_PER_SYMBOL
    return Result(latency, worst, latency.index(worst), load, busy_total / (LANES * span), words,
                  max(v["input_buffer"] for v in lane_stats.values()),
                  max(v["work_memory"] for v in lane_stats.values()),
                  max(v["symbol_buffer"] for v in lane_stats.values()),
                  max(v["output_fifo"] for v in lane_stats.values()),
                  lane_stats, transmitter)


def cross_check(sequence, timing):
    """Compare the link arbitration with the transmitter model in model/link_out.py."""
    from model import link_out

    result = simulate(sequence, timing)
    transmitter = result.transmitter
    entries = [[] for _ in range(LANES)]
    arrivals = [[] for _ in range(LANES)]
    for lane, fifo in enumerate(transmitter.fifos):
        for item, first in zip(fifo.items, fifo.first_word):
            if item[0] == "end":
                words = [link_out.symbol_end_entry(item[1])]
            else:
                user = item[1]
                n = llr_words(user.modulation, user.size)
                words = link_out.packet_entries(link_out.make_packet(
                    user.stream, user.index, user.symbol, user.modulation, user.size // 12,
                    link_out.GOOD, 0, [0] * n))
            for offset, word in enumerate(words):
                cycle = fifo.writes[first + offset]
                arrivals[lane].append(-(-(cycle * CORE - transmitter.tick_phase) // TX)
                                      + timing.tx_crossing)
                entries[lane].append(word)
    reference = link_out.transmit(entries, arrivals, trace=True)
    mismatches = [(a, b) for a, b in zip(transmitter.grants, reference.grants) if tuple(a) != tuple(b)]
    if len(transmitter.grants) != len(reference.grants):
        mismatches.append((len(transmitter.grants), len(reference.grants)))
    return mismatches, len(reference.grants)


# user mixes

def pack(sizes, modulation=2, first=0, gaps=None):
    mix = []
    for i, size in enumerate(sizes):
        if gaps:
            first += gaps[i]
        mix.append((modulation, first, size))
        first += size
    return mix


def at_end(sizes, modulation=2):
    return pack(sizes, modulation, SUBCARRIERS - sum(sizes))


def random_stream(rng, heavy=False):
    count = rng.choice([1, 1, 2, 2, 3, 4, 6, 8, 12, 16, 16]) if not heavy else rng.choice([1, 2, 2, 16, 16])
    budget = SUBCARRIERS
    sizes = []
    for i in range(count):
        room = budget - 12 * (count - i - 1)
        choices = [s for s in SIZES if s <= room]
        if not choices:
            break
        if i == count - 1 and rng.random() < 0.7:
            fits = [s for s in choices if s >= room - 60]
            size = rng.choice(fits or choices)
        else:
            size = rng.choice(choices[: max(1, len(choices) * (2 if heavy else 1) // 2)])
        sizes.append(size)
        budget -= size
    rng.shuffle(sizes)
    spare = SUBCARRIERS - sum(sizes)
    cuts = sorted(rng.randint(0, spare) for _ in range(len(sizes)))
    gaps = [cuts[0]] + [cuts[i] - cuts[i - 1] for i in range(1, len(cuts))] if cuts else []
    modulation = 2 if heavy or rng.random() < 0.5 else rng.choice([0, 1, 2])
    mix = pack(sizes, modulation, 0, gaps)
    if not heavy and rng.random() < 0.3:
        mix = [(rng.choice([0, 1, 2]), f, s) for _, f, s in mix]
    return mix


def random_symbol(rng, heavy=False):
    return [random_stream(rng, heavy) for _ in range(STREAMS)]


def named_cases(length):
    full = [[(2, 0, 1200)] for _ in range(STREAMS)]
    worst_engine = [pack([48, 1152]) for _ in range(STREAMS)]
    dr11_later = [pack([600, 600]) for _ in range(6)] + [pack([108] * 10 + [12] * 6)] * 2
    sixteen = [pack([72] * 15 + [120])] * STREAMS

    # the 864 is still in its passes when the next symbol's users open, so 324 + 1200 wait
    held = [pack([12, 864, 324]), [(2, 0, 1200)]] * LANES

    # the 648 waits behind the previous symbol's second 1152 and then holds back 1152 + 540
    late = [pack([648, 540], first=12), pack([1152, 48])] * LANES

    # the large users of the two streams close at different times
    orders = [pack(SPLIT_ORDERS[0]), pack(SPLIT_ORDERS[1])] * LANES
    cases = {
        "DR8 full load, one 1200 per stream, 64QAM": [full] * length,
        "DR8 full load, QPSK": [[[(0, 0, 1200)]] * STREAMS] * length,
        "DR11, 1200 then 600+600 and 10x108+6x12": [full] + [dr11_later] * (length - 1),
        "worst engine load, 48 + 1152 per stream": [worst_engine] * length,
        "worst link load, 10x12 + 5x108 + 540": [[pack([12] * 10 + [108] * 5 + [540])] * STREAMS] * length,
        "worst pass latency, 12 + 4x216 + 324": [[pack([12] + [216] * 4 + [324])] * STREAMS] * length,
        "16 users at 64QAM, 15x72 + 120": [sixteen] * length,
        "16 users at 64QAM, 15x12 + 960": [[pack([12] * 15 + [960])] * STREAMS] * length,
        "16 users at 64QAM, 10x108 + 6x12": [[pack([108] * 10 + [12] * 6)] * STREAMS] * length,
        "16 users at 64QAM, 12x96 + 4x12": [[pack([96] * 12 + [12] * 4)] * STREAMS] * length,
        "full load after 16-user symbols": [sixteen] * (length // 2) + [full] * (length - length // 2),
        "alternating 1200 and 48 + 1152": [full if s % 2 else worst_engine for s in range(length)],
        "alternating 48 + 1152 and 1152 + 48": [[pack([1152, 48])] * STREAMS if s % 2 else worst_engine
                                                for s in range(length)],
        "alternating 1200 and 12 + 864 + 324 with 1200": [full if s % 2 else held for s in range(length)],
        "alternating 48 + 1152 and 648 + 540 with 1152 + 48": [late if s % 2 else worst_engine
                                                               for s in range(length)],
        "14x24 + 216 + 648 in two orders": [orders] * length,
    }
    return cases


def mutate(rng, sequence):
    sequence = [list(map(list, mixes)) for mixes in sequence]
    symbol = rng.randrange(len(sequence))
    choice = rng.random()
    if choice < 0.35:
        stream = rng.randrange(STREAMS)
        sequence[symbol][stream] = random_stream(rng, heavy=rng.random() < 0.6)
    elif choice < 0.5:
        lane = rng.randrange(LANES)
        stream = rng.choice([2 * lane, 2 * lane + 1])
        sequence[symbol][stream] = rng.choice([
            at_end([1152, 48][::rng.choice([1, -1])]), [(2, 0, 1200)], pack([72] * 15 + [120]),
            pack([108] * 10 + [12] * 6), at_end([1080]), at_end([972]), at_end([1152]),
            pack([12] * 15 + [960]), pack([600, 600]), pack([216] * 5 + [120]),
            pack([144] * 8 + [48]), at_end([648, 540]), at_end([864, 324])])
    elif choice < 0.65:
        other = rng.randrange(len(sequence))
        sequence[symbol] = [list(m) for m in sequence[other]]
    elif choice < 0.8:
        stream = rng.randrange(STREAMS)
        sequence[symbol][stream] = [(2, f, s) for _, f, s in sequence[symbol][stream]]
    else:
        sequence[symbol] = random_symbol(rng, heavy=rng.random() < 0.7)
    return sequence


def describe(mixes):
    parts = []
    for stream, mix in enumerate(mixes):
        text = " ".join(f"{NAMES[m]}@{f}:{s}" for m, f, s in mix) or "-"
        parts.append(f"s{stream} {text}")
    return "; ".join(parts)


def evaluate(sequence, timing, rng):
    return simulate(sequence, timing, sync_phase=rng.randrange(SYNC_INTERVAL), tick_phase=rng.randrange(3))


OBJECTIVES = ("worst_us", "input_buffer", "work_memory", "symbol_buffer", "output_fifo")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Search user mixes for the worst latency and buffer depths.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=8)
    parser.add_argument("--random", type=int, default=300, help="random sequences")
    parser.add_argument("--climb", type=int, default=120, help="mutation steps per objective")
    parser.add_argument("--pass-extra", type=int, default=Timing.pass_extra,
                        help="cycles added to the latency of every pass")
    parser.add_argument("--divider-latency", type=int, default=Timing.divider_latency)
    parser.add_argument("--divider-serial", action="store_true",
                        help="run the divider in series with the demapper instead of ahead of it")
    parser.add_argument("--demapper-latency", type=int, default=Timing.demapper_latency)
    parser.add_argument("--output-fifo", type=int, default=Timing.output_fifo,
                        help="output fifo entries per lane, 0 for unbounded")
    parser.add_argument("--work-users", type=int, default=Timing.work_users,
                        help="users the work memory can hold, 0 for no limit")
    parser.add_argument("--input-pool", action="store_true",
                        help="return input buffer space at once instead of in open order")
    parser.add_argument("--readout-order", choices=("interleave", "ready", "admission"),
                        default=Timing.readout_order,
                        help="read out both groups beat by beat, one complete user at a time, "
                             "or strictly in admission order")
    parser.add_argument("--orders", type=int, default=20, help="random per-stream orders of each candidate mix")
    parser.add_argument("--mixed", type=int, default=60, help="random pairs of stream mixes")
    parser.add_argument("--order-climb", type=int, default=100, help="swap steps from the worst order")
    parser.add_argument("--sustained-only", action="store_true",
                        help="run only the search for the sustained engine time")
    parser.add_argument("--limit-us", type=float, default=LIMIT_US)
    parser.add_argument("--input-buffer", type=int, default=6144)
    parser.add_argument("--work-memory", type=int, default=4096)
    parser.add_argument("--symbol-buffer", type=int, default=6144)
    parser.add_argument("--json", help="write the results here")
    args = parser.parse_args(argv)
    if args.symbols < 6:
        parser.error("sequences must be at least six symbols long")

    timing = Timing(pass_extra=args.pass_extra, divider_latency=args.divider_latency,
                    divider_serial=args.divider_serial, demapper_latency=args.demapper_latency,
                    output_fifo=args.output_fifo, work_users=args.work_users,
                    input_ring=not args.input_pool, readout_order=args.readout_order)
    rng = random.Random(args.seed)
    began = time.time()

    # sustained engine time over per-stream orders
    ranked, searched = sustained_engine_time(timing, random.Random(args.seed), args.orders, args.mixed,
                                             args.order_climb)
    sustained, sustained_name, sustained_first, sustained_second = ranked[0]
    split = next(r for r in ranked if r[2] == SPLIT_ORDERS[0] and r[3] == SPLIT_ORDERS[1])
    print(f"sustained engine time per lane {sustained} cycles of {CORE_CYCLES_PER_SYMBOL} "
          f"({searched} order pairs, worst from {sustained_name}: "
          f"{' '.join(map(str, sustained_first))} | {' '.join(map(str, sustained_second))})")
    print(f"the split orders of 14x24 + 216 + 648 need {split[0]} cycles")
    for value, name, first, second in ranked[:8]:
        print(f"  {value:5} {name:14} {' '.join(map(str, first))} | {' '.join(map(str, second))}")
    sustained_record = {
        "cycles": sustained,
        "order_pairs": searched,
        "split_orders": split[0],
        "worst": [{"cycles": v, "found_by": n, "streams": [f, s]} for v, n, f, s in ranked[:10]],
    }
    if args.sustained_only:
        if args.json:
            with open(args.json, "w") as handle:
                json.dump({"generator": "tools/latency_model.py",
                           "command": "python3 tools/latency_model.py " + " ".join(
                               argv if argv is not None else sys.argv[1:]),
                           "timing": asdict(timing), "seconds": round(time.time() - began, 1),
                           "sustained_engine_time": sustained_record}, handle, indent=1)
                handle.write("\n")
        if sustained > CORE_CYCLES_PER_SYMBOL:
            print(f"FAIL sustained engine time {sustained} over {CORE_CYCLES_PER_SYMBOL} cycles")
            return 1
        print("PASS")
        return 0

    records = []

    # named cases at several sync and clock phases
    for name, sequence in named_cases(args.symbols).items():
        results = [simulate(sequence, timing, sync_phase=phase, tick_phase=phase % 3)
                   for phase in range(0, SYNC_INTERVAL, 256)]
        records.append({"name": name, "sequence": sequence,
                        "result": max(results, key=lambda r: r.worst_us)})

    # random sequences
    for i in range(args.random):
        sequence = [random_symbol(rng, heavy=rng.random() < 0.5) for _ in range(args.symbols)]
        records.append({"name": f"random {i}", "sequence": sequence,
                        "result": evaluate(sequence, timing, rng)})

    # adversarial hill climb per objective, from the worst sequence so far
    for objective in OBJECTIVES:
        start = max(records, key=lambda r: getattr(r["result"], objective))
        sequence, best = start["sequence"], start["result"]
        for _ in range(args.climb):
            candidate = mutate(rng, sequence)
            result = evaluate(candidate, timing, rng)
            if getattr(result, objective) >= getattr(best, objective):
                sequence, best = candidate, result
        records.append({"name": f"search for {objective.replace('_', ' ')}", "sequence": sequence,
                        "result": best})

    # link arbitration against the transmitter model, and backlog growth on repeated symbols
    mismatches = 0
    growing = []
    named = len(named_cases(args.symbols))
    for record in records[:named] + records[-len(OBJECTIVES):]:
        mismatches += len(cross_check(record["sequence"], timing)[0])
    for record in records[:named]:
        latency = record["result"].latency_us
        if latency[-1] - latency[-3] > 0.5:
            growing.append(record["name"])

    worst_link, link_sizes = stream_worst(lambda size: link_words(2, size))
    demapper_value, demapper_sizes = max(
        stream_worst(lambda size: demapper_cycles(size, timing, modulation)) for modulation in BITS)
    demapper_time = 2 * demapper_value + SYMBOL_END_CYCLES

    keys = ("worst_us", "engine_load", "link_words") + OBJECTIVES[1:]
    peaks = {k: max(getattr(r["result"], k) for r in records) for k in keys}
    shown = [r for r in records if not r["name"].startswith("random")]
    for key in keys:
        top = max(records, key=lambda r: getattr(r["result"], key))
        if top not in shown:
            shown.append(top)

    cases = []
    for record in shown:
        result = record["result"]
        input_fifo = max(input_fifo_depth(record["sequence"], lane, timing) for lane in range(LANES))
        cases.append({
            "name": record["name"],
            "worst_us": round(result.worst_us, 2),
            "worst_symbol": result.worst_symbol,
            "latency_us": [round(v, 2) for v in result.latency_us],
            "engine_load": result.engine_load,
            "engine_busy": round(result.engine_busy, 3),
            "link_words": result.link_words,
            "input_buffer": result.input_buffer,
            "work_memory": result.work_memory,
            "symbol_buffer": result.symbol_buffer,
            "input_fifo": input_fifo,
            "output_fifo": result.output_fifo,
            "sequence": [describe(m) for m in record["sequence"]],
        })
    peaks["input_fifo"] = max(c["input_fifo"] for c in cases)
    peaks["worst_us"] = round(peaks["worst_us"], 2)

    summary = {
        "generator": "tools/latency_model.py",
        "command": "python3 tools/latency_model.py " + " ".join(argv if argv is not None else sys.argv[1:]),
        "timing": asdict(timing),
        "sequences": len(records),
        "symbols": args.symbols,
        "seconds": round(time.time() - began, 1),
        "arbitration_mismatches": mismatches,
        "growing_backlog": growing,
        "peaks": peaks,
        "sustained_engine_time": sustained_record,
        "demapper_time": {"cycles": demapper_time, "stream_sizes": list(demapper_sizes)},
        "worst_link_load": {"words": STREAMS * worst_link, "stream_sizes": list(link_sizes)},
        "cases": cases,
    }

    print(f"{len(records)} sequences of {args.symbols} symbols in {summary['seconds']} s, "
          f"pass latency +{timing.pass_extra}, "
          f"divider {timing.divider_latency}{' in series' if timing.divider_serial else ''}, "
          f"output fifo {timing.output_fifo}")
    print(f"{'case':48} {'us':>6} {'load':>5} {'words':>5} {'inbuf':>5} {'work':>5} "
          f"{'symbuf':>6} {'infifo':>6} {'outfifo':>7}")
    for c in cases:
        print(f"{c['name'][:48]:48} {c['worst_us']:6.2f} {c['engine_load']:5} {c['link_words']:5} "
              f"{c['input_buffer']:5} {c['work_memory']:5} {c['symbol_buffer']:6} "
              f"{c['input_fifo']:6} {c['output_fifo']:7}")
    print("peaks: " + ", ".join(f"{k} {v}" for k, v in peaks.items()))
    print(f"arbitration mismatches against model/link_out.py: {mismatches}")
    print(f"sustained engine time per lane {sustained} cycles of {CORE_CYCLES_PER_SYMBOL} "
          f"({' '.join(map(str, sustained_first))} | {' '.join(map(str, sustained_second))})")
    print(f"demapper time per lane {demapper_time} cycles of {CORE_CYCLES_PER_SYMBOL} "
          f"(two streams of {' '.join(map(str, demapper_sizes))})")
    print(f"worst link load {STREAMS * worst_link} words per symbol "
          f"(eight streams of {' '.join(map(str, link_sizes))} at 64QAM)")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)
            handle.write("\n")

    failures = []
    if mismatches:
        failures.append(f"{mismatches} grants differ from the transmitter model")
    for name in growing:
        failures.append(f"backlog grows from symbol to symbol in {name}")
    if peaks["worst_us"] > args.limit_us:
        failures.append(f"latency {peaks['worst_us']} us over {args.limit_us} us")
    if sustained > CORE_CYCLES_PER_SYMBOL:
        failures.append(f"sustained engine time {sustained} over {CORE_CYCLES_PER_SYMBOL} cycles")
    if demapper_time > CORE_CYCLES_PER_SYMBOL:
        failures.append(f"demapper time {demapper_time} over {CORE_CYCLES_PER_SYMBOL} cycles")
    if peaks["engine_load"] > CORE_CYCLES_PER_SYMBOL:
        failures.append(f"engine load {peaks['engine_load']} over {CORE_CYCLES_PER_SYMBOL} cycles")
    for key, limit in (("input_buffer", args.input_buffer), ("work_memory", args.work_memory),
                       ("symbol_buffer", args.symbol_buffer)):
        if peaks[key] > limit:
            failures.append(f"{key.replace('_', ' ')} {peaks[key]} over {limit} samples")
    for failure in failures:
        print("FAIL " + failure)
    if not failures:
        print("PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
