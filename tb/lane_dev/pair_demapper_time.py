#!/usr/bin/env python3
"""Demapper time per lane when two lanes share one divider, every user ready at the start."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.stimulus import LEGAL_SIZES  # noqa: E402
from tools import latency_model  # noqa: E402

DIVISION = 33
SYMBOL_END = 3
WORST_MIX = [12] * 14 + [60, 972]
TIMING = latency_model.Timing(divider_latency=0)


def stream_cycles(size, modulation):
    return latency_model.demapper_cycles(size, TIMING, modulation)


def run(users, offsets, ahead, shared=True):
    """Finish cycle of each lane's last user.

    users holds per lane the demapper cycles of each kept user after its factors arrive. In
    series the demapper asks for a division when it reaches the user and waits for it. Ahead,
    the lane asks for the next division 4 cycles after the demapper takes the factors before,
    and the demapper takes them one cycle after they are ready and it has reached the user.
    """
    count = [len(u) for u in users]
    reached = list(offsets)
    request = list(offsets)
    ready = [None, None]
    done = [0, 0]
    taken = [0, 0]
    free = 0
    last = 0
    finish = list(offsets)
    while taken[0] < count[0] or taken[1] < count[1]:
        moved = False
        for k in (0, 1):
            if ready[k] is not None:
                take = max(reached[k], ready[k])
                reached[k] = take + (1 if ahead else 0) + users[k][taken[k]]
                finish[k] = reached[k]
                request[k] = take + 4 if ahead else reached[k]
                ready[k] = None
                taken[k] += 1
                moved = True
        if moved:
            continue
        asking = [k for k in (0, 1) if done[k] == taken[k] < count[k]]
        starts = {k: max(request[k], free if shared else 0) for k in asking}
        first = min(starts.values())
        tied = [k for k in asking if starts[k] == first]
        k = 1 - last if len(tied) == 2 else tied[0]
        free = first + DIVISION
        last = k
        ready[k] = first + DIVISION
        done[k] += 1
    return [f + SYMBOL_END for f in finish]


def worst_against_others(victim, ahead):
    worst = (0, None)
    for size in (m for m in LEGAL_SIZES if m <= 300):
        for count in (8, 16, 24, 32):
            if size * count > 2400:
                continue
            for modulation in (0, 1, 2):
                other = [stream_cycles(size, modulation)] * count
                for offset in range(140):
                    value = run([victim, other], [0, offset], ahead)[0]
                    if value > worst[0]:
                        worst = (value, (size, count, modulation, offset))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=latency_model.CORE_CYCLES_PER_SYMBOL)
    arguments = parser.parse_args()

    rows = []
    for modulation in (0, 1, 2):
        victim = [stream_cycles(m, modulation) for m in WORST_MIX] * 2
        alone_series = run([victim, []], [0, 0], ahead=False, shared=False)[0]
        alone_ahead = run([victim, []], [0, 0], ahead=True, shared=False)[0]
        series, series_case = worst_against_others(victim, ahead=False)
        shared, shared_case = worst_against_others(victim, ahead=True)
        both = max(run([victim, victim], [0, offset], ahead=True)[0] for offset in range(140))
        rows.append((modulation, alone_series, alone_ahead, series, series_case, shared, shared_case, both))

    print(f"{'mod':>3} {'series':>7} {'ahead':>7} {'shared series':>14} {'shared ahead':>13} {'both worst':>11}")
    for modulation, alone_series, alone_ahead, series, _, shared, _, both in rows:
        print(f"{modulation:3} {alone_series:7} {alone_ahead:7} {series:14} {shared:13} {both:11}")
    for modulation, *_, series_case, shared, shared_case, both in rows:
        print(f"modulation {modulation}: worst other lane in series {series_case}, ahead {shared_case} "
              "(size, users, modulation, offset)")

    worst = max(max(r[5], r[7]) for r in rows)
    if worst > arguments.limit:
        print(f"FAIL shared demapper time {worst} over {arguments.limit} cycles")
        sys.exit(1)
    print(f"PASS shared demapper time {worst} of {arguments.limit} cycles")


if __name__ == "__main__":
    main()
