#!/usr/bin/env python3
"""Timing and utilization of rx_core from nextpnr-ecp5 reports."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--target", type=float, required=True, help="MHz")
    args = parser.parse_args()

    failed = False
    for name in args.reports:
        path = Path(name)
        if not path.exists():
            print(f"{name}: no report")
            failed = True
            continue
        report = json.loads(path.read_text())
        fmax = report.get("fmax", {})
        if "clk" not in fmax:
            print(f"{name}: no figure for clk")
            failed = True
            continue
        achieved = fmax["clk"]["achieved"]
        used = {cell: figures["used"] for cell, figures in report.get("utilization", {}).items() if figures["used"]}
        verdict = "met" if achieved >= args.target else "MISSED"
        print(f"{path.stem}: {achieved:.1f} MHz against {args.target:.0f} MHz, {verdict}; "
              + ", ".join(f"{cell} {count}" for cell, count in sorted(used.items())))
        failed |= achieved < args.target
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
