#!/usr/bin/env python3
import argparse
import json
import sys

from known_miss import verdict

# LFE5U-85F in CABGA381
DEVICE = {
    "LUT4": 83640,
    "TRELLIS_FF": 83640,
    "DP16KD": 208,
    "MULT18X18D": 156,
    "I/O pins": 205,
}

ESTIMATE = {"LUT4": 54000, "DP16KD": 138, "MULT18X18D": 120}

DIFFERENTIAL = ("rx_clk", "rx_data", "tx_clk", "tx_data")


def top_module(stat, top):
    modules = stat.get("modules", {})
    for name in (top, "\\" + top):
        if name in modules:
            return modules[name]
    raise SystemExit(f"error: module {top} not in the statistics")


def pin_count(netlist, top):
    ports = netlist["modules"][top]["ports"]
    pins = 0
    for name, port in ports.items():
        width = len(port["bits"])
        pins += width * (2 if name.startswith(DIFFERENTIAL) else 1)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="deprec_top")
    parser.add_argument("--known-miss", action="append", default=[], metavar="RESOURCE",
                        help="a resource known to be over the device, reported but not failed")
    args = parser.parse_args()
    unknown = set(args.known_miss) - set(DEVICE)
    if unknown:
        raise SystemExit("error: no such resource: " + ", ".join(sorted(unknown)))

    with open(args.stat) as f:
        stat = json.load(f)
    with open(args.netlist) as f:
        netlist = json.load(f)
    if args.top not in netlist.get("modules", {}):
        raise SystemExit(f"error: module {args.top} not in the netlist")
    cells = stat["design"].get("num_cells_by_type")
    if cells is None:
        cells = top_module(stat, args.top)["num_cells_by_type"]

    # a CCU2C carry cell occupies two LUT4 sites, and a TRELLIS_DPR16X4 six, four
    # for its memory and two in the slice that drives its write port
    used = {
        "LUT4": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0),
        "TRELLIS_FF": cells.get("TRELLIS_FF", 0),
        "DP16KD": cells.get("DP16KD", 0),
        "MULT18X18D": cells.get("MULT18X18D", 0),
        "I/O pins": pin_count(netlist, args.top),
    }

    failed = []
    print(f"{'resource':<12} {'used':>8} {'device':>8} {'share':>7} {'estimate':>8}")
    for name, limit in DEVICE.items():
        estimate = ESTIMATE.get(name)
        share = 100.0 * used[name] / limit
        print(f"{name:<12} {used[name]:>8} {limit:>8} {share:>6.1f}% {estimate if estimate else '':>8}")
        if used[name] > limit:
            failed.append(name)
    print(f"{'LUT4 alone':<12} {cells.get('LUT4', 0):>8}   CCU2C {cells.get('CCU2C', 0)}  "
          f"DPR16X4 {cells.get('TRELLIS_DPR16X4', 0)}  PFUMX {cells.get('PFUMX', 0)}  "
          f"L6MUX21 {cells.get('L6MUX21', 0)}")

    return verdict(failed, args.known_miss, "utilization within the device")


if __name__ == "__main__":
    sys.exit(main())
