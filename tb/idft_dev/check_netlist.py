#!/usr/bin/env python3
import argparse
import json
import re
import sys

COMB = {"LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4"}


def load(path, top):
    with open(path) as f:
        design = json.load(f)
    if top not in design["modules"]:
        raise SystemExit(f"FAIL: no module {top} in {path}")
    return design["modules"][top]


def drivers_of(module):
    driver = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)
    return driver


def loads_of(module):
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads.setdefault(bit, []).append((name, port))
    return loads


def flip_flops(module):
    count = {"all": 0, "async": 0, "sync": 0}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        count["all"] += 1
        lsr = cell["connections"].get("LSR", ["0"])
        if all(isinstance(bit, str) for bit in lsr):
            continue
        mode = cell["parameters"].get("SRMODE", "LSR_OVER_CE")
        count["async" if mode == "ASYNC" else "sync"] += 1
    return count


def multiplier_hops(module):
    # every multiplier input must come straight from a flip-flop or a constant,
    # and every used product bit must go straight to flip-flops
    driver = drivers_of(module)
    loads = loads_of(module)
    cells = module["cells"]
    faults = []
    multipliers = [name for name, cell in cells.items() if cell["type"] == "MULT18X18D"]
    for name in multipliers:
        cell = cells[name]
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            if direction == "input" and re.fullmatch(r"[AB]\d+", port):
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    source = driver.get(bit)
                    if source is None or source[0] == "port" or cells[source[0]]["type"] != "TRELLIS_FF":
                        kind = "port" if source and source[0] == "port" else cells[source[0]]["type"] if source else "none"
                        faults.append(f"{name}.{port} driven by {kind} {source[0] if source else ''}")
                        continue
                    # an operand register that also feeds fabric logic can sit far from the multiplier
                    others = [sink for sink, _ in loads.get(bit, []) if cells[sink]["type"] != "MULT18X18D"]
                    if others:
                        faults.append(f"{name}.{port} driven by {source[0]}, which also loads {others[0]}")
            if direction == "output" and re.fullmatch(r"P\d+", port):
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    for sink, sink_port in loads.get(bit, []):
                        if cells[sink]["type"] != "TRELLIS_FF" or sink_port != "DI":
                            faults.append(f"{name}.{port} loads {cells[sink]['type']} {sink}.{sink_port}")
    return len(multipliers), faults


def kept_copies(module, pattern, loads):
    # a copy may reach block RAMs through two logic cells at most, and only one of them
    cells = module["cells"]
    regex = re.compile(pattern)
    found, shared = 0, []
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or not regex.search(name):
            continue
        found += 1
        rams, front = set(), [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        for _ in range(3):
            reached = []
            for bit in front:
                for sink, _ in loads.get(bit, []):
                    kind = cells[sink]["type"]
                    if kind == "DP16KD":
                        rams.add(sink)
                    elif kind in COMB:
                        reached += [b for port, bits in cells[sink]["connections"].items()
                                    if cells[sink]["port_directions"].get(port) == "output"
                                    for b in bits if isinstance(b, int)]
            front = reached
        if len(rams) > 1:
            shared.append(f"{name} reaches {len(rams)} block RAMs")
    return found, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copies", action="append", default=[],
                        help="REGEX:MIN, at least MIN flip-flops whose name matches REGEX")
    args = parser.parse_args()

    module = load(args.netlist, args.top)
    failed = False

    count = flip_flops(module)
    print(f"{args.top}: {count['all']} flip-flops, {count['async']} with an asynchronous reset, "
          f"{count['sync']} with a synchronous set or reset")

    multipliers, faults = multiplier_hops(module)
    print(f"{args.top}: {multipliers} MULT18X18D, {len(faults)} unregistered multiplier pins")
    for line in faults[:60]:
        print("  " + line)
    if faults or multipliers == 0:
        failed = True

    loads = loads_of(module)
    for item in args.copies:
        pattern, minimum = item.rsplit(":", 1)
        found, shared = kept_copies(module, pattern, loads)
        print(f"{args.top}: {found} flip-flops match {pattern} (at least {minimum}), "
              f"{len(shared)} of them reach more than one block RAM")
        for line in shared[:10]:
            print("  " + line)
        if found < int(minimum) or shared:
            failed = True

    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
