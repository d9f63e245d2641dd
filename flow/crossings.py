#!/usr/bin/env python3
import argparse
import re
import sys

# worst routed delay allowed per clock pair, from the crossing table of the
# specification; nextpnr reports only the worst path of a pair, so a pair is
# held to its tightest row, and None marks a pair whose rows are all
# asynchronous assertions or pin inputs. The receive domain is taken at the
# fastest forwarded clock allowed, 3.4 % over nominal (rx_clk 310.2 MHz,
# rx_sclk 155.1 MHz), so its STOP route keeps 0.27 ns of setup inside half of
# 3.224 ns, and a period is rounded down.
SCLK_PERIOD = 6.67
RX_SCLK_PERIOD = 6.44
BOUNDS = {
    ("ctrl_clk", "rx_clk"): 3.22,
    ("ctrl_clk", "tx_eclk"): 3.3,
    ("ctrl_clk", "tx_eclk90"): 3.3,
    ("rx_clk", "async"): 1.34,
    ("tx_eclk", "async"): 1.4,
    ("tx_eclk90", "async"): 1.4,
    ("ctrl_clk", "async"): 300.0,
    ("ctrl_clk", "tx_sclk"): 300.0,
    ("rx_clk", "ctrl_clk"): 20.0,
    ("async", "ctrl_clk"): 20.0,
    ("ctrl_clk", "rx_sclk"): RX_SCLK_PERIOD,
    ("rx_sclk", "core_clk"): RX_SCLK_PERIOD,
    ("core_clk", "rx_sclk"): RX_SCLK_PERIOD,
    ("core_clk", "tx_sclk"): SCLK_PERIOD,
    ("tx_sclk", "core_clk"): SCLK_PERIOD,
    ("rx_sclk", "tx_sclk"): RX_SCLK_PERIOD,
    ("tx_sclk", "rx_sclk"): RX_SCLK_PERIOD,
    ("rx_sclk", "ctrl_clk"): 20.0,
    ("core_clk", "ctrl_clk"): 20.0,
    ("tx_sclk", "ctrl_clk"): 20.0,
    ("ctrl_clk", "core_clk"): None,
    ("async", "rx_sclk"): None,
    ("async", "core_clk"): None,
    ("async", "tx_sclk"): None,
}

# The pin to ctrl_clk bound above is far looser than the host timing. The
# MISO budget takes the SCK and MISO routes, and the MOSI and spi_cs_n sampling
# window takes their difference from the SCK route. The routes come from
# flow/postroute.py.
SPI_ROUTE_BOUND = 3.5
SPI_DIFFERENCE_BOUND = 3.5
SPI_PINS = ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso"]
SPI_LINE = re.compile(r"^postroute: (spi_\w+) route ([\d.]+) ns, ")

# the STOP paths must be present, or the check has nothing to hold
REQUIRED = [("rx_clk", "async"), ("tx_eclk", "async"), ("tx_eclk90", "async")]

LINE = re.compile(r"^Info: Max delay (posedge \S+|negedge \S+|<async>)\s+-> (posedge \S+|negedge \S+|<async>)\s*: ([\d.]+) ns")


def clock(text):
    if text == "<async>":
        return "async"
    name = text.split()[1]
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def spi_routes(path):
    try:
        with open(path) as f:
            lines = [line for line in f.read().splitlines() if line.startswith("postroute: spi_")]
    except OSError as error:
        print(f"FAIL: cannot read {path}: {error.strerror}")
        return ["spi routes"]

    routes = {}
    failed = []
    for line in lines:
        match = SPI_LINE.match(line)
        if not match or match.group(1) not in SPI_PINS:
            print(f"FAIL: {line}")
            failed.append(line.split()[1])
            continue
        routes[match.group(1)] = float(match.group(2))

    for pin in SPI_PINS:
        if pin not in routes and pin not in failed:
            print(f"FAIL: no route for {pin}")
            failed.append(pin)

    for pin in ("spi_sck", "spi_miso"):
        if pin in routes:
            verdict = "ok" if routes[pin] <= SPI_ROUTE_BOUND else "OVER"
            print(f"{pin:<25} {routes[pin]:>9.2f} {SPI_ROUTE_BOUND:>9.2f} {verdict}")
            if verdict != "ok":
                failed.append(pin)
    for pin in ("spi_mosi", "spi_cs_n"):
        if pin in routes and "spi_sck" in routes:
            difference = routes["spi_sck"] - routes[pin]
            verdict = "ok" if abs(difference) <= SPI_DIFFERENCE_BOUND else "OVER"
            print(f"{'spi_sck less ' + pin:<25} {difference:>9.2f} {SPI_DIFFERENCE_BOUND:>9.2f} {verdict}")
            if verdict != "ok":
                failed.append("spi_sck-" + pin)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("routes", help="output of the post-route script")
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

    print()
    print(f"{'SPI route':<25} {'routed ns':>9} {'bound ns':>9}")
    failed += spi_routes(args.routes)

    if failed:
        print("FAIL: " + ", ".join(failed))
        return 1
    print("PASS: every crossing within its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
