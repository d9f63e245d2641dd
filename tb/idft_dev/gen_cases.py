#!/usr/bin/env python3
"""Write an event list and the expected results for the development bench."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import idft  # noqa: E402


def samples(rng, size, style):
    if style == "full":
        return rng.integers(-32768, 32768, size), rng.integers(-32768, 32768, size)
    sym = (rng.choice([-1, 1], size) + 1j * rng.choice([-1, 1], size)) / np.sqrt(2)
    x = np.fft.fft(sym) / np.sqrt(size) * 8192 + (rng.standard_normal(size) + 1j * rng.standard_normal(size)) * 400
    return (np.clip(np.round(x.real), -32768, 32767).astype(np.int64),
            np.clip(np.round(x.imag), -32768, 32767).astype(np.int64))


def pack(sizes):
    """Symbols of at most 1,200 subcarriers per stream, filled first fit."""
    symbols = []
    for m in sizes:
        for symbol in symbols:
            for stream in symbol:
                if sum(u[0] for u in stream) + m <= 1200:
                    stream.append((m, True))
                    break
            else:
                continue
            break
        else:
            symbols.append([[(m, True)], []])
    return symbols


def scenario(name, rng):
    """Symbols, each a pair of stream user lists of (size, keep)."""
    if name == "all":
        sizes = list(idft.SIZES)
        rng.shuffle(sizes)
        return pack(sizes)
    if name == "mixed":
        symbol = []
        for stream in range(2):
            row = []
            total = 0
            while True:
                m = int(rng.choice(idft.SIZES[:12]))
                if total + m > 1200:
                    break
                row.append((m, bool(rng.random() > 0.15)))
                total += m
            symbol.append(row)
        return [symbol]
    if name == "worst":
        return [[[(1152, True), (48, True)], [(1152, True), (48, True)]]]
    if name == "random":
        symbol = []
        for stream in range(2):
            row = []
            total = 0
            for _ in range(int(rng.integers(1, 17))):
                m = int(rng.choice(idft.SIZES))
                if total + m > 1200:
                    continue
                row.append((m, bool(rng.random() > 0.1)))
                total += m
            symbol.append(row)
        return [symbol]
    if name == "many":
        return [[[(72, True)] * 16, [(72, True)] * 16]]
    if name.startswith("lone"):
        return [[[(int(name[4:]), True)], []]]
    if name == "full":
        return [[[(1200, True)], [(1200, True)]]]
    raise ValueError(name)


# link pacing as on the input link: 150 MHz words, 90 MHz core, 8 streams per block row
FRAME_CYCLES = 4320
PAYLOAD_START = 110
BLOCK_WORDS = 129
BLOCK_SUBCARRIERS = 24
# an accepted open takes two bench cycles, one shown and one waiting for the
# answer, and a close right behind another waits a cycle
OPEN_CYCLES = 2
CLOSE_BEHIND_CLOSE = 2


def word_cycle(word, period=FRAME_CYCLES):
    return -(-(word + 1) * 3 * period // (5 * FRAME_CYCLES))


def sample_cycle(subcarrier, stream, period=FRAME_CYCLES):
    block, n = divmod(subcarrier, BLOCK_SUBCARRIERS)
    n = 8 * n + stream
    return word_cycle(PAYLOAD_START + BLOCK_WORDS * block + 2 * (n // 3) + (n % 3 > 0), period)


def placed(sizes, first=0):
    users = []
    for size in sizes:
        users.append((first, size))
        first += size
    return users


# two streams whose large users close apart: fourteen users of 24, one of 216 and
# one of 648 in two orders, and fourteen of 24 and one of 864
ORDERS = {
    "orders": ([24, 24, 24, 216, 24, 24, 24, 24, 648] + [24] * 7, [24, 24, 648] + [24] * 11 + [216, 24]),
    "orders864": ([864] + [24] * 14, [24] * 6 + [864] + [24] * 8),
}


def link_plans(name, count, streams=None):
    """Symbols of a lane as (first subcarrier, size) lists for its two streams."""
    if name in ORDERS:
        first, second = streams or ORDERS[name]
        return [[placed(first), placed(second)]] * count
    full = [placed([1200]), placed([1200])]
    worst = [placed([48, 1152]), placed([48, 1152])]
    if name == "held":
        held = [placed([12, 864, 324]), placed([1200])]
        return [full if s % 2 else held for s in range(count)]
    if name == "late":
        late = [placed([648, 540], first=12), placed([1152, 48])]
        return [late if s % 2 else worst for s in range(count)]
    if name == "worstlink":
        return [worst] * count
    raise ValueError(name)


def link_events(name, count, rng, streams=None, period=FRAME_CYCLES):
    """Events at the pace of the link, end markers after the CRC of the user's last block."""
    timed = []
    expect = []
    tag = 0
    for index, plan in enumerate(link_plans(name, count, streams)):
        start = period * index
        owner = {}
        data = []
        for stream in range(2):
            data.append([samples(rng, size, "dft") for _, size in plan[stream]])
            for u, (first, size) in enumerate(plan[stream]):
                for subcarrier in range(first, first + size):
                    owner[(stream, subcarrier)] = u
        pending = []
        for subcarrier in range(1200):
            for stream in range(2):
                u = owner.get((stream, subcarrier))
                if u is None:
                    continue
                first, size = plan[stream][u]
                i, q = data[stream][u]
                at = start + sample_cycle(subcarrier, stream, period)
                if subcarrier == first:
                    timed.append((at, "O %d %d" % (stream, size // 12)))
                k = subcarrier - first
                timed.append((at, "S %d %08x" % (stream, ((int(i[k]) & 0xFFFF) << 16) | (int(q[k]) & 0xFFFF))))
                if subcarrier == first + size - 1:
                    pending.append((stream, u))
            if subcarrier % BLOCK_SUBCARRIERS == BLOCK_SUBCARRIERS - 1:
                block = subcarrier // BLOCK_SUBCARRIERS
                at = start + word_cycle(PAYLOAD_START + BLOCK_WORDS * block + BLOCK_WORDS - 1, period)
                for stream, u in pending:
                    first, size = plan[stream][u]
                    i, q = data[stream][u]
                    timed.append((at, "C %d 1 %d %d" % (stream, tag % 64, index)))
                    yr, yi = idft.transform(i, q, size)
                    expect.append("U %d %d %d" % (tag % 64, size, index))
                    expect.extend("%d %d" % (a, b) for a, b in zip(yr, yi))
                    tag += 1
                pending = []
    events = []
    now = 0
    for at, text in timed:
        if at > now:
            events.append("W %d" % (at - now))
            now = at
        behind = text.startswith("C") and events and events[-1].startswith("C")
        events.append(text)
        now += OPEN_CYCLES if text.startswith("O") else CLOSE_BEHIND_CLOSE if behind else 1
    return events, expect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scenario", default="all")
    parser.add_argument("--symbols", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--streams", help="sizes of the two streams in order, as 24,648,... 24,216,...")
    parser.add_argument("--period", type=int, default=FRAME_CYCLES,
                        help="core_clk cycles per symbol, the frame scaled to fit")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    if args.scenario in ("held", "late", "worstlink") or args.scenario in ORDERS:
        streams = None
        if args.streams:
            streams = [[int(m) for m in part.split(",")] for part in args.streams.split()]
        events, expect = link_events(args.scenario, args.symbols, rng, streams, args.period)
        write(args.out, events, expect)
        return
    events = []
    expect = []
    tag = 0
    symbols = []
    for _ in range(args.symbols):
        symbols.extend(scenario(args.scenario, rng))
    now = 0
    for number, streams in enumerate(symbols):
        symbol_start = now
        step = 0
        queues = []
        for stream, users in enumerate(streams):
            queue = []
            for size, keep in users:
                style = "full" if rng.random() < 0.3 else "dft"
                i, q = samples(rng, size, style)
                queue.append((size, keep, tag % 64, i, q))
                tag += 1
            queues.append(queue)
        # two streams interleaved sample by sample, each user closed a few samples after its end
        cursor = [[0, 0, -1] for _ in range(2)]
        pending = [[] for _ in range(2)]
        closes = []
        while any(c[0] < len(queues[s]) for s, c in enumerate(cursor)) or any(pending):
            # one subcarrier of both streams every 3.25 cycles, as on a full link
            step += 1
            due = symbol_start + int(step * 3.25)
            if due > now:
                events.append("W %d" % (due - now))
                now = due
            for s in range(2):
                user, index, _ = cursor[s]
                if user < len(queues[s]):
                    size, keep, t, i, q = queues[s][user]
                    if index == 0:
                        events.append("O %d %d" % (s, size // 12))
                        now += OPEN_CYCLES
                    events.append("S %d %08x" % (s, ((int(i[index]) & 0xFFFF) << 16) | (int(q[index]) & 0xFFFF)))
                    now += 1
                    cursor[s][1] += 1
                    if cursor[s][1] == size:
                        pending[s].append([int(rng.integers(1, 30)), (size, keep, t, i, q)])
                        cursor[s] = [user + 1, 0, -1]
                for entry in pending[s]:
                    entry[0] -= 1
                while pending[s] and (pending[s][0][0] <= 0 or cursor[s][0] >= len(queues[s])):
                    size, keep, t, i, q = pending[s].pop(0)[1]
                    behind = events[-1].startswith("C")
                    events.append("C %d %d %d %d" % (s, int(keep), t, number))
                    now += CLOSE_BEHIND_CLOSE if behind else 1
                    if keep:
                        closes.append((t, size, i, q))
        for t, size, i, q in closes:
            yr, yi = idft.transform(i, q, size)
            expect.append("U %d %d %d" % (t, size, number))
            expect.extend("%d %d" % (a, b) for a, b in zip(yr, yi))
        if symbol_start + 4320 > now:
            events.append("W %d" % (symbol_start + 4320 - now))
            now = symbol_start + 4320
    write(args.out, events, expect)


def write(folder, events, expect):
    events = events + ["W 6000", "E 0"]
    with open(os.path.join(folder, "events.txt"), "w") as handle:
        handle.write("\n".join(events) + "\n")
    with open(os.path.join(folder, "expect.txt"), "w") as handle:
        handle.write("\n".join(expect + ["E 0 0 0"]) + "\n")


if __name__ == "__main__":
    main()
