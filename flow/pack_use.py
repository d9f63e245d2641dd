#!/usr/bin/env python3
import argparse
import json
import sys

SHOWN = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
         "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "DELAYF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--known-miss", action="append", default=[], metavar="BEL",
                        help="a bel type known to be over the device, reported but not failed")
    args = parser.parse_args()
    with open(args.report) as f:
        use = json.load(f).get("utilization")
    if not use:
        print("FAIL: the pack report has no utilization")
        return 1

    over = []
    print(f"{'bel':<14} {'used':>7} {'available':>9}")
    for name in sorted(use):
        used, available = use[name]["used"], use[name]["available"]
        if name in SHOWN or used:
            print(f"{name:<14} {used:>7} {available:>9}")
        if used > available:
            over.append(name)

    # a listed miss that has come within the device must leave the list
    fixed = [name for name in args.known_miss if name not in over]
    missed = [name for name in over if name in args.known_miss]
    over = [name for name in over if name not in args.known_miss]
    for name in missed:
        print(f"KNOWN MISS: {name} over the device, listed in the README's known issues")
    if fixed:
        print("FAIL: within the device but listed as a known miss: " + ", ".join(fixed))
        return 1
    if over:
        print("FAIL: over the device: " + ", ".join(over))
        return 1
    print("PASS: the design packs into the device" + (" apart from the known misses" if missed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
