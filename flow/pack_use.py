#!/usr/bin/env python3
import argparse
import json
import sys

from known_miss import verdict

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

    return verdict(over, args.known_miss, "the design packs into the device")


if __name__ == "__main__":
    sys.exit(main())
