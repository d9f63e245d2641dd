#!/usr/bin/env python3
import argparse
import os
import re
import sys
import traceback
from collections import defaultdict

POINT = re.compile(r"^C '(.*)' (\d+)$")
LINE_TYPES = ("line", "branch")


def read_points(paths, root):
    """Highest count of every source line that has a line or branch point."""
    counts = defaultdict(dict)
    for path in paths:
        with open(path) as f:
            lines = f.read().splitlines()
        if not lines or not lines[0].startswith("# SystemC::Coverage"):
            raise ValueError(f"{path}: not a Verilator coverage file")
        for number, text in enumerate(lines[1:], 2):
            match = POINT.match(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line: {text[:80]}")
            keys = dict(field.split("\x02", 1) for field in match.group(1).split("\x01") if field)
            if "f" not in keys or "l" not in keys or "t" not in keys:
                raise ValueError(f"{path}:{number}: point without file, line or type")
            if keys["t"] not in LINE_TYPES:
                continue
            source = os.path.normpath(keys["f"])
            if os.path.isabs(source):
                source = os.path.relpath(source, root)
            for line in expand(keys.get("S", keys["l"])):
                seen = counts[source].get(line, 0)
                counts[source][line] = max(seen, int(match.group(2)))
    return counts


def expand(ranges):
    lines = set()
    for part in ranges.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_exclusions(path):
    """Entries of 'file: line text' with an indented reason below each."""
    entries = []
    with open(path) as f:
        for number, raw in enumerate(f, 1):
            text = raw.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            if text[0].isspace():
                if not entries:
                    raise ValueError(f"{path}:{number}: reason without an entry")
                entries[-1]["reason"] = (entries[-1]["reason"] + " " + text.strip()).strip()
                continue
            source, separator, line = text.partition(": ")
            if not separator or not line.strip():
                raise ValueError(f"{path}:{number}: expected 'file: line text'")
            entries.append({"file": os.path.normpath(source), "line": " ".join(line.split()),
                            "reason": "", "where": number, "matched": []})
    for entry in entries:
        if not entry["reason"]:
            raise ValueError(f"{path}:{entry['where']}: {entry['file']} has no reason")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", nargs="+", help="coverage.dat of each run")
    parser.add_argument("--sources", nargs="+", required=True, help="every RTL file that must be covered")
    parser.add_argument("--exclusions", required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--root", default=os.getcwd())
    args = parser.parse_args()

    counts = read_points(args.data, args.root)
    entries = read_exclusions(args.exclusions)
    sources = sorted(os.path.normpath(s) for s in args.sources)
    failed = []

    # exclusions apply to unhit lines only, and each entry must still find its line
    excluded = defaultdict(set)
    for entry in entries:
        if entry["file"] not in sources:
            failed.append(f"exclusion at line {entry['where']} names {entry['file']}, not an RTL file")
            continue
        with open(entry["file"]) as f:
            text = [" ".join(line.split()) for line in f]
        points = counts.get(entry["file"], {})
        for number, line in enumerate(text, 1):
            if line == entry["line"] and number in points:
                entry["matched"].append(number)
                if points[number] == 0:
                    excluded[entry["file"]].add(number)
        if not entry["matched"]:
            failed.append(f"exclusion at line {entry['where']} matches no line with a point in {entry['file']}")

    # per file
    rows = []
    total_lines = total_hit = 0
    for source in sources:
        points = counts.get(source)
        if points is None:
            rows.append((source, 0, 0, 0, None))
            continue
        skip = excluded[source]
        lines = [n for n in points if n not in skip]
        hit = sum(1 for n in lines if points[n] > 0)
        total_lines += len(lines)
        total_hit += hit
        percent = 100.0 * hit / len(lines) if lines else 100.0
        rows.append((source, len(lines), hit, len(skip), percent))

    outside = sorted(s for s in counts if s.startswith("rtl" + os.sep) and s not in sources)
    for source in outside:
        failed.append(f"{source} has points but is not in the source list")

    width = max(len(r[0]) for r in rows)
    print(f"{'file':<{width}}  lines    hit  excluded  covered")
    for source, lines, hit, skip, percent in rows:
        if percent is None:
            print(f"{source:<{width}}  {'-':>5}  {'-':>5}  {'-':>8}  no line points")
            continue
        mark = "" if percent >= args.minimum else "  below"
        print(f"{source:<{width}}  {lines:>5}  {hit:>5}  {skip:>8}  {percent:6.2f} %{mark}")
        if percent < args.minimum:
            failed.append(f"{source} {percent:.2f} % below {args.minimum:g} %")
    if not total_lines:
        failed.append("no RTL line points in the coverage data")
        overall = 0.0
    else:
        overall = 100.0 * total_hit / total_lines
    print(f"{'overall':<{width}}  {total_lines:>5}  {total_hit:>5}  "
          f"{sum(len(s) for s in excluded.values()):>8}  {overall:6.2f} %")
    if overall < args.minimum:
        failed.append(f"overall {overall:.2f} % below {args.minimum:g} %")

    # every excluded line with its reason, then the unhit lines
    print()
    for entry in entries:
        for number in entry["matched"]:
            state = "excluded" if number in excluded[entry["file"]] else "hit, exclusion not needed"
            print(f"{state}  {entry['file']}:{number}  {entry['line']}")
            print(f"          {entry['reason']}")
    print()
    for source in sources:
        points = counts.get(source, {})
        missed = sorted(n for n, c in points.items() if c == 0 and n not in excluded[source])
        if missed:
            with open(source) as f:
                text = f.read().splitlines()
            for number in missed:
                line = " ".join(text[number - 1].split()) if number <= len(text) else ""
                print(f"unhit  {source}:{number}  {line}")

    print()
    for message in failed:
        print("FAIL " + message)
    print(f"coverage: {overall:.2f} % of {total_lines} lines, {len(failed)} failures")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
