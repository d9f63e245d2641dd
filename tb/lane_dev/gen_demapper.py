#!/usr/bin/env python3
"""Demapper corner vectors: factors and samples far outside the bench's range, with the model's LLR words."""

import argparse
import random
from pathlib import Path

from model import backend

# three beats a user fill the 1,536 beats of the buffer
USERS = 512


def region_sample(gain, mantissa, shift):
    # a sample that lands near a multiple of G after scaling, where the regions meet
    target = random.choice([0, 1, 2, 3, 4, 5, 6, 7]) * gain + random.randint(-3000, 3000)
    scale = mantissa * 2.0 ** shift
    value = int(target / scale) if scale else 0
    return max(-(1 << 17), min((1 << 17) - 1, value * random.choice((1, -1))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    users, beats, words = [], [], []
    for _ in range(USERS):
        modulation = random.randint(0, 2)
        clip = random.randint(1, 15)
        mantissa = random.choice(backend.EXP_TABLE)
        shift = random.choice([random.randint(-128, 127), random.randint(-40, 10), random.randint(-24, 0)])
        gain = random.choice([random.randint(0, (1 << 24) - 1), random.randint(0, 2000),
                              random.randint(0, 200), (1 << 24) - 1, 2796202, 2796203, 1023, 1024, 511])
        samples = []
        for _ in range(12):
            pair = []
            for _ in range(2):
                if random.random() < 0.6 and gain:
                    pair.append(region_sample(gain, mantissa, shift))
                else:
                    pair.append(random.choice([random.randint(-(1 << 17), (1 << 17) - 1),
                                               random.randint(-64, 64), -(1 << 17), (1 << 17) - 1, 0]))
            samples.append(tuple(pair))
        factors = {"factor_mantissa": mantissa, "factor_shift": shift, "gain": gain}
        words += backend.pack_llrs(backend.demap(samples, factors, modulation, clip))
        users.append((modulation << 53) | (clip << 49) | (mantissa << 32) | ((shift & 0xFF) << 24) | gain)
        for b in range(3):
            beat = 0
            for i in range(4):
                y_i, y_q = samples[4 * b + i]
                beat |= (((y_i & 0x3FFFF) << 18) | (y_q & 0x3FFFF)) << (36 * i)
            beats.append(beat)

    (out / "users.hex").write_text("".join(f"{u:014x}\n" for u in users))
    (out / "beats.hex").write_text("".join(f"{b:036x}\n" for b in beats))
    (out / "words.hex").write_text("".join(f"{w:012x}\n" for w in words))
    (out / "plusargs.txt").write_text(f"+users={USERS} +words={len(words)}\n")


if __name__ == "__main__":
    main()
