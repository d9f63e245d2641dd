#!/usr/bin/env python3
"""Fmax and cell use of an out-of-context lane run; fails on a missing figure or a missed target."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--target", type=float, required=True, help="MHz")
    arguments = parser.parse_args()

    path = Path(arguments.report)
    if not path.exists():
        print(f"{path}: no report")
        return 1
    report = json.loads(path.read_text())
    figure = report.get("fmax", {}).get("clk")
    if figure is None:
        print(f"{path}: no figure for clk")
        return 1
    achieved = figure["achieved"]
    used = {cell: numbers["used"] for cell, numbers in report.get("utilization", {}).items()
            if numbers["used"]}
    verdict = "met" if achieved >= arguments.target else "MISSED"
    print(f"clk {achieved:.1f} MHz against {arguments.target:.0f} MHz, {verdict}")
    for cell, count in sorted(used.items()):
        print(f"{cell:16s} {count}")
    return 0 if achieved >= arguments.target else 1


if __name__ == "__main__":
    sys.exit(main())
