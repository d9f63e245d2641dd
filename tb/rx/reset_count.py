#!/usr/bin/env python3
"""Flip-flops of a synth_ecp5 netlist by the kind of reset on their LSR pin."""

import argparse
import collections
import json
import sys


def net_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if bit not in names or len(name) < len(names[bit]):
                names[bit] = name
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--nets", type=int, default=8, help="largest reset nets to list")
    args = parser.parse_args()

    modules = json.load(open(args.netlist))["modules"]
    if args.top not in modules:
        print(f"FAIL: no module {args.top} in {args.netlist}")
        return 1
    module = modules[args.top]
    names = net_names(module)

    kinds = collections.Counter()
    fanout = collections.Counter()
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        lsr = cell["connections"].get("LSR", ["0"])[0]
        if lsr in ("0", "1", "x", "z"):
            kinds["none"] += 1
            continue
        mode = "asynchronous" if cell["parameters"].get("SRMODE") == "ASYNC" else "synchronous"
        kinds[mode] += 1
        fanout[(mode, names.get(lsr, str(lsr)))] += 1
    if not kinds:
        print(f"FAIL: no TRELLIS_FF in {args.top}")
        return 1

    print(f"{args.top}: {sum(kinds.values())} flip-flops, {kinds['asynchronous']} with an asynchronous reset, "
          f"{kinds['synchronous']} with a synchronous one, {kinds['none']} with none")
    for (mode, net), count in fanout.most_common(args.nets):
        print(f"  {count:6d} {mode:12s} {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
