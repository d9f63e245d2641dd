#!/usr/bin/env python3
import argparse
import re
import sys


def read_run(path):
    try:
        with open(path) as f:
            log = f.read()
    except FileNotFoundError:
        return None, "no log"

    # estimates before routing carry the same line, so only the part after it counts
    routed = log.split("Info: Routing complete.", 1)
    if len(routed) < 2:
        return None, "not routed"
    after = routed[1]
    fmax = re.findall(r"Max frequency for clock\s+'[^']+': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz", after)
    if not fmax:
        return None, "no frequency after routing"
    if "Program finished normally" not in after and "ERROR: Max frequency" not in after:
        return None, "run did not finish"
    cells = {}
    for name in ("TRELLIS_COMB", "TRELLIS_FF"):
        found = re.findall(name + r":\s+(\d+)/", log)
        if not found:
            return None, f"no {name} count"
        cells[name] = int(found[-1])
    # nextpnr lists hold violations only when there are some
    hold = re.findall(r"Hold/min time violation for [^\n]*", after)
    reached, verdict, target = fmax[-1]
    return {"fmax": float(reached), "met": verdict == "PASS", "target": float(target),
            "hold": hold, **cells}, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", action="append", required=True,
                        help="NAME:MIN:LOG[,LOG...], MIN runs of NAME must meet the clock")
    args = parser.parse_args()

    failed = []
    for item in args.unit:
        name, minimum, logs = item.split(":", 2)
        met = 0
        for path in logs.split(","):
            run, problem = read_run(path)
            if run is None:
                print(f"{path}: {problem}")
                failed.append(f"{path} {problem}")
                continue
            met += run["met"]
            print(f"{path}: TRELLIS_COMB {run['TRELLIS_COMB']} TRELLIS_FF {run['TRELLIS_FF']}, "
                  f"{run['fmax']:.2f} MHz ({'PASS' if run['met'] else 'FAIL'} at {run['target']:.2f} MHz), "
                  f"{len(run['hold'])} hold violations")
            for line in run["hold"][:5]:
                print("  " + line)
            if run["hold"]:
                failed.append(f"{path} hold")
        print(f"{name}: {met} runs meet the clock, {minimum} needed")
        if met < int(minimum):
            failed.append(f"{name} clock")

    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
