#!/usr/bin/env python3
"""Development bench cases for rx_core."""

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

from model import frame as fr

KIND_NAMES = {0: "sample", 1: "start", 2: "entry", 3: "end", 4: "abort"}


def random_users(rng, max_users=16, small=False):
    sizes = sorted(fr.LEGAL_SIZES)
    users = []
    for _ in range(fr.STREAMS):
        listed = []
        target = int(rng.integers(0, max_users + 1))
        next_free = int(rng.integers(0, 40))
        while len(listed) < target:
            size = int(rng.choice(sizes[:6] if small else sizes[:20] if rng.random() < 0.8 else sizes))
            if next_free + size > fr.SUBCARRIERS:
                break
            listed.append((int(rng.integers(0, 3)), next_free, size))
            next_free += size + int(rng.integers(0, 30) if rng.random() < 0.5 else 0)
        users.append(listed)
    return users


def dense_small_users():
    """16 users of 12 per stream, back to back, so two users end in most blocks."""
    return [[(user % 3, 12 * user + (stream % 2), 12) for user in range(16)] for stream in range(fr.STREAMS)]


def verdict_users():
    """Users that end in, span and sit inside the blocks that the verdict case corrupts."""
    users = []
    for stream in range(fr.STREAMS):
        shift = 0 if stream % 2 == 0 else 24
        users.append([(0, shift, 48), (1, shift + 48, 96), (2, shift + 150, 12), (0, shift + 400, 600)])
    return users


def random_samples(rng):
    return rng.integers(-32768, 32768, size=(fr.STREAMS, fr.SUBCARRIERS, 2))


def illegal_header(rng, rule):
    """Header words 4 to 68 that break one rule, and the rule's name."""
    users = [[(0, 0, 48), (1, 60, 36), (2, 200, 120)] for _ in range(fr.STREAMS)]
    stream = int(rng.integers(0, fr.STREAMS))
    if rule == "overlap":
        users[stream][1] = (1, 40, 36)
    elif rule == "unsorted":
        users[stream] = [users[stream][1], users[stream][0], users[stream][2]]
    elif rule == "past_end":
        users[stream][2] = (2, 1100, 120)
    words = fr.header_words(int(rng.integers(0, 256)), users)
    entry_word = 1 + stream * 8
    if rule == "modulation":
        words[entry_word] |= np.uint64(3 << 46)
    elif rule == "reserved":
        words[entry_word] |= np.uint64(1 << 24)
    elif rule == "size":
        words[entry_word] = (words[entry_word] & ~np.uint64(0x7F << 28)) | np.uint64(7 << 28)
    elif rule == "count":
        words[0] = (words[0] & ~np.uint64(0x1F << (5 * stream))) | np.uint64(17 << (5 * stream))
    elif rule == "beyond_count":
        words[entry_word + 2] |= np.uint64(fr.pack_entry(0, 500, 12))
    return words


ILLEGAL_RULES = ("modulation", "reserved", "size", "count", "beyond_count", "overlap", "unsorted", "past_end")


def word_stream(frames, lead_idle, tail_idle):
    idle = np.uint64(fr.IDLE)
    return np.concatenate([np.full(lead_idle, idle, dtype=np.uint64)] + list(frames)
                          + [np.full(tail_idle, idle, dtype=np.uint64)])


def pair_nibbles(words, delays):
    """pair_bits of every cycle as 48-bit integers, each pair delayed by its own number of bit times."""
    bits = fr.frame_to_pair_bits(words)
    cycles = len(words)
    nibbles = np.zeros(cycles, dtype=np.uint64)
    for pair in range(fr.PAIRS):
        delay = delays[pair]
        prefix = ([0] if delay % 2 else []) + [1, 0] * (delay // 2)
        stream = np.concatenate([np.array(prefix, dtype=np.uint8), bits[pair]])[:4 * cycles]
        groups = stream.reshape(cycles, 4).astype(np.uint64)
        value = (groups[:, 0] << np.uint64(3)) | (groups[:, 1] << np.uint64(2)) | (groups[:, 2] << np.uint64(1)) | groups[:, 3]
        nibbles |= value << np.uint64(4 * pair)
    return nibbles


class Case:
    def __init__(self, name, words, delays, clip_level, sync_loss_limit=1, expected_events=None):
        self.name = name
        self.words = words
        self.delays = delays
        self.clip_level = clip_level
        self.sync_loss_limit = sync_loss_limit
        self.expected_events = expected_events or {}
        cycles = len(words)
        self.ready = np.full((cycles, 4), True)
        self.open = np.full((cycles, 4), True)
        self.closed_lanes = {}
        self.stalled_lanes = set()
        self.aborted_lanes = set()

    def write_stimulus(self, path):
        nibbles = pair_nibbles(self.words, self.delays)
        ready = (self.ready & self.open).astype(int) @ (1 << np.arange(4))
        opened = self.open.astype(int) @ (1 << np.arange(4))
        with open(path, "w") as out:
            for cycle in range(len(self.words)):
                out.write(f"{int(nibbles[cycle]):012x} {ready[cycle]:x} {opened[cycle]:x} "
                          f"{self.clip_level:x} {self.sync_loss_limit:x}\n")


def skew_delays(rng, spread=8):
    base = int(rng.integers(0, 4))
    delays = [base + int(rng.integers(0, spread + 1)) for _ in range(fr.PAIRS)]
    delays[int(rng.integers(0, fr.PAIRS))] = base
    delays[int(rng.integers(0, fr.PAIRS))] = base + spread
    return delays


def build_cases(seed):
    rng = np.random.default_rng(seed)
    cases = []

    # normal traffic, a corrupt block, bad headers, lost sync right after a good symbol, recovery
    frames = [
        fr.encode_frame(10, random_users(rng), random_samples(rng)),
        fr.encode_frame(11, random_users(rng), random_samples(rng), corrupt=[("block", 0), ("block", 17)]),
        fr.encode_frame(12, [], random_samples(rng), header=illegal_header(rng, "overlap")),
        fr.encode_frame(13, random_users(rng), random_samples(rng), corrupt=["header"]),
        fr.encode_frame(14, dense_small_users(), random_samples(rng), corrupt=[("block", 3)]),
        fr.encode_frame(15, random_users(rng), random_samples(rng), corrupt=["sync"]),
        fr.encode_frame(16, random_users(rng), random_samples(rng), corrupt=[("block", 3)]),
        fr.encode_frame(17, verdict_users(), random_samples(rng),
                        corrupt=[("block", 1), ("block", 3), ("block", 6), ("block", 7), ("block", 49)]),
        fr.encode_frame(18, random_users(rng, small=True), random_samples(rng)),
    ]
    words = word_stream(frames, int(rng.integers(20, 60)), 0)
    case = Case("traffic", words, skew_delays(rng), clip_level=9,
                expected_events={"symbol": 6, "header_error": 2, "crc_error": 9, "framing_loss": 1})
    # the core side stalls now and then, within the queue depth
    stall = rng.random(len(words)) < 0.3
    case.ready[stall, :] = False
    cases.append(case)

    # every header rule
    frames = [fr.encode_frame(20, random_users(rng), random_samples(rng))]
    for index, rule in enumerate(ILLEGAL_RULES):
        header = illegal_header(rng, rule)
        bad = fr.encode_frame(21 + index, [], random_samples(rng), header=header)
        accepted, reason = fr.check_header(bad)
        assert not accepted, rule
        frames.append(bad)
    frames.append(fr.encode_frame(40, random_users(rng), random_samples(rng)))
    words = word_stream(frames, 33, 0)
    cases.append(Case("header_rules", words, skew_delays(rng), clip_level=0,
                      expected_events={"symbol": 2, "header_error": len(ILLEGAL_RULES)}))

    # two misses needed for loss
    frames = [
        fr.encode_frame(50, random_users(rng), random_samples(rng)),
        fr.encode_frame(51, random_users(rng), random_samples(rng), corrupt=["sync"]),
        fr.encode_frame(52, random_users(rng), random_samples(rng), corrupt=["sync"]),
        fr.encode_frame(53, random_users(rng), random_samples(rng), corrupt=["sync"]),
        fr.encode_frame(54, random_users(rng), random_samples(rng)),
    ]
    words = word_stream(frames, 17, 0)
    cases.append(Case("loss_limit", words, skew_delays(rng), clip_level=15, sync_loss_limit=2,
                      expected_events={"symbol": 3, "framing_loss": 1}))

    # lane 2 stalls for a long time, lane 1 closes and reopens mid-symbol
    # lane 2 carries 16 users of 72 per stream, so end markers arrive while its queue is full
    many = [(user % 3, 72 * user, 72) for user in range(16)]
    users = [[(2, 0, 1200)]] * 4 + [many, many] + [[(2, 0, 1200)]] * 2
    frames = [fr.encode_frame(60 + n, users, random_samples(rng)) for n in range(3)]
    words = word_stream(frames, 25, 0)
    case = Case("backpressure", words, skew_delays(rng), clip_level=4,
                expected_events={"symbol": 3})
    case.ready[1000:4000, 2] = False
    case.open[3000:3100, 1] = False
    case.closed_lanes = {1: (3000, 3100)}
    case.stalled_lanes = {2}
    cases.append(case)

    # lane 1 stalls across two guards, so its reserve runs out and the symbol is aborted
    frames = [fr.encode_frame(70 + n, users[2:6] + users[:2] + users[6:], random_samples(rng)) for n in range(4)]
    words = word_stream(frames, 29, 0)
    case = Case("reserve", words, skew_delays(rng), clip_level=7, expected_events={"symbol": 4})
    case.ready[1000:16000, 1] = False
    case.aborted_lanes = {1}
    cases.append(case)
    return cases


def parse_records(path):
    lanes = [[] for _ in range(fr.LANES)]
    cycles = [[] for _ in range(fr.LANES)]
    for line in Path(path).read_text().split("\n"):
        if not line.strip():
            continue
        cycle, lane, value = line.split()
        lanes[int(lane)].append(int(value, 16))
        cycles[int(lane)].append(int(cycle))
    return lanes, cycles


def parse_events(path):
    events = []
    for line in Path(path).read_text().split("\n"):
        if line.strip():
            parts = line.split()
            events.append((int(parts[0]), parts[1], parts[2:]))
    return events


def describe(record):
    kind = record >> 33
    return f"{KIND_NAMES.get(kind, kind)} {record:09x}"


def first_difference(got, want):
    for index, (a, b) in enumerate(zip(got, want)):
        if a != b:
            return index
    return min(len(got), len(want)) if len(got) != len(want) else None


def match_dropping_samples(got, want):
    """Position in want after matching all of got with only sample records of want skipped, or None."""
    position = 0
    for record in got:
        while position < len(want) and want[position] != record:
            if want[position] >> 33 != fr.KIND_SAMPLE:
                return None
            position += 1
        if position == len(want):
            return None
        position += 1
    return position


def is_subsequence_dropping_samples(got, want):
    """got equals want with some sample records left out, nothing else."""
    position = match_dropping_samples(got, want)
    return position is not None and all(r >> 33 == fr.KIND_SAMPLE for r in want[position:])


def is_dropped_then_aborted(got, want):
    """Samples dropped, then an abort of the current symbol, then want again from a symbol start."""
    aborts = [i for i, r in enumerate(got) if r >> 33 == fr.KIND_ABORT]
    if not aborts:
        return False
    cut = aborts[0]
    position = match_dropping_samples(got[:cut], want)
    starts = [r for r in got[:cut] if r >> 33 == fr.KIND_START]
    if position is None or not starts or got[cut] != fr.abort_record((starts[-1] >> 24) & 0xFF):
        return False
    rest = got[cut + 1:]
    return any(want[j:] == rest for j in range(position, len(want)) if want[j] >> 33 == fr.KIND_START)


def check_case(case, records, record_cycles, events):
    failures = []
    expected = fr.split(case.words, case.clip_level, case.sync_loss_limit)
    stalled = case.stalled_lanes

    for lane in range(fr.LANES):
        got, want = records[lane], expected[lane]
        if lane in case.closed_lanes:
            close_cycle = case.closed_lanes[lane][0]
            before = sum(1 for c in record_cycles[lane] if c < close_cycle)
            if got[:before] != want[:before]:
                failures.append(f"lane {lane}: records before the close differ")
            rest = got[before:]
            starts = [i for i, r in enumerate(want) if r >> 33 == fr.KIND_START and i >= before]
            if not rest or not any(want[i:] == rest for i in starts):
                failures.append(f"lane {lane}: after reopening the records do not resume at a symbol start")
            continue
        if lane in case.aborted_lanes:
            if not is_dropped_then_aborted(got, want):
                failures.append(f"lane {lane}: a full queue did not end in an abort and a clean restart")
            continue
        if lane in stalled:
            if not is_subsequence_dropping_samples(got, want):
                failures.append(f"lane {lane}: stalled lane lost more than samples")
            elif len(got) == len(want):
                failures.append(f"lane {lane}: stall dropped nothing, the overflow path was not exercised")
            continue
        index = first_difference(got, want)
        if index is not None:
            failures.append(f"lane {lane}: record {index} of {len(want)} differs, got "
                            f"{describe(got[index]) if index < len(got) else 'nothing'}, want "
                            f"{describe(want[index]) if index < len(want) else 'nothing'}")

    counts = {}
    for _, name, _ in events:
        counts[name] = counts.get(name, 0) + 1
    model_events = fr.link_events(case.words, case.sync_loss_limit)
    for name in ("symbol", "header_error", "crc_error", "framing_loss"):
        want = case.expected_events.get(name, 0)
        if model_events[name] != want:
            failures.append(f"scenario: the model counts {model_events[name]} {name}, the case was built for {want}")
        if counts.get(name, 0) != model_events[name]:
            failures.append(f"event {name}: {counts.get(name, 0)} seen, {model_events[name]} expected")
    if counts.get("symbol_end", 0) != model_events["symbol"]:
        failures.append(f"symbol_end: {counts.get('symbol_end', 0)} seen")
    overflow_expected = bool(stalled or case.aborted_lanes)
    if bool(counts.get("overflow")) != overflow_expected:
        failures.append(f"overflow events: {counts.get('overflow', 0)}, expected {'some' if overflow_expected else 'none'}")
    return failures, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="simulator command, given +stimulus= and +out=")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", action="append")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for case in build_cases(args.seed):
        if args.case and case.name not in args.case:
            continue
        stimulus = work / f"{case.name}.stim"
        case.write_stimulus(stimulus)
        prefix = work / case.name
        run = subprocess.run(args.sim.split() + [f"+stimulus={stimulus}", f"+out={prefix}"],
                             capture_output=True, text=True)
        errors = [line for line in (run.stdout + run.stderr).split("\n") if line.startswith(("%Error", "ERROR"))
                  or "%Error" in line]
        if run.returncode != 0 or errors:
            print(run.stdout[-3000:], run.stderr[-3000:])
            print(f"FAIL {case.name}: simulator")
            failed += 1
            continue
        records, record_cycles = parse_records(f"{prefix}.records")
        events = parse_events(f"{prefix}.events")
        failures, expected = check_case(case, records, record_cycles, events)
        total = sum(len(lane) for lane in expected)
        if failures:
            failed += 1
            print(f"FAIL {case.name}")
            for failure in failures:
                print(f"  {failure}")
        else:
            kinds = {}
            for lane in expected:
                for record in lane:
                    name = KIND_NAMES[record >> 33]
                    kinds[name] = kinds.get(name, 0) + 1
            print(f"PASS {case.name}: {total} records ({', '.join(f'{v} {k}' for k, v in sorted(kinds.items()))})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
