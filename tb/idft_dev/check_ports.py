#!/usr/bin/env python3
"""Fail when a path without a register runs from an input port to an output port."""

import argparse
import json
import sys
from collections import deque

# gate-level cells after techmap whose outputs are registers
SEQUENTIAL_PREFIXES = ("$_DFF", "$_SDFF", "$_ALDFF", "$_FF_", "$_DFFSR", "$_DFFE", "$_SDFFE", "$_SDFFCE")
SEQUENTIAL_WORD = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
                   "$aldff", "$aldffe", "$ff"}


def parameter(cell, name):
    value = cell["parameters"][name]
    return int(value, 2) if isinstance(value, str) else int(value)


def parameter_bits(cell, name, width):
    value = cell["parameters"][name]
    if isinstance(value, str):
        text = value.rjust(width, "0")
        return [text[len(text) - 1 - k] == "1" for k in range(width)]
    return [(int(value) >> k) & 1 == 1 for k in range(width)]


def edges_of(name, cell):
    """Pairs of (input bits, output bits) that a cell joins without a register."""
    kind = cell["type"]
    if kind.startswith(SEQUENTIAL_PREFIXES) or kind in SEQUENTIAL_WORD:
        return []
    connections = cell["connections"]
    if kind in ("$mem_v2", "$mem"):
        ports = parameter(cell, "RD_PORTS")
        if ports == 0:
            return []
        address_width = parameter(cell, "ABITS")
        width = parameter(cell, "WIDTH")
        clocked = parameter_bits(cell, "RD_CLK_ENABLE", ports)
        pairs = []
        for port in range(ports):
            if clocked[port]:
                continue
            address = connections["RD_ADDR"][port * address_width:(port + 1) * address_width]
            data = connections["RD_DATA"][port * width:(port + 1) * width]
            pairs.append((address, data))
        return pairs
    directions = cell.get("port_directions")
    if directions is None:
        raise SystemExit(f"check_ports: cell {name} of type {kind} has no port directions")
    inputs, outputs = [], []
    for port, bits in connections.items():
        if directions[port] == "input":
            inputs.extend(bits)
        elif directions[port] == "output":
            outputs.extend(bits)
        else:
            raise SystemExit(f"check_ports: cell {name} port {port} is {directions[port]}")
    return [(inputs, outputs)] if outputs else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON after prep, memory -nomap and techmap")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ignore-input", action="append", default=[],
                        help="an input that only reaches registers by design, such as the clock")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design.get("modules", {}):
        raise SystemExit(f"check_ports: module {args.top} not in {args.netlist}")
    module = design["modules"][args.top]

    successors = {}
    cell_of = {}
    cells = module.get("cells", {})
    if not cells:
        raise SystemExit(f"check_ports: module {args.top} has no cells")
    for name, cell in cells.items():
        for inputs, outputs in edges_of(name, cell):
            targets = [bit for bit in outputs if isinstance(bit, int)]
            for bit in inputs:
                if isinstance(bit, int):
                    successors.setdefault(bit, []).extend(targets)
            for bit in targets:
                cell_of[bit] = name

    output_bits = {}
    input_bits = []
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            if not isinstance(bit, int):
                continue
            if info["direction"] == "output":
                output_bits.setdefault(bit, []).append(f"{port}[{index}]")
            elif info["direction"] == "input" and port not in args.ignore_input:
                input_bits.append((bit, f"{port}[{index}]"))
    if not output_bits or not input_bits:
        raise SystemExit(f"check_ports: module {args.top} has no outputs or no inputs to check")

    found = {}
    for start, start_name in input_bits:
        parent = {start: None}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            for target in output_bits.get(bit, []):
                key = (start_name.split("[")[0], target.split("[")[0])
                if key not in found:
                    chain = []
                    step = bit
                    while step is not None and step != start:
                        chain.append(cell_of.get(step, "?"))
                        step = parent[step]
                    found[key] = (start_name, target, list(reversed(chain)))
            for following in successors.get(bit, []):
                if following not in parent:
                    parent[following] = bit
                    queue.append(following)

    for (source, target), (start_name, end_name, chain) in sorted(found.items()):
        shown = " -> ".join(chain[:6]) + (" ..." if len(chain) > 6 else "")
        print(f"path without a register: {start_name} to {end_name} through {len(chain)} cells ({shown})")
    checked = f"{len(input_bits)} input bits, {len(output_bits)} output bits, {len(cells)} cells"
    if found:
        print(f"FAIL: {len(found)} port pairs of {args.top} joined without a register ({checked})")
        return 1
    print(f"PASS: every path of {args.top} from an input to an output passes a register ({checked})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
