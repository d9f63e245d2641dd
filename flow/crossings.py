#!/usr/bin/env python3
import argparse
import re
import sys

# worst routed delay allowed per clock pair, from the crossing table of the
# specification; nextpnr reports only the worst path of a pair, so a pair is
# held to its tightest row, and None marks a pair whose rows are all
# asynchronous assertions or pin inputs
FASTER_PERIOD = 6.67
BOUNDS = {
    ("ctrl_clk", "rx_clk"): 3.3,
    ("ctrl_clk", "tx_eclk"): 3.3,
    ("ctrl_clk", "tx_eclk90"): 3.3,
    ("rx_clk", "async"): 1.4,
    ("tx_eclk", "async"): 1.4,
    ("tx_eclk90", "async"): 1.4,
    ("ctrl_clk", "async"): 300.0,
    ("ctrl_clk", "tx_sclk"): 300.0,
    ("rx_clk", "ctrl_clk"): 20.0,
    ("async", "ctrl_clk"): 20.0,
    ("ctrl_clk", "rx_sclk"): FASTER_PERIOD,
    ("rx_sclk", "core_clk"): FASTER_PERIOD,
    ("core_clk", "rx_sclk"): FASTER_PERIOD,
    ("core_clk", "tx_sclk"): FASTER_PERIOD,
    ("tx_sclk", "core_clk"): FASTER_PERIOD,
    ("rx_sclk", "tx_sclk"): FASTER_PERIOD,
    ("tx_sclk", "rx_sclk"): FASTER_PERIOD,
    ("rx_sclk", "ctrl_clk"): 20.0,
    ("core_clk", "ctrl_clk"): 20.0,
    ("tx_sclk", "ctrl_clk"): 20.0,
    ("ctrl_clk", "core_clk"): None,
    ("async", "rx_sclk"): None,
    ("async", "core_clk"): None,
    ("async", "tx_sclk"): None,
}

# the STOP paths must be present, or the check has nothing to hold
REQUIRED = [("rx_clk", "async"), ("tx_eclk", "async"), ("tx_eclk90", "async")]

LINE = re.compile(r"^Info: Max delay (posedge \S+|negedge \S+|<async>)\s+-> (posedge \S+|negedge \S+|<async>)\s*: ([\d.]+) ns")


def clock(text):
    if text == "<async>":
        return "async"
    name = text.split()[1]
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    args = parser.parse_args()

    with open(args.log) as f:
        lines = f.read().splitlines()

    # only the figures after routing count
    try:
        start = max(i for i, line in enumerate(lines) if line.startswith("Info: Routing complete."))
    except ValueError:
        print("FAIL: the log holds no finished routing")
        return 1

    delays = {}
    for line in lines[start:]:
        if line.startswith("Info: Max delay"):
            match = LINE.match(line)
            if not match:
                print(f"FAIL: unparsed line: {line}")
                return 1
            delays[(clock(match.group(1)), clock(match.group(2)))] = float(match.group(3))
    if not delays:
        print("FAIL: no cross-domain delay after routing")
        return 1

    failed = []
    print(f"{'from':<12} {'to':<12} {'routed ns':>9} {'bound ns':>9}")
    for pair in sorted(delays):
        delay = delays[pair]
        if pair not in BOUNDS:
            print(f"{pair[0]:<12} {pair[1]:<12} {delay:>9.2f} {'?':>9} not in the crossing table")
            failed.append("%s->%s" % pair)
            continue
        bound = BOUNDS[pair]
        if bound is None:
            print(f"{pair[0]:<12} {pair[1]:<12} {delay:>9.2f} {'none':>9}")
            continue
        verdict = "ok" if delay < bound else "OVER"
        print(f"{pair[0]:<12} {pair[1]:<12} {delay:>9.2f} {bound:>9.2f} {verdict}")
        if delay >= bound:
            failed.append("%s->%s" % pair)
    for pair in REQUIRED:
        if pair not in delays:
            print("FAIL: no routed path for %s -> %s" % pair)
            failed.append("%s->%s" % pair)

    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS: every crossing within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
