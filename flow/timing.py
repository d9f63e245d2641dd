#!/usr/bin/env python3
import argparse
import json
import re
import sys


def clock_name(net):
    return net.replace("$glbnet$", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--expect", action="append", default=[],
                        help="clock that must appear in the report")
    parser.add_argument("--runtime", help="file holding the run time in seconds")
    args = parser.parse_args()

    with open(args.log) as f:
        log = f.read()

    # nextpnr stops without a report when a clock fails, so the log is read too
    logged = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                        r"\((PASS|FAIL) at ([\d.]+) MHz", log)
    if not logged:
        print("FAIL: no frequency lines in the log")
        return 1
    final = {}
    fmax = {}
    for net, reached, verdict, target in logged:
        final[net] = verdict
        fmax[net] = {"achieved": float(reached), "constraint": float(target)}

    try:
        with open(args.report) as f:
            fmax = json.load(f)["fmax"]
    except FileNotFoundError:
        print("no report, frequencies taken from the log")
    if not fmax:
        print("FAIL: no clock is timed")
        return 1

    failed = []
    print(f"{'clock':<28} {'target MHz':>10} {'reached MHz':>11} {'margin':>7}")
    for net in sorted(fmax):
        target = fmax[net]["constraint"]
        reached = fmax[net]["achieved"]
        margin = 100.0 * (reached - target) / target
        verdict = "ok" if reached >= target else "MISS"
        print(f"{clock_name(net):<28} {target:>10.2f} {reached:>11.2f} {margin:>6.1f}% {verdict}")
        if reached < target or final.get(net) == "FAIL":
            failed.append(clock_name(net))
    for name in args.expect:
        if not any(name in clock_name(net) for net in fmax):
            print(f"FAIL: clock {name} is not timed")
            failed.append(name)

    hold = re.findall(r"Hold/min time violation.*", log)
    print(f"hold violations reported: {len(hold)}")
    for line in hold[:10]:
        print("  " + line)
    if hold:
        failed.append("hold")

    if args.runtime:
        with open(args.runtime) as f:
            seconds = float(f.read().split()[0])
        print(f"place and route time: {seconds:.0f} s")

    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS: every clock meets its target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
