#!/usr/bin/env python3
"""Timing, hold and utilization of rx_core from out-of-context nextpnr-ecp5 runs."""

import argparse
import json
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'clk': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for ")


def read_run(prefix):
    """Figures of one seed, or the reason why there are none."""
    log_path, report_path, status_path = (Path(f"{prefix}.{ext}") for ext in ("log", "json", "status"))
    for path in (log_path, report_path, status_path):
        if not path.exists():
            return None, f"no {path.name}"
    status = status_path.read_text().strip()
    if status != "0":
        return None, f"nextpnr exited with {status}"
    log = log_path.read_text()
    if "Routing complete." not in log or "Program finished normally." not in log:
        return None, "the log holds no finished routing"

    # the last figure in the log is the routed one and must agree with the report
    logged = FMAX.findall(log)
    if not logged:
        return None, "no frequency line for clk in the log"
    report = json.loads(report_path.read_text())
    if "clk" not in report.get("fmax", {}):
        return None, "no figure for clk in the report"
    achieved = report["fmax"]["clk"]["achieved"]
    if abs(float(logged[-1][0]) - achieved) > 0.01:
        return None, f"log {logged[-1][0]} MHz and report {achieved:.2f} MHz differ"

    # nextpnr prints the hold count only when it is not zero
    counts = [int(count) for count in HOLD_COUNT.findall(log)]
    paths = len(HOLD_PATH.findall(log))
    hold = max(counts + [paths])
    if paths and not counts:
        return None, "hold violation paths without a count"

    used = {cell: figures["used"] for cell, figures in report.get("utilization", {}).items() if figures["used"]}
    return {"fmax": achieved, "hold": hold, "used": used}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="path prefix of each seed's .log, .json and .status")
    parser.add_argument("--target", type=float, required=True, help="MHz")
    parser.add_argument("--need", type=int, required=True, help="seeds that must meet the target")
    args = parser.parse_args()

    failed = []
    met = 0
    for prefix in args.runs:
        name = Path(prefix).name
        run, problem = read_run(prefix)
        if run is None:
            print(f"{name}: FAIL, {problem}")
            failed.append(name)
            continue
        verdict = "met" if run["fmax"] >= args.target else "missed"
        met += run["fmax"] >= args.target
        print(f"{name}: {run['fmax']:.1f} MHz against {args.target:.0f} MHz, {verdict}; "
              f"hold violations {run['hold']}; "
              + ", ".join(f"{cell} {count}" for cell, count in sorted(run["used"].items())))
        if run["hold"]:
            failed.append(f"{name} hold")

    print(f"{met} of {len(args.runs)} seeds meet {args.target:.0f} MHz, {args.need} needed")
    if met < args.need:
        failed.append("frequency")
    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
