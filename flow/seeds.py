#!/usr/bin/env python3
import argparse
import os
import re
import sys

CLOCK_LINE = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)%\s+(ok|MISS)$")


def read(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        return None
    with open(path) as f:
        return f.read().splitlines()


def verdict(lines):
    final = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    return final[-1].split(":")[0] if final else None


def seed_result(folder):
    result = {"fmax": {}, "hold": "?", "crossings": "?", "runtime": "?", "problems": []}

    status = read(folder, "status")
    if status is None or not status or not status[0].strip().isdigit():
        result["problems"].append("no exit status")
    elif int(status[0]) != 0:
        result["problems"].append("exit %s" % status[0].strip())

    timing = read(folder, "timing.txt")
    if timing is None:
        result["problems"].append("no timing.txt")
    else:
        for line in timing:
            match = CLOCK_LINE.match(line.strip())
            if match:
                name = match.group(1).replace("$TRELLIS_IO_IN", "")
                result["fmax"][name] = (float(match.group(3)), float(match.group(2)))
            elif line.startswith("hold violations reported:"):
                result["hold"] = line.split(":")[1].strip()
            elif line.startswith("place and route time:"):
                result["runtime"] = line.split(":")[1].strip()
        if not result["fmax"]:
            result["problems"].append("no clock in timing.txt")
        if verdict(timing) != "PASS":
            result["problems"].append("timing")

    crossings = read(folder, "crossings.txt")
    if crossings is None:
        result["problems"].append("no crossings.txt")
    else:
        over = sum(1 for line in crossings if line.rstrip().endswith("OVER"))
        result["crossings"] = "%d over" % over if over else "ok"
        if verdict(crossings) != "PASS":
            result["problems"].append("crossings")

    bitstream = read(folder, "bitstream.txt")
    if bitstream is None or verdict(bitstream) != "PASS":
        result["problems"].append("bitstream")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("runs", nargs="+", help="seed=folder")
    args = parser.parse_args()

    results = {}
    for run in args.runs:
        seed, _, folder = run.partition("=")
        if not folder:
            print(f"FAIL: argument {run!r} is not seed=folder")
            return 1
        results[seed] = seed_result(folder)
    if args.committed not in results:
        print(f"FAIL: the committed seed {args.committed} was not run")
        return 1

    clocks = sorted({name for r in results.values() for name in r["fmax"]})
    header = ["seed"] + clocks + ["hold", "crossings", "time s", "result"]
    rows = []
    for seed, r in results.items():
        cells = [seed + (" (committed)" if seed == args.committed else "")]
        for name in clocks:
            reached, target = r["fmax"].get(name, (None, None))
            if reached is None:
                cells.append("-")
            else:
                cells.append(f"{reached:.2f}" + ("" if reached >= target else " MISS"))
        cells += [r["hold"], r["crossings"], r["runtime"].replace(" s", "")]
        cells.append("pass" if not r["problems"] else "FAIL (" + ", ".join(r["problems"]) + ")")
        rows.append(cells)

    targets = {}
    for r in results.values():
        for name, (_, target) in r["fmax"].items():
            targets[name] = target
    rows.insert(0, ["target MHz"] + [f"{targets[name]:.2f}" for name in clocks] + ["0", "ok", "", ""])
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    committed_pass = not results[args.committed]["problems"]
    others = [seed for seed in results if seed != args.committed]
    others_pass = [seed for seed in others if not results[seed]["problems"]]
    print(f"committed seed {args.committed}: {'pass' if committed_pass else 'FAIL'}, "
          f"other seeds passing: {len(others_pass)} of {len(others)}")
    if committed_pass and others_pass:
        print("PASS: the committed seed and at least one other pass")
        return 0
    print("FAIL: the committed seed and at least one other must pass")
    return 1


if __name__ == "__main__":
    sys.exit(main())
