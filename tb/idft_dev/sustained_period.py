#!/usr/bin/env python3
"""Shortest symbol period that the engine sustains on the development bench, per order pair."""

import argparse
import json
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", ".."))
from tools import latency_model  # noqa: E402

SYMBOLS = 14
SETTLED_CYCLES = 2
USER_LINE = re.compile(r"user tag \d+ size \d+ out at cycle \d+\.\.(\d+), \d+ wrong samples, order (\d+)")


def growth(bench, folder, first, second, period):
    """Move of the last result against its symbol start over the later symbols."""
    streams = ",".join(map(str, first)) + " " + ",".join(map(str, second))
    subprocess.run([sys.executable, os.path.join(HERE, "gen_cases.py"), "--scenario", "orders",
                    "--symbols", str(SYMBOLS), "--seed", "9", "--out", folder, "--streams", streams,
                    "--period", str(period)], check=True)
    run = subprocess.run([bench, "+dir=" + folder], capture_output=True, text=True)
    with open(os.path.join(folder, "expect.txt")) as handle:
        symbol_of = [int(line.split()[3]) for line in handle if line.startswith("U ")]
    done = re.search(r"^done: (\d+) users, (\d+) errors", run.stdout, re.M)
    if not done or int(done.group(2)) != 0:
        sys.exit(f"bench failed at period {period} on {streams}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    # users still in the engine when the events end are a backlog too
    if int(done.group(1)) < len(symbol_of):
        return float("inf")
    if run.returncode != 0 or "\nPASS" not in run.stdout:
        sys.exit(f"bench failed at period {period} on {streams}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    last = [0] * SYMBOLS
    seen = 0
    for line in run.stdout.splitlines():
        match = USER_LINE.match(line)
        if match:
            symbol = symbol_of[int(match.group(2))]
            last[symbol] = max(last[symbol], int(match.group(1)) - symbol * period)
            seen += 1
    if seen != len(symbol_of):
        sys.exit(f"{seen} of {len(symbol_of)} users read from the bench log")
    return last[-1] - last[SYMBOLS // 2]


def shortest_period(bench, folder, first, second):
    low, high = latency_model.CORE_CYCLES_PER_SYMBOL * 3 // 4, latency_model.CORE_CYCLES_PER_SYMBOL * 5 // 4
    if growth(bench, folder, first, second, high) > SETTLED_CYCLES:
        sys.exit(f"backlog grows at {high} cycles a symbol")
    while high - low > 1:
        middle = (low + high) // 2
        if growth(bench, folder, first, second, middle) <= SETTLED_CYCLES:
            high = middle
        else:
            low = middle
    return high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="idft_dev binary")
    parser.add_argument("--model", required=True, help="JSON written by tools/latency_model.py")
    parser.add_argument("--top", type=int, default=10, help="worst pairs of the model search")
    parser.add_argument("--random", type=int, default=0, help="random per-stream orders of the candidate mixes")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--json", help="write the results here")
    args = parser.parse_args()

    with open(args.model) as handle:
        model = json.load(handle)["sustained_engine_time"]
    pairs = [(entry["cycles"], entry["found_by"], entry["streams"]) for entry in model["worst"][:args.top]]
    pairs.append((model["split_orders"], "split orders", [list(s) for s in latency_model.SPLIT_ORDERS]))
    timing = latency_model.Timing()
    rng = random.Random(args.seed)
    candidates = latency_model.sustained_candidates(timing)
    for _ in range(args.random):
        first, second = list(rng.choice(candidates)), list(rng.choice(candidates))
        rng.shuffle(first)
        rng.shuffle(second)
        pairs.append((latency_model.sustained_period(first, second, timing), "random orders", [first, second]))

    os.makedirs(args.out, exist_ok=True)
    results = []
    print(f"{'model':>5} {'bench':>5}  pair")
    for value, name, (first, second) in pairs:
        measured = shortest_period(args.bench, os.path.join(args.out, "case"), first, second)
        results.append({"model": value, "bench": measured, "found_by": name, "streams": [first, second]})
        print(f"{value:5} {measured:5}  {name}: {' '.join(map(str, first))} | {' '.join(map(str, second))}",
              flush=True)
    worst = max(results, key=lambda r: r["bench"])
    print(f"worst on the bench {worst['bench']} cycles, model {worst['model']}; "
          f"the bench above the model in {sum(r['bench'] > r['model'] for r in results)} of {len(results)} pairs")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"generator": "tb/idft_dev/sustained_period.py", "symbols": SYMBOLS, "pairs": results},
                      handle, indent=1)
            handle.write("\n")
    return 1 if worst["bench"] > latency_model.CORE_CYCLES_PER_SYMBOL else 0


if __name__ == "__main__":
    sys.exit(main())
