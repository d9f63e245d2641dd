#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import idft  # noqa: E402

BLOCK_SUBCARRIERS = 24
FRAME_CYCLES = 4320
PAYLOAD_START = 110
BLOCK_WORDS = 129
QAM64_LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7]) / np.sqrt(42)


def as_iq(result, size):
    if isinstance(result, tuple) and len(result) == 2:
        i, q = result
    else:
        array = np.asarray(result)
        if np.iscomplexobj(array):
            i, q = array.real, array.imag
        else:
            i, q = array[:, 0], array[:, 1]
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    assert len(i) == size and len(q) == size
    return i, q


# frequency-domain samples of a 64qam user at unit rms 8,192
def user_samples(rng, size):
    symbols = rng.choice(QAM64_LEVELS, size) + 1j * rng.choice(QAM64_LEVELS, size)
    spectrum = np.fft.fft(symbols) / np.sqrt(size) * 8192
    spectrum += (rng.normal(size=size) + 1j * rng.normal(size=size)) * 400
    i = np.clip(np.round(spectrum.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(spectrum.imag), -32768, 32767).astype(np.int64)
    return i, q


def sample_hex(i, q):
    return f"{((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF):08x}"


class Writer:
    def __init__(self, folder):
        self.stimulus = open(os.path.join(folder, "stimulus.txt"), "w")
        self.expected = open(os.path.join(folder, "expected.txt"), "w")
        self.kept = 0
        self.discarded = 0

    def command(self, text):
        self.stimulus.write(text + "\n")

    def close(self, stream, keep, tag, size, i, q, symbol=-1):
        self.command(f"close {stream} {keep} {tag}")
        if not keep:
            self.discarded += 1
            return
        self.kept += 1
        out_i, out_q = as_iq(idft.transform(i, q, size), size)
        self.expected.write(f"user {tag} {size} {symbol}\n")
        for a, b in zip(out_i, out_q):
            self.expected.write(f"{a} {b}\n")


def single_user(writer, stream, size, tag, i, q):
    writer.command(f"open {stream} {size // 12}")
    for a, b in zip(i, q):
        writer.command(f"sample {stream} {sample_hex(a, b)}")
    writer.close(stream, 1, tag, size, i, q)
    writer.command("drain")


# every size alone, then inputs that saturate inside the engine
def single_users(writer, rng):
    writer.command("phase single")
    for index, size in enumerate(idft.SIZES):
        single_user(writer, index % 2, size, index, *user_samples(rng, size))
    writer.command("phase saturating")
    for index, size in enumerate((12, 648, 1200)):
        full = np.full(size, 32767 if index % 2 else -32768, dtype=np.int64)
        single_user(writer, 0, size, 40 + index, full, full)
        edge = rng.choice([-32768, 32767], (2, size)).astype(np.int64)
        single_user(writer, 1, size, 50 + index, edge[0], edge[1])


# core_clk cycle, from the frame start, at which a link word has fully arrived (150 MHz words, 90 MHz core)
def word_cycle(word):
    return -(-(word + 1) * 3 // 5)


def sample_cycle(subcarrier, stream):
    block, n = divmod(subcarrier, BLOCK_SUBCARRIERS)
    n = 8 * n + stream
    return word_cycle(PAYLOAD_START + BLOCK_WORDS * block + 2 * (n // 3) + (n % 3 > 0))


def allocate(rng, count):
    users = []
    subcarrier = int(rng.integers(0, 24))
    for _ in range(count):
        room = [s for s in idft.SIZES if s <= 1200 - subcarrier]
        if not room:
            break
        size = int(rng.choice(room[:max(1, len(room) // 2)] if rng.random() < 0.7 else room))
        users.append((subcarrier, size))
        subcarrier += size + int(rng.choice([0, 0, 12, 36]))
    return users


# one symbol of a lane at the link's pace: samples of both streams interleaved, end markers after their block
def mixed_symbol(writer, rng, tags, index, plan=None, discard=0.2):
    plan = plan or [allocate(rng, int(rng.integers(3, 17))) for _ in range(2)]
    start = FRAME_CYCLES * index
    data = []
    owner = {}
    for stream in range(2):
        data.append([user_samples(rng, size) for _, size in plan[stream]])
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
            writer.command(f"at {start + sample_cycle(subcarrier, stream)}")
            if subcarrier == first:
                writer.command(f"open {stream} {size // 12}")
            i, q = data[stream][u]
            writer.command(f"sample {stream} {sample_hex(i[subcarrier - first], q[subcarrier - first])}")
            if subcarrier == first + size - 1:
                pending.append((stream, u))
        if subcarrier % BLOCK_SUBCARRIERS == BLOCK_SUBCARRIERS - 1:
            block = subcarrier // BLOCK_SUBCARRIERS
            writer.command(f"at {start + word_cycle(PAYLOAD_START + BLOCK_WORDS * block + BLOCK_WORDS - 1)}")
            for stream, u in pending:
                first, size = plan[stream][u]
                keep = 0 if rng.random() < discard else 1
                i, q = data[stream][u]
                writer.close(stream, keep, next(tags), size, i, q, index)
            pending = []
    writer.command(f"at {start + word_cycle(PAYLOAD_START + BLOCK_WORDS * 50 - 1)}")
    writer.command(f"symbol_end {index}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--symbols", type=int, default=6)
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    writer = Writer(args.folder)

    single_users(writer, rng)

    # worst engine load first (1,152 + 48 on both streams), then many small users, then random mixes
    writer.command("phase mixed")
    writer.command("origin")
    tags = (t % 64 for t in range(10**6))
    worst = [[(0, 1152), (1152, 48)], [(0, 1152), (1152, 48)]]
    small = [[(12 * u, 12) for u in range(16)], [(12 * u + 6, 12) for u in range(16)]]
    mixed_symbol(writer, rng, tags, 0, worst, discard=0)
    mixed_symbol(writer, rng, tags, 1, small)
    for index in range(2, 2 + args.symbols):
        mixed_symbol(writer, rng, tags, index)
    writer.command("drain")

    writer.stimulus.close()
    writer.expected.close()
    print(f"idft vectors: {writer.kept} kept users, {writer.discarded} discarded, in {args.folder}")


if __name__ == "__main__":
    main()
