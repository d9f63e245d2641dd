#!/usr/bin/env python3
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

GOOD_LOG = """Info: Max frequency for clock '$glbnet$core_clk': 95.10 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock '$glbnet$tx_sclk': 160.00 MHz (PASS at 150.01 MHz)
"""
MISS_LOG = """Info: Max frequency for clock '$glbnet$core_clk': 85.10 MHz (FAIL at 90.00 MHz)
Info: Max frequency for clock '$glbnet$tx_sclk': 160.00 MHz (PASS at 150.01 MHz)
"""
HOLD_LOG = GOOD_LOG + "Warning: Hold/min time violation for path 'a' -> 'b': -0.12 ns\n"

STOP_LINES = """Info: Max delay posedge $glbnet$rx_clk$TRELLIS_IO_IN -> <async>                             : 1.12 ns
Info: Max delay posedge $glbnet$tx_eclk              -> <async>                             : 1.25 ns
Info: Max delay posedge tx_eclk90                    -> <async>                             : 1.30 ns
"""
ROUTED = "Info: Routing complete.\n"
FIFO_LINE = "Info: Max delay posedge $glbnet$rx_sclk              -> posedge $glbnet$core_clk            : %s ns\n"
CROSS_GOOD = ROUTED + STOP_LINES + FIFO_LINE % "1.41"
CROSS_SLOW_STOP = ROUTED + STOP_LINES.replace("1.25", "5.10") + FIFO_LINE % "1.41"
CROSS_SLOW_FIFO = ROUTED + STOP_LINES + FIFO_LINE % "7.02"
CROSS_NO_STOP = ROUTED + FIFO_LINE % "1.41"
CROSS_UNKNOWN = CROSS_GOOD + "Info: Max delay posedge $glbnet$spare_clk -> posedge $glbnet$core_clk : 1.00 ns\n"
CROSS_GARBLED = CROSS_GOOD + "Info: Max delay posedge $glbnet$rx_sclk -> 1.00 ns\n"


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as f:
        f.write(content if isinstance(content, str) else json.dumps(content))
    return path


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(HERE, script), *args],
                            capture_output=True, text=True)
    return result.returncode


def main():
    folder = sys.argv[1]
    netlist = write(folder, "netlist.json", {"modules": {"deprec_top": {"ports": {
        "rx_data": {"bits": list(range(12))}, "ref_clk": {"bits": [20]}}}}})

    def stat(**cells):
        name = "stat-" + "-".join(f"{k}{v}" for k, v in cells.items()) + ".json"
        return write(folder, name, {"design": {"num_cells_by_type": cells}})

    def pack(used):
        return write(folder, f"pack-{used}.json", {"utilization": {
            "DP16KD": {"used": used, "available": 208}}})

    cases = [
        ("utilization within limits", 0, "utilization.py",
         [stat(LUT4=1000, DP16KD=200, MULT18X18D=150), netlist]),
        ("too many block rams", 1, "utilization.py", [stat(LUT4=1000, DP16KD=209), netlist]),
        ("too many multipliers", 1, "utilization.py", [stat(MULT18X18D=157), netlist]),
        ("carry cells push luts over", 1, "utilization.py",
         [stat(LUT4=80000, CCU2C=2000), netlist]),
        ("luts over, listed as a known miss", 0, "utilization.py",
         [stat(LUT4=80000, CCU2C=2000), netlist, "--known-miss", "LUT4"]),
        ("luts within, still listed as a known miss", 1, "utilization.py",
         [stat(LUT4=1000), netlist, "--known-miss", "LUT4"]),
        ("known miss does not cover another resource", 1, "utilization.py",
         [stat(LUT4=80000, CCU2C=2000, DP16KD=209), netlist, "--known-miss", "LUT4"]),
        ("pack fits", 0, "pack_use.py", [pack(208)]),
        ("pack over, listed as a known miss", 0, "pack_use.py", [pack(209), "--known-miss", "DP16KD"]),
        ("pack within, still listed as a known miss", 1, "pack_use.py",
         [pack(208), "--known-miss", "DP16KD"]),
        ("pack over", 1, "pack_use.py", [pack(209)]),
        ("pack without utilization", 1, "pack_use.py", [write(folder, "empty.json", {})]),
        ("every clock met", 0, "timing.py",
         ["missing.json", write(folder, "good.log", GOOD_LOG), "--expect", "core_clk"]),
        ("core clock missed", 1, "timing.py", ["missing.json", write(folder, "miss.log", MISS_LOG)]),
        ("hold violation", 1, "timing.py", ["missing.json", write(folder, "hold.log", HOLD_LOG)]),
        ("expected clock absent", 1, "timing.py",
         ["missing.json", write(folder, "good2.log", GOOD_LOG), "--expect", "rx_sclk"]),
        ("empty log", 1, "timing.py", ["missing.json", write(folder, "empty.log", "")]),
        ("crossings within bounds", 0, "crossings.py", [write(folder, "cross-good.log", CROSS_GOOD)]),
        ("STOP route over 1.4 ns", 1, "crossings.py", [write(folder, "cross-stop.log", CROSS_SLOW_STOP)]),
        ("FIFO pointer over a period", 1, "crossings.py", [write(folder, "cross-fifo.log", CROSS_SLOW_FIFO)]),
        ("STOP paths absent", 1, "crossings.py", [write(folder, "cross-nostop.log", CROSS_NO_STOP)]),
        ("crossing not in the table", 1, "crossings.py", [write(folder, "cross-unknown.log", CROSS_UNKNOWN)]),
        ("unparsed delay line", 1, "crossings.py", [write(folder, "cross-garbled.log", CROSS_GARBLED)]),
        ("routing not finished", 1, "crossings.py",
         [write(folder, "cross-unrouted.log", CROSS_GOOD.replace(ROUTED, ""))]),
        ("nothing placed", 1, "placement.py",
         [write(folder, "routed.json", {"modules": {"top": {"cells": {}}}}),
          os.path.join(folder, "placement.png")]),
    ]

    failed = 0
    for name, expected, script, args in cases:
        status = run(script, *args)
        verdict = (status == 0) == (expected == 0)
        print(f"{'ok  ' if verdict else 'FAIL'} {script:<16} {name} (exit {status})")
        failed += not verdict
    print(f"flow checks: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
