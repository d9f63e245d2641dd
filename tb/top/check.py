#!/usr/bin/env python3
import argparse
import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import backend, link_out  # noqa: E402
from model.top import read_expected  # noqa: E402

LATENCY_LIMIT_US = 100.0
WORST_LATENCY = 0x0118
OUTCOMES = ("exact", "lost", "missing")
LLR_BITS = 5


def read_case(folder):
    case = {"frames": {}, "measured": {}, "expects": {}, "at_most": {}, "at_least": {},
            "outcomes": {}, "spi": [], "restarts": 0, "recover": None, "leaves_after": [],
            "misses": []}
    with open(os.path.join(folder, "case.txt")) as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            key = fields[0]
            if key == "frame":
                target = case["measured"] if fields[4:5] == ["measure"] else case["frames"]
                target[int(fields[1])] = int(fields[3])
            elif key == "expect":
                case["expects"][int(fields[1], 16)] = int(fields[2], 0)
            elif key == "expect_at_most":
                case["at_most"][int(fields[1], 16)] = int(fields[2], 0)
            elif key == "expect_at_least":
                case["at_least"][int(fields[1], 16)] = int(fields[2], 0)
            elif key == "outcome":
                allowed = set(fields[2].split(","))
                if not allowed <= set(OUTCOMES):
                    raise ValueError(f"unknown outcome in: {line.strip()}")
                case["outcomes"][int(fields[1])] = allowed
            elif key == "link_restarts":
                case["restarts"] = int(fields[1])
            elif key == "known_miss":
                case["misses"].append(line.split(None, 1)[1].strip())
            elif key == "leaves_after":
                case["leaves_after"].append((int(fields[1]), int(fields[2])))
            elif key == "recover":
                case["recover"] = (int(fields[1]), int(fields[2]))
            elif key == "spi":
                access = {"when": fields[1], "kind": fields[2], "address": int(fields[3], 16)}
                if fields[2] == "read" and len(fields) == 6:
                    access["value"] = int(fields[4], 16)
                    access["mask"] = int(fields[5], 16)
                case["spi"].append(access)
    return case


def read_events(folder):
    events = {"start": {}, "end": {}, "spi": [], "totals": {}, "triggers": []}
    with open(os.path.join(folder, "events.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "frame":
                events[fields[2]][int(fields[1])] = int(fields[3])
            elif fields[0] == "spi":
                events["spi"].append((fields[1], int(fields[2], 16), int(fields[3], 16), int(fields[4])))
            elif fields[0] == "trigger":
                events["triggers"].append((fields[1], int(fields[2])))
            elif len(fields) == 2:
                events["totals"][fields[0]] = int(fields[1])
    return events


def read_link(folder):
    times, words = [], []
    with open(os.path.join(folder, "link.txt")) as f:
        for line in f:
            stamp, word = line.split()
            times.append(int(stamp))
            words.append(int(word, 16))
    return times, words


class Decoded:
    def __init__(self):
        self.packets = {s: [] for s in range(8)}
        self.errors = []
        self.cuts = []
        self.regrids = []
        self.segments = []


def decode(words):
    """Packets per stream as the decoder card takes them.

    A sync slot without the sync word ends the grid. The segment in progress
    and every partial packet are then dropped as cut, and the grid is taken
    again from the next sync word. A first segment on a stream with a partial
    packet also cuts that packet. A cut packet is never accepted, and a
    finished packet with a bad length or CRC is an error.
    """
    result = Decoded()
    origin = None
    partial = {}
    segment = None
    left = 0
    body = []

    def cut(stream, position):
        symbol, user, _ = partial.pop(stream)
        result.cuts.append((stream, symbol, user, position))

    def lose_grid(position):
        nonlocal origin, left
        if left:
            stream = (segment >> 37) & 7
            if stream in partial:
                cut(stream, position)
            else:
                result.cuts.append((stream, (segment >> 25) & 0xFF, (segment >> 33) & 0xF, position))
            left = 0
        for stream in list(partial):
            cut(stream, position)
        origin = None

    for position, word in enumerate(words):
        if origin is not None and (position - origin) % link_out.SYNC_INTERVAL == 0:
            if word == link_out.OUTPUT_SYNC:
                continue
            result.regrids.append(position)
            lose_grid(position)
        if origin is None:
            if word == link_out.OUTPUT_SYNC:
                origin = position
            continue

        if left:
            body.append(word)
            left -= 1
            if left:
                continue
            stream = (segment >> 37) & 7
            symbol = (segment >> 25) & 0xFF
            user = (segment >> 33) & 0xF
            first = (segment >> 24) & 1
            last = (segment >> 23) & 1
            result.segments.append((position, segment))
            if first:
                if stream in partial:
                    cut(stream, position)
                partial[stream] = (symbol, user, [])
            elif stream not in partial or partial[stream][:2] != (symbol, user):
                result.errors.append(f"word {position}: stream {stream} continuation without its first segment")
                continue
            partial[stream][2].extend(body)
            if last:
                _, _, packet = partial.pop(stream)
                fields = link_out.header_fields(packet[0])
                good = (len(packet) == fields["llr_words"] + 3
                        and link_out.crc32_words(packet[:-1]) == packet[-1]
                        and (fields["stream"], fields["user"], fields["symbol"]) == (stream, user, symbol))
                if good:
                    result.packets[stream].append(packet)
                else:
                    result.errors.append(f"word {position}: stream {stream} packet of symbol {symbol} "
                                         f"user {user} is malformed")
            continue

        if word == link_out.IDLE:
            continue
        if (word >> 40) == link_out.SEGMENT_TAG:
            count = (word >> 16) & 0x7F
            if not 1 <= count <= link_out.SEGMENT_WORDS or word & 0xFFFF:
                result.errors.append(f"word {position}: bad segment header {word:012x}")
                continue
            segment = word
            left = count
            body = []
            continue
        result.errors.append(f"word {position}: stray word {word:012x} between segments")

    lose_grid(len(words))
    return result


def lost_version(words):
    fields = link_out.header_fields(words[0])
    header = link_out.packet_header(fields["stream"], fields["user"], fields["symbol"],
                                    fields["modulation"], fields["size12"], link_out.LOST, 0)
    return link_out.build_packet(header, backend.report_word(), [])


def key(words):
    fields = link_out.header_fields(words[0])
    return fields["symbol"], fields["user"]


def describe(words):
    fields = link_out.header_fields(words[0])
    return (f"user {fields['user']} symbol {fields['symbol']} status {fields['status']} "
            f"{fields['llr_words']} LLR words")


def first_difference(got, expected):
    where = next((k for k, (a, b) in enumerate(zip(got, expected)) if a != b), min(len(got), len(expected)))
    seen = f"{got[where]:012x}" if where < len(got) else "nothing"
    wanted = f"{expected[where]:012x}" if where < len(expected) else "nothing"
    return f"at word {where}: {seen}, expected {wanted}"


def match_stream(got, expected, outcomes):
    """Outcome of every expected packet, in stream order, and the first problem."""
    results = []
    taken = 0
    for index, packet in enumerate(expected):
        symbol, user = key(packet)
        allowed = outcomes.get(symbol, {"exact"})
        head = got[taken] if taken < len(got) else None
        if head == packet and "exact" in allowed:
            results.append((symbol, user, "exact"))
            taken += 1
        elif head is not None and head == lost_version(packet) and "lost" in allowed:
            results.append((symbol, user, "lost"))
            taken += 1
        elif "missing" in allowed:
            results.append((symbol, user, "missing"))
        else:
            if head is None:
                return results, f"packet {index} ({describe(packet)}) missing"
            return results, (f"packet {index} ({describe(packet)}) differs, "
                             f"{first_difference(head, packet)}")
    if taken < len(got):
        return results, f"{len(got) - taken} packets more than expected, first {describe(got[taken])}"
    return results, None


# planted faults, each of which the checks must catch
def repack(words, llrs):
    fields = link_out.header_fields(words[0])
    return link_out.build_packet(words[0], words[1], backend.pack_llrs(llrs)[:fields["llr_words"]])


def unpack(words):
    fields = link_out.header_fields(words[0])
    count = 12 * fields["size12"] * 2 * (fields["modulation"] + 1)
    stream = 0
    for word in words[2:2 + fields["llr_words"]]:
        stream = (stream << 48) | word
    total = 48 * fields["llr_words"]
    llrs = []
    for k in range(count):
        value = (stream >> (total - LLR_BITS * (k + 1))) & 0x1F
        llrs.append(value - 32 if value & 0x10 else value)
    return llrs


def plant(decoded, spec):
    kind, symbol, *rest = spec.split(":")
    symbol = int(symbol)
    for stream in range(8):
        for index, words in enumerate(decoded.packets[stream]):
            fields = link_out.header_fields(words[0])
            if fields["symbol"] != symbol:
                continue
            if kind not in ("drop", "cut") and fields["status"] != link_out.GOOD:
                continue
            if kind == "llr":
                changed = list(words)
                changed[2] ^= 1 << 47
                decoded.packets[stream][index] = changed[:-1] + [link_out.crc32_words(changed[:-1])]
            elif kind == "lost":
                decoded.packets[stream][index] = lost_version(words)
            elif kind == "drop":
                del decoded.packets[stream][index]
            elif kind == "cut":
                del decoded.packets[stream][index]
                decoded.cuts.append((stream, symbol, fields["user"], 0))
            elif kind == "clip":
                level = int(rest[0])
                llrs = [max(-level, min(level, v)) for v in unpack(words)]
                decoded.packets[stream][index] = repack(words, llrs)
            else:
                raise ValueError(f"unknown plant {spec}")
            print(f"     planted {kind} in stream {stream} packet {index} ({describe(words)})")
            return
    raise ValueError(f"no packet of symbol {symbol} to plant {spec} in")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("run")
    parser.add_argument("--plant", help="kind:symbol[:value], a fault the checks must catch")
    args = parser.parse_args()

    case = read_case(args.case)
    expected = read_expected(os.path.join(args.case, "expected.txt"))
    events = read_events(args.run)
    totals = events["totals"]
    times, words = read_link(args.run)

    passed = failed = missed = 0

    # a listed miss is reported but not failed, and fails once it passes
    def verdict(ok, message):
        nonlocal passed, failed, missed
        listed = any(message.startswith(m) for m in case["misses"])
        if listed and not ok:
            print("MISS " + message + " (listed)")
            missed += 1
            return
        if listed:
            ok = False
            message = "listed miss passes now: " + message
        print(("ok   " if ok else "FAIL ") + message)
        if ok:
            passed += 1
        else:
            failed += 1

    # link structure
    verdict(bool(words), f"{len(words)} output words captured")
    verdict(totals.get("slips", 1) == 0, f"word alignment slips: {totals.get('slips')}")
    decoded = decode(words)
    for error in decoded.errors[:10]:
        print("     " + error)
    verdict(not decoded.errors, f"link decode errors: {len(decoded.errors)}")
    verdict(len(decoded.regrids) <= case["restarts"],
            f"output grid restarts: {len(decoded.regrids)}, at most {case['restarts']}")
    if args.plant:
        plant(decoded, args.plant)

    # packets, in order within each stream
    outcomes = {}
    for stream in range(8):
        want = expected.get(stream, [])
        results, problem = match_stream(decoded.packets[stream], want, case["outcomes"])
        for symbol, user, outcome in results:
            outcomes[(stream, symbol, user)] = outcome
        verdict(problem is None, f"stream {stream}: {len(want)} packets"
                + ("" if problem is None else ": " + problem))

    # a partly sent packet is allowed only where its user may go missing
    for stream, symbol, user, position in decoded.cuts:
        allowed = "missing" in case["outcomes"].get(symbol, set())
        arrived = outcomes.get((stream, symbol, user)) == "exact"
        verdict(allowed and not arrived,
                f"stream {stream} symbol {symbol} user {user} cut at word {position}, dropped by the decoder")

    # flagged users, as a plain count when every packet must be exact
    def lost(packets):
        return sum(1 for p in packets if link_out.header_fields(p[0])["status"] == link_out.LOST)

    if not case["outcomes"]:
        got_lost = sum(lost(decoded.packets[s]) for s in range(8))
        want_lost = sum(lost(expected.get(s, [])) for s in range(8))
        verdict(got_lost == want_lost, f"users lost on the link: {got_lost}, expected {want_lost}")
    else:
        symbols = sorted({symbol for _, symbol, _ in outcomes})
        for symbol in symbols:
            counts = {o: sum(1 for (_, s, _), v in outcomes.items() if s == symbol and v == o)
                      for o in OUTCOMES}
            print(f"     symbol {symbol}: " + ", ".join(f"{counts[o]} {o}" for o in OUTCOMES))

    # latency from the last sample in to the last word of the symbol out
    last_out = {}
    for position, header in decoded.segments:
        symbol = (header >> 25) & 0xFF
        last_out[symbol] = max(last_out.get(symbol, 0), times[position])

    def latency(frame, symbol):
        if frame not in events["end"] or symbol not in last_out:
            return None
        return (last_out[symbol] - events["end"][frame]) * 1e-6

    for frame, symbol in sorted(case["frames"].items()):
        value = latency(frame, symbol)
        if value is None:
            verdict(False, f"frame {frame} symbol {symbol}: no output seen")
            continue
        verdict(value <= LATENCY_LIMIT_US, f"frame {frame} symbol {symbol}: latency {value:.2f} us")

    # a symbol still leaving when a host access lands
    for symbol, index in case["leaves_after"]:
        if index >= len(events["spi"]) or symbol not in last_out:
            verdict(False, f"symbol {symbol} against SPI access {index}: not seen")
            continue
        stamp = events["spi"][index][3]
        verdict(last_out[symbol] > stamp,
                f"symbol {symbol} still leaving {(last_out[symbol] - stamp) * 1e-6:.2f} us after "
                f"SPI access {index} at {stamp * 1e-6:.2f} us")

    # symbols after a release until output is exact and on time again
    if case["recover"]:
        release_frame, bound = case["recover"]
        every = {**case["measured"], **case["frames"]}
        clean = {}
        for frame, symbol in sorted(every.items()):
            value = latency(frame, symbol)
            exact = all(v == "exact" for (_, s, _), v in outcomes.items() if s == symbol)
            clean[frame] = exact and value is not None and value <= LATENCY_LIMIT_US
            shown = "none" if value is None else f"{value:.2f} us"
            print(f"     frame {frame} symbol {symbol}: {'exact' if exact else 'not exact'}, latency {shown}")
        later = sorted(f for f in every if f >= release_frame)
        back = next((f for f in later if all(clean[g] for g in later if g >= f)), None)
        if back is None:
            verdict(False, f"output never exact and on time again after the release before frame {release_frame}")
        else:
            verdict(back - release_frame <= bound,
                    f"exact and on time from frame {back}, {back - release_frame} frames after the "
                    f"first frame after the release, at most {bound}")

    # host accesses, in the order of the case
    verdict(len(events["spi"]) == len(case["spi"]),
            f"SPI accesses done: {len(events['spi'])} of {len(case['spi'])}")
    for access, done in zip(case["spi"], events["spi"]):
        if "value" not in access:
            continue
        kind, address, data, stamp = done
        ok = kind == "read" and address == access["address"] and data & access["mask"] == access["value"]
        verdict(ok, f"read {address:04x} at {stamp * 1e-6:.2f} us gives {data:#x}, "
                f"expected {access['value']:#x} under mask {access['mask']:#x}")
    unfired = [t for t in events["triggers"] if t[0] != "fired"]
    verdict(not unfired, f"access triggers fired: {len(events['triggers']) - len(unfired)}, "
            f"missed: {len(unfired)}")

    # registers at the end
    reads = {}
    for kind, address, data, _ in events["spi"]:
        if kind == "read":
            reads.setdefault(address, []).append(data)

    def last_read(address):
        seen = reads.get(address)
        if not seen:
            verdict(False, f"register {address:04x} was not read")
        return seen[-1] if seen else None

    for address, value in sorted(case["expects"].items()):
        seen = last_read(address)
        if seen is not None:
            verdict(seen == value, f"register {address:04x} reads {seen:#x}, expected {value:#x}")
    for address, limit in sorted(case["at_most"].items()):
        seen = last_read(address)
        if seen is not None:
            verdict(seen <= limit, f"register {address:04x} reads {seen}, at most {limit}")
    for address, limit in sorted(case["at_least"].items()):
        seen = last_read(address)
        if seen is not None:
            verdict(seen >= limit, f"register {address:04x} reads {seen}, at least {limit}")

    if WORST_LATENCY in reads:
        cycles = reads[WORST_LATENCY][-1]
        print(f"     worst latency register: {cycles} tx_sclk cycles, {cycles / 150.0:.2f} us")
    print(f"top {os.path.basename(os.path.normpath(args.case))}: {passed} passed, {failed} failed"
          + (f", {missed} listed misses" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
