#!/usr/bin/env python3
"""Mean error of the reported SINR against the true SINR, from the lane model."""

import argparse
import json
import multiprocessing
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import backend, idft, stimulus  # noqa: E402
from model.lane import result_pairs  # noqa: E402

NAMES = ("QPSK", "16QAM", "64QAM")
SIZES = (48, 96, 300, 600, 1152, 1200)
USERS = {48: 400, 96: 400, 300: 300, 600: 300, 1152: 300, 1200: 300}
FIRST_SEED = 1000
BAR_DB = 1.0


def reported_sinr(user, raw):
    size = user.size
    i = user.samples[:, 0].astype(np.int64)
    q = user.samples[:, 1].astype(np.int64)
    result = result_pairs(idft.transform(i, q, size), size)
    unit = backend.amplitude(size, user.modulation)
    sums = backend.accumulate(result, unit, user.modulation)
    if raw:
        return backend.divide_raw(*sums, unit)["sinr_raw"] / 4.0
    return backend.divide(*sums, unit, user.modulation, size // 12)["sinr"] / 4.0


def measure(job):
    seed, modulation, size, sinr_db, users, raw = job
    rng = np.random.default_rng(seed)
    errors = np.array([reported_sinr(stimulus.make_user(rng, modulation, size, sinr_db), raw) - sinr_db
                       for _ in range(users)])
    return {"modulation": NAMES[modulation], "size": size, "sinr_db": sinr_db, "seed": seed,
            "users": users, "mean_error": float(errors.mean()),
            "standard_error": float(errors.std(ddof=1) / np.sqrt(users)),
            "rms_error": float(np.sqrt(np.mean(errors ** 2)))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--low", type=float, default=3.0)
    parser.add_argument("--high", type=float, default=25.0)
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--scale", type=float, default=1.0, help="multiplies the users per point")
    parser.add_argument("--raw", action="store_true", help="judge the SINR before correction")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--json", help="write every point here")
    args = parser.parse_args()

    grid = np.round(np.arange(args.low, args.high + args.step / 2, args.step), 3)
    jobs = []
    for modulation in range(3):
        for size in SIZES:
            for sinr_db in grid:
                users = max(2, int(round(USERS[size] * args.scale)))
                jobs.append((FIRST_SEED + len(jobs), modulation, size, float(sinr_db), users, args.raw))

    began = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        points = pool.map(measure, jobs, chunksize=4)
    seconds = time.time() - began

    # one table per modulation, sinr by size
    for name in NAMES:
        print(f"\n{name}, mean error in dB with its standard error\n")
        print("| SINR (dB) | " + " | ".join(str(s) for s in SIZES) + " |")
        print("|---:|" + "---:|" * len(SIZES))
        for sinr_db in grid:
            cells = []
            for size in SIZES:
                p = next(p for p in points if p["modulation"] == name and p["size"] == size
                         and p["sinr_db"] == sinr_db)
                cells.append(f"{p['mean_error']:+.2f} ({p['standard_error']:.2f})")
            print(f"| {sinr_db:g} | " + " | ".join(cells) + " |")

    # a point is decided only when its mean is two standard errors clear of the bar
    worst = max(points, key=lambda p: abs(p["mean_error"]))
    misses = [p for p in points if abs(p["mean_error"]) - 2 * p["standard_error"] > BAR_DB]
    undecided = [p for p in points if p not in misses
                 and abs(p["mean_error"]) + 2 * p["standard_error"] > BAR_DB]
    print(f"\n{len(points)} points, {sum(p['users'] for p in points)} users, seeds "
          f"{FIRST_SEED} to {FIRST_SEED + len(points) - 1}, {seconds:.0f} s")
    print(f"users per point: " + ", ".join(f"{s}: {max(2, int(round(USERS[s] * args.scale)))}" for s in SIZES))
    print(f"worst mean error {worst['mean_error']:+.2f} dB ({worst['modulation']}, size {worst['size']}, "
          f"{worst['sinr_db']:g} dB)")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"generator": "tools/accuracy_run.py",
                       "command": "python3 tools/accuracy_run.py " + " ".join(sys.argv[1:]),
                       "raw": args.raw, "bar_db": BAR_DB, "points": points}, handle, indent=1)
            handle.write("\n")

    for p in misses:
        print(f"FAIL {p['modulation']} size {p['size']} at {p['sinr_db']:g} dB: "
              f"mean error {p['mean_error']:+.2f} dB")
    for p in undecided:
        print(f"FAIL undecided, {p['modulation']} size {p['size']} at {p['sinr_db']:g} dB: "
              f"mean error {p['mean_error']:+.2f} dB, standard error {p['standard_error']:.2f} dB")
    if not misses and not undecided:
        print("PASS")
    return 1 if misses or undecided else 0


if __name__ == "__main__":
    sys.exit(main())
