#!/usr/bin/env python3
"""Demapper corner vectors: factors and samples far outside the bench's range, with the model's packets."""

import argparse
import random
from pathlib import Path

from model import backend, link_out

BEATS = 1536
# users of one or two twelves, with a symbol end now and then
ENTRIES = 300


# one line of users.hex, most significant field first
FIELDS = [("symbol_end", 1), ("stream", 1), ("index", 4), ("symbol", 8), ("modulation", 2), ("size12", 7),
          ("status", 2), ("base", 11), ("clip", 4), ("sinr", 10), ("bias", 10), ("sinr_raw", 10),
          ("mantissa", 17), ("shift", 8), ("gain", 24)]


def pack_fields(**values):
    line = 0
    for name, width in FIELDS:
        line = (line << width) | (values.get(name, 0) & ((1 << width) - 1))
    return line


def region_sample(gain, mantissa, shift):
    # a sample that lands near a multiple of G after scaling, where the regions meet
    spread = random.choice([3000, max(8, gain // 2), max(8, gain // 8)])
    target = random.choice([0, 1, 2, 3, 4, 5, 6, 7]) * gain + random.randint(-spread, spread)
    scale = mantissa * 2.0 ** shift
    value = int(target / scale) if scale else 0
    return max(-(1 << 17), min((1 << 17) - 1, value * random.choice((1, -1))))


def exact_cases(middle, rights):
    # factors and samples with floor(y c 2^(f+1)) within two of +-middle
    cases = []
    for right in rights:
        for mantissa in backend.EXP_TABLE:
            for target in range(middle - 2, middle + 2):
                for sign in (1, -1):
                    y = -((-sign * target << right) // mantissa)
                    if abs(y) < (1 << 17) and (y * mantissa) >> right == sign * target:
                        cases.append((mantissa, -right - 1, y))
    return cases


# u at its limit of 2^24 - 1, and a at 1,024 where the LLR operands are cut
LIMIT_CASES = exact_cases(1 << 25, range(6, 12))
CUT_CASES = exact_cases(2048, range(20, 26))


def draw_factors():
    mantissa = random.choice(backend.EXP_TABLE)
    shift = random.choice([random.randint(-128, 127), random.randint(-40, 10), random.randint(-24, 0)])
    gain = random.choice([random.randint(0, (1 << 24) - 1), random.randint(0, 2000),
                          random.randint(0, 200), (1 << 24) - 1, 2796202, 2796203, 1023, 1024, 511])
    return mantissa, shift, gain


def draw_samples(count, mantissa, shift, gain):
    choice = random.random()
    limit = choice < 0.3
    if choice < 0.15:
        mantissa, shift, _ = random.choice(LIMIT_CASES)
        near = [y for m, f, y in LIMIT_CASES if (m, f) == (mantissa, shift)]
        # 2G at 2^24 - 32 or 2^24 + 32 puts a - 2G on a rounding step of the third 64QAM LLR
        gain = random.choice([2796202, 2796203, 4194303, 4194304, 8388592, 8388607, 8388608, 8388624])
    elif limit:
        mantissa, shift, _ = random.choice(CUT_CASES)
        near = [y for m, f, y in CUT_CASES if (m, f) == (mantissa, shift)]
        gain = random.choice([0, 1, 2, 127, 128, 170, 171, 255, 256, 511, 512])
    samples = []
    for _ in range(count):
        pair = []
        for _ in range(2):
            if limit and random.random() < 0.7:
                pair.append(random.choice(near) + random.choice([0, 0, 0, -1, 1]))
            elif random.random() < 0.6 and gain:
                pair.append(region_sample(gain, mantissa, shift))
            else:
                pair.append(random.choice([random.randint(-(1 << 17), (1 << 17) - 1),
                                           random.randint(-64, 64), -(1 << 17), (1 << 17) - 1, 0]))
        samples.append(tuple(pair))
    return samples, mantissa, shift, gain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    random.seed(arguments.seed)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    users, beats, entries = [], [], []
    base = 0
    symbol = random.randint(0, 255)
    for index in range(ENTRIES):
        if random.random() < 0.08:
            users.append(pack_fields(symbol_end=1, symbol=symbol))
            entries.append(link_out.symbol_end_entry(symbol))
            symbol = (symbol + 1) & 0xFF
            continue

        size12 = random.randint(1, 2)
        modulation = random.randint(0, 2)
        status = random.choice([0] * 10 + [1, 2])
        stream = random.randint(0, 1)
        clip = random.randint(1, 15)
        estimate = {"sinr": random.randint(0, 1023), "bias": random.randint(0, 1023),
                    "sinr_raw": random.randint(0, 1023)}
        mantissa, shift, gain = draw_factors()
        samples, mantissa, shift, gain = draw_samples(12 * size12, mantissa, shift, gain)

        llr_words = []
        if status == 0:
            factors = {"factor_mantissa": mantissa, "factor_shift": shift, "gain": gain}
            llr_words = backend.pack_llrs(backend.demap(samples, factors, modulation, clip))
            report = backend.report_word(estimate)
        else:
            report = backend.report_word()
        header = link_out.packet_header(stream, index & 15, symbol, modulation, size12, status,
                                        len(llr_words))
        entries += link_out.packet_entries(link_out.build_packet(header, report, llr_words))

        users.append(pack_fields(stream=stream, index=index & 15, symbol=symbol, modulation=modulation,
                                 size12=size12, status=status, base=base, clip=clip, **estimate,
                                 mantissa=mantissa, shift=shift & 0xFF, gain=gain))
        for b in range(3 * size12):
            beat = 0
            for i in range(4):
                y_i, y_q = samples[4 * b + i]
                beat |= (((y_i & 0x3FFFF) << 18) | (y_q & 0x3FFFF)) << (36 * i)
            beats.append(beat)
        base = (base + 3 * size12) % BEATS
        if len(beats) > BEATS:
            raise SystemExit("gen_demapper: the users do not fit the symbol buffer")

    (out / "users.hex").write_text("".join(f"{u:030x}\n" for u in users))
    (out / "beats.hex").write_text("".join(f"{b:036x}\n" for b in beats))
    (out / "words.hex").write_text("".join(f"{e:013x}\n" for e in entries))
    # seeds 1 and 2 stall the output, seed 3 never does
    plusargs = f"+users={len(users)} +words={len(entries)} +ready_gap={arguments.seed % 3}"
    (out / "plusargs.txt").write_text(plusargs + "\n")


if __name__ == "__main__":
    main()
