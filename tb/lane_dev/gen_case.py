#!/usr/bin/env python3
"""Lane records, engine results and expected output FIFO entries for tb_lane."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import frame, lane, stimulus, top  # noqa: E402

EMPTY = []


def random_mix(rng, users, modulations=(0, 1, 2), sizes=None):
    sizes = sizes or [m for m in stimulus.LEGAL_SIZES if m <= 240]
    first, mix = 0, []
    for _ in range(users):
        size = int(rng.choice(sizes))
        gap = 12 * int(rng.integers(0, 2))
        if first + gap + size > 1200:
            break
        mix.append((int(rng.choice(modulations)), first + gap, size))
        first += gap + size
    return mix


def symbol_frame(rng, number, lane_mixes, corrupt=(), lane_index=0):
    mixes = [[] for _ in range(8)]
    mixes[2 * lane_index], mixes[2 * lane_index + 1] = lane_mixes
    other = (2 * lane_index + 2) % 8
    mixes[other] = [(0, 0, 96)]
    sinr = [[float(rng.uniform(-6, 45)) for _ in mix] for mix in mixes]
    symbol = stimulus.make_symbol(int(rng.integers(1 << 30)), mixes, sinr_db=sinr, number=number)
    return frame.encode_frame(number, mixes, symbol.samples, corrupt=corrupt)


def build(rng, lane_index):
    """Records of one lane across the directed symbols, and the clip level of each."""
    frames, clips = [], {}

    # every modulation and size range on both streams
    frames.append(symbol_frame(rng, 1, [[(0, 0, 48), (1, 48, 96), (2, 144, 240), (0, 384, 12),
                                         (2, 396, 600)],
                                        [(1, 0, 12), (2, 12, 1152), (0, 1164, 36)]],
                               lane_index=lane_index))
    clips[1] = 15

    # corrupt payload block in the middle of stream 0 users
    frames.append(symbol_frame(rng, 2, [random_mix(rng, 8), random_mix(rng, 6)],
                               corrupt=[("block", 4)], lane_index=lane_index))
    clips[2] = 7

    # a long user ahead of a short one on one stream, and sixteen short users on the other
    frames.append(symbol_frame(rng, 3, [[(2, 0, 1152), (1, 1152, 48)],
                                        [(k % 3, 12 * k, 12) for k in range(16)]],
                               lane_index=lane_index))
    clips[3] = 1

    # no users on this lane
    frames.append(symbol_frame(rng, 4, [EMPTY, EMPTY], lane_index=lane_index))
    clips[4] = 15

    frames.append(symbol_frame(rng, 5, [random_mix(rng, 16), random_mix(rng, 10)],
                               lane_index=lane_index))
    clips[5] = 11

    # framing lost in the middle of the payload of symbol 6
    aborted = symbol_frame(rng, 6, [random_mix(rng, 5), random_mix(rng, 7)], lane_index=lane_index)
    clips[6] = 15
    resumed = symbol_frame(rng, 7, [random_mix(rng, 3), random_mix(rng, 4)], lane_index=lane_index)
    clips[7] = 13

    words = np.concatenate(frames + [aborted])
    records = frame.split(words, 15, lost_at=len(words) - frame.FRAME_WORDS + 1500)[lane_index]
    records += frame.split(resumed, 15)[lane_index]
    return top.set_clip_levels(records, clips)


def closing(rng, lane_index):
    """A symbol cut short by the input FIFO closing after its last record."""
    words = symbol_frame(rng, 9, [random_mix(rng, 6), random_mix(rng, 6)], lane_index=lane_index)
    return frame.split(words[:4000], 15)[lane_index]


def sample_hash(samples):
    value = 0
    for i, q in samples:
        value = (value * 31 + (((i & 0xFFFF) << 16) | (q & 0xFFFF))) & 0xFFFF_FFFF
    return value


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--case", choices=("directed", "closing"), default="directed")
    parser.add_argument("--lane", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    closed = arguments.case == "closing"
    records = closing(rng, arguments.lane) if closed else build(rng, arguments.lane)
    model = lane.Lane(arguments.lane)
    for record in records:
        model.record(int(record))
    if closed:
        model.abort()

    from model import idft
    results, inputs = [], []
    for user in model.kept:
        size = 12 * user["size12"]
        i = np.array([s[0] for s in user["samples"]], dtype=np.int64)
        q = np.array([s[1] for s in user["samples"]], dtype=np.int64)
        pairs = lane.result_pairs(idft.transform(i, q, size), size)
        results += [((a & 0x3FFFF) << 18) | (b & 0x3FFFF) for a, b in pairs]
        inputs.append((user["size12"] << 32) | sample_hash(user["samples"]))

    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "records.hex"), records, 9)
    write_hex(os.path.join(arguments.out, "results.hex"), results or [0], 9)
    write_hex(os.path.join(arguments.out, "inputs.hex"), inputs or [0], 10)
    write_hex(os.path.join(arguments.out, "expected.hex"), model.entries, 13)
    flagged = sum(1 for e in model.entries
                  if (e >> 49) & 1 and not (e >> 48) & 1 and (e >> 18) & 3)
    with open(os.path.join(arguments.out, "plusargs.txt"), "w") as handle:
        handle.write(f"+record_count={len(records)} +expected_count={len(model.entries)} "
                     f"+flagged_count={flagged} +kept_count={len(model.kept)} "
                     f"+lane={arguments.lane} +close_input={int(closed)}\n")
    status = {}
    for entry in model.entries:
        if (entry >> 49) & 1 and not (entry >> 48) & 1:
            key = ((entry >> 29) & 0xFF, ("good", "corrupt", "lost")[(entry >> 18) & 3])
            status[key] = status.get(key, 0) + 1
    print(f"{arguments.case}: {len(records)} records, {len(model.kept)} kept users, "
          f"{len(model.entries)} entries, {flagged} flagged packets")
    print("packets by symbol and status: " + ", ".join(f"{s} {v}: {n}" for (s, v), n in sorted(status.items())))


if __name__ == "__main__":
    main()
