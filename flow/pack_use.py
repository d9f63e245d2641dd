#!/usr/bin/env python3
import json
import sys

SHOWN = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC",
         "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "DELAYF")


def main():
    with open(sys.argv[1]) as f:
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

    if over:
        print("FAIL: over the device: " + ", ".join(over))
        return 1
    print("PASS: the design packs into the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())
