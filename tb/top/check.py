#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import link_out  # noqa: E402
from model.top import read_expected  # noqa: E402

LATENCY_LIMIT_US = 100.0
WORST_LATENCY = 0x0118


def read_case(folder):
    frames = {}
    expects = {}
    limits = {}
    with open(os.path.join(folder, "case.txt")) as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "frame":
                frames[int(fields[1])] = int(fields[3])
            elif fields[0] == "expect":
                expects[int(fields[1], 16)] = int(fields[2], 0)
            elif fields[0] == "expect_at_most":
                limits[int(fields[1], 16)] = int(fields[2], 0)
    return frames, expects, limits


def read_events(folder):
    frame_end = {}
    reads = {}
    totals = {}
    with open(os.path.join(folder, "events.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "frame":
                frame_end[int(fields[1])] = int(fields[3])
            elif fields[0] == "spi" and fields[1] == "read":
                reads.setdefault(int(fields[2], 16), []).append(int(fields[3], 16))
            elif len(fields) == 2:
                totals[fields[0]] = int(fields[1])
    return frame_end, reads, totals


def read_link(folder):
    times, words = [], []
    with open(os.path.join(folder, "link.txt")) as f:
        for line in f:
            stamp, word = line.split()
            times.append(int(stamp))
            words.append(int(word, 16))
    return times, words


def describe(words):
    fields = link_out.header_fields(words[0])
    return (f"user {fields['user']} symbol {fields['symbol']} status {fields['status']} "
            f"{fields['llr_words']} LLR words")


def compare_stream(stream, got, expected):
    got_words = [p.words for p in got]
    if got_words == expected:
        return None
    for index, (g, e) in enumerate(zip(got_words, expected)):
        if g != e:
            where = next((k for k, (a, b) in enumerate(zip(g, e)) if a != b), min(len(g), len(e)))
            seen = f"{g[where]:012x}" if where < len(g) else "nothing"
            wanted = f"{e[where]:012x}" if where < len(e) else "nothing"
            count = sum(1 for a, b in zip(got_words, expected) if a != b)
            return (f"{count} packets differ, first packet {index} ({describe(e)}) "
                    f"at word {where}: {seen}, expected {wanted}")
    return f"{len(got_words)} packets, expected {len(expected)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("run")
    args = parser.parse_args()

    frames, expects, limits = read_case(args.case)
    expected = read_expected(os.path.join(args.case, "expected.txt"))
    frame_end, reads, totals = read_events(args.run)
    times, words = read_link(args.run)

    passed = failed = 0

    def verdict(ok, message):
        nonlocal passed, failed
        print(("ok   " if ok else "FAIL ") + message)
        if ok:
            passed += 1
        else:
            failed += 1

    # link structure
    verdict(bool(words), f"{len(words)} output words captured")
    verdict(totals.get("slips", 1) == 0, f"word alignment slips: {totals.get('slips')}")
    decoded = None
    if words:
        try:
            decoded = link_out.decode_link(words, strict=False)
        except link_out.LinkError as error:
            verdict(False, f"link: {error}")
    if decoded is not None:
        for error in decoded.errors[:10]:
            print("     " + error)
        verdict(not decoded.errors, f"link decode errors: {len(decoded.errors)}")

    # packets, in order within each stream
    for stream in range(8):
        got = decoded.packets.get(stream, []) if decoded else []
        problem = compare_stream(stream, got, expected.get(stream, []))
        verdict(problem is None, f"stream {stream}: {len(expected.get(stream, []))} packets"
                + ("" if problem is None else ": " + problem))

    # a user with dropped samples leaves flagged as lost
    def lost(packets):
        return sum(1 for words in packets if link_out.header_fields(words[0])["status"] == link_out.LOST)

    got_lost = sum(lost([p.words for p in decoded.packets[s]]) for s in range(8)) if decoded else 0
    want_lost = sum(lost(expected.get(s, [])) for s in range(8))
    verdict(got_lost == want_lost, f"users lost on the link: {got_lost}, expected {want_lost}")

    # latency from the last sample in to the last word of the symbol out
    last_out = {}
    if decoded:
        for position, header, _ in decoded.segments:
            symbol = (header >> 25) & 0xFF
            last_out[symbol] = max(last_out.get(symbol, 0), times[position])
    for frame, symbol in sorted(frames.items()):
        if frame not in frame_end or symbol not in last_out:
            verdict(False, f"frame {frame} symbol {symbol}: no output seen")
            continue
        latency = (last_out[symbol] - frame_end[frame]) * 1e-6
        verdict(latency <= LATENCY_LIMIT_US,
                f"frame {frame} symbol {symbol}: latency {latency:.2f} us")

    # registers
    for address, value in sorted(expects.items()):
        seen = reads.get(address)
        if not seen:
            verdict(False, f"register {address:04x} was not read")
            continue
        verdict(seen[-1] == value, f"register {address:04x} reads {seen[-1]:#x}, expected {value:#x}")

    for address, limit in sorted(limits.items()):
        seen = reads.get(address)
        if not seen:
            verdict(False, f"register {address:04x} was not read")
            continue
        verdict(seen[-1] <= limit, f"register {address:04x} reads {seen[-1]}, at most {limit}")

    if WORST_LATENCY in reads:
        cycles = reads[WORST_LATENCY][-1]
        print(f"     worst latency register: {cycles} tx_sclk cycles, {cycles / 150.0:.2f} us")
    print(f"top {os.path.basename(os.path.normpath(args.case))}: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
