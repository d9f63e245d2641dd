#!/usr/bin/env python3
"""Fmax, hold and cell use of the out-of-context lane runs, one log and report per seed."""

import argparse
import json
import re
import sys
from pathlib import Path

FINISHED = "Program finished normally."
# nextpnr lists hold violations only when there is at least one
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for")


def seed_result(log_path, target):
    report_path = log_path.with_suffix(".json")
    if not log_path.exists():
        return None, f"{log_path}: no log"
    log = log_path.read_text(errors="replace")
    if FINISHED not in log:
        return None, f"{log_path}: nextpnr did not finish"
    if "Routing complete." not in log:
        return None, f"{log_path}: no finished routing"
    if not report_path.exists():
        return None, f"{report_path}: no report"
    report = json.loads(report_path.read_text())
    figure = report.get("fmax", {}).get("clk")
    if figure is None:
        return None, f"{report_path}: no figure for clk"

    counts = [int(n) for n in HOLD_COUNT.findall(log)]
    hold = max(counts + [len(HOLD_PATH.findall(log))])
    used = {cell: numbers["used"] for cell, numbers in report.get("utilization", {}).items()
            if numbers["used"]}
    return {"achieved": figure["achieved"], "hold": hold, "used": used,
            "met": figure["achieved"] >= target}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", type=Path, help="nextpnr logs, the report beside each as .json")
    parser.add_argument("--target", type=float, required=True, help="MHz")
    parser.add_argument("--needed", type=int, required=True, help="seeds that must reach the target")
    arguments = parser.parse_args()

    failed = []
    met = 0
    used = None
    for log_path in arguments.logs:
        result, problem = seed_result(log_path, arguments.target)
        if problem:
            print(problem)
            failed.append(log_path.stem)
            continue
        verdict = "met" if result["met"] else "MISSED"
        print(f"{log_path.stem}: clk {result['achieved']:.1f} MHz against {arguments.target:.0f} MHz, "
              f"{verdict}, hold violations {result['hold']}")
        met += result["met"]
        if result["hold"]:
            failed.append(f"{log_path.stem} hold")
        used = used or result["used"]

    for cell, count in sorted((used or {}).items()):
        print(f"{cell:16s} {count}")
    print(f"{met} of {len(arguments.logs)} seeds reach {arguments.target:.0f} MHz, {arguments.needed} needed")
    if met < arguments.needed:
        failed.append("fmax")
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
