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
            "misses": [], "record_tx": False, "require_held": [], "incomplete": None, "first_write": 0, "opened": {}, "meets": {}, "worst_reads": [], "symbols_reads": [], "bad_headers": set(),
            "trace_reads": [], "counter_end": {}, "worst_end": None, "trace_end": False,
            "irq_pin": False, "replay": False, "holds": [], "silent": None}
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
            elif key == "record_tx":
                case["record_tx"] = True
            elif key == "meet":
                case["meets"][int(fields[1])] = fields[2]
            elif key == "bad_headers":
                case["bad_headers"] = {int(v) for v in fields[1:]}
            elif key == "symbols_read":
                case["symbols_reads"].append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif key == "worst_latency":
                case["worst_reads"].append((int(fields[1]), int(fields[2])))
            elif key == "trace_read":
                case["trace_reads"].append((int(fields[1]), int(fields[2])))
            elif key == "counter_end":
                case["counter_end"][int(fields[1], 16)] = int(fields[2], 0)
            elif key == "worst_end":
                case["worst_end"] = (int(fields[1], 16), int(fields[2]))
            elif key in ("trace_end", "irq_pin"):
                case[key] = True
            elif key == "first_write":
                case["first_write"] = int(fields[1])
            elif key == "show_opened":
                case["opened"][fields[1]] = int(float(fields[2]) * 1e6)
            elif key == "incomplete_reports":
                case["incomplete"] = [int(v) for v in fields[1:]]
            elif key == "require_held":
                case["require_held"].append(int(fields[1]))
            elif key == "known_miss":
                case["misses"].append(line.split(None, 1)[1].strip())
            elif key == "replay_words":
                case["replay"] = True
            elif key == "leaves_after":
                case["leaves_after"].append((int(fields[1]), int(fields[2])))
            elif key == "silent_symbols":
                case["silent"] = (int(fields[1]), int(fields[2]))
            elif key == "hold_at_least":
                case["holds"].append((int(fields[1]), int(fields[2]), float(fields[3])))
            elif key == "recover":
                case["recover"] = (int(fields[1]), int(fields[2]))
            elif key == "spi":
                access = {"when": fields[1], "kind": fields[2], "address": int(fields[3], 16)}
                if fields[2] == "read" and len(fields) == 6:
                    access["value"] = int(fields[4], 16)
                    access["mask"] = int(fields[5], 16)
                elif fields[2] == "read" and len(fields) != 4:
                    raise ValueError(f"a checked read needs a value and a mask: {line.strip()}")
                if fields[2] == "write":
                    access["data"] = int(fields[4], 16)
                case["spi"].append(access)
    return case


def read_events(folder):
    events = {"start": {}, "end": {}, "spi": [], "totals": {}, "triggers": [], "irq": []}
    with open(os.path.join(folder, "events.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "frame":
                events[fields[2]][int(fields[1])] = int(fields[3])
            elif fields[0] == "spi":
                events["spi"].append((fields[1], int(fields[2], 16), int(fields[3], 16), int(fields[4])))
            elif fields[0] == "trigger":
                events["triggers"].append((fields[1], int(fields[2])))
            elif fields[0] == "irq":
                events["irq"].append((int(fields[2]), int(fields[1])))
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
        self.ends = []


def decode(words, silent=()):
    """Packets per stream as the decoder card takes them.

    A sync slot without the sync word ends the grid. The segment in progress
    and every partial packet are then dropped as cut, and the grid is taken
    again from the next sync word. A first segment on a stream with a partial
    packet also cuts that packet. A cut packet is never accepted, and a
    finished packet with a bad length or CRC is an error. Each word index in
    silent starts a device reset: the link carries no valid word from there
    until the next sync word.
    """
    result = Decoded()
    silent = set(silent)
    quiet = False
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
        if position in silent:
            lose_grid(position)
            quiet = True
        if quiet:
            if word != link_out.OUTPUT_SYNC:
                continue
            quiet = False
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
                    result.ends.append((position, stream, symbol, user, fields["status"]))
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


def read_tx_record(folder):
    """tx_core's inputs per cycle, the entries it took, its link words and the
    cycles in which it held a symbol end behind a full queue."""
    record = {"states": [[] for _ in range(4)], "entries": [[] for _ in range(4)], "starts": [],
              "ready": [], "open": [], "words": [], "held": set(), "reports": [], "report_times": [],
              "resets": 0}
    cycle = -1
    with open(os.path.join(folder, "tx_record.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "r":
                if cycle >= 0:
                    record["resets"] += 1
                    break
                continue
            if fields[0] == "c":
                cycle += 1
                valid, opened = int(fields[1], 16), int(fields[2], 16)
                for lane in range(4):
                    record["states"][lane].append((bool(valid >> lane & 1), int(fields[3 + lane], 16)))
                if fields[7] == "1":
                    record["starts"].append((cycle, int(fields[8], 16)))
                record["ready"].append(fields[9] == "1")
                record["open"].append(opened)
                record["words"].append(int(fields[10], 16))
            elif fields[0] == "d":
                record["entries"][int(fields[1])].append(int(fields[2], 16))
            elif fields[0] == "h":
                record["held"].add((cycle, int(fields[1])))
            elif fields[0] == "l":
                record["reports"].append((cycle,) + tuple(int(v, 16) for v in fields[1:5]))
                record["report_times"].append(int(fields[5]))
            else:
                raise ValueError(f"unparsed record line: {line.strip()}")
    return record


def replay_transmitter(folder, require_held, verdict, plant=None):
    """The recorded inputs through the transmitter model, compared word for word.

    Returns the model's latency reports with the recorded time of each, or
    None. plant names a recorded link word or report to change."""
    record = read_tx_record(folder)
    if plant and plant[0] == "txword":
        record["words"][plant[1] + 1] ^= 1 << 47
        print(f"     planted a flipped bit in transmitter word {plant[1]}")
    if plant and plant[0] == "txreport":
        changed = list(record["reports"][plant[1]])
        changed[2] ^= 1
        record["reports"][plant[1]] = tuple(changed)
        print(f"     planted a changed latency in transmitter report {plant[1]}")

    # the model covers the run from the reset release to the first FIFO close
    # or transmitter reset, and nothing may leave on the link after that
    recorded = len(record["words"]) - 1
    first = min((next((k for k, (v, _) in enumerate(states) if v), recorded) for states in record["states"]))
    cycles = next((k for k in range(first, recorded) if record["open"][k] != 0xF), recorded)
    verdict(cycles > 0, f"transmitter record: {recorded} cycles, replayed up to cycle {cycles}"
            + (", then a FIFO closes" if cycles < recorded else "")
            + (", then the transmitter is reset" if record["resets"] else ""))
    after = [k for k in range(cycles, recorded)
             if record["words"][k + 1] not in (link_out.IDLE, link_out.OUTPUT_SYNC)]
    verdict(not after, f"link words other than idle and sync after the replayed cycles: {len(after)}")
    for lane in range(4):
        record["states"][lane] = record["states"][lane][:cycles]
    record["ready"] = record["ready"][:cycles]
    record["starts"] = [(c, v) for c, v in record["starts"] if c < cycles]
    record["held"] = {(c, lane) for c, lane in record["held"] if c < cycles}
    kept = [k for k, r in enumerate(record["reports"]) if r[0] < cycles]
    record["reports"] = [record["reports"][k] for k in kept]
    record["report_times"] = [record["report_times"][k] for k in kept]
    try:
        model = link_out.transmit(record["entries"], cycles=cycles, trace=True, starts=record["starts"],
                                  latency_ready=record["ready"].__getitem__, fifo_states=record["states"])
    except (AssertionError, ValueError, IndexError) as error:
        verdict(False, f"transmitter replay: the model stops: {error}")
        return None
    got = record["words"][1:]
    where = next((k for k, (a, b) in enumerate(zip(got, model.words)) if a != b), None)
    verdict(where is None, f"transmitter replay: {cycles} link words against the model"
            + ("" if where is None else f", first difference at cycle {where}: {got[where]:012x}, "
               f"model {model.words[where]:012x}"))
    taken = [len(entries) for entries in record["entries"]]
    verdict(model.taken == taken, f"transmitter replay: entries taken per lane {taken}, model {model.taken}")
    verdict(record["reports"] == model.reports,
            f"transmitter replay: {len(record['reports'])} latency reports, model {len(model.reports)}"
            + ("" if record["reports"] == model.reports else ", they differ"))
    held = set(model.held_ends)
    verdict(held == record["held"], f"transmitter replay: {len(record['held'])} cycles with a symbol end "
            f"held behind a full queue, model {len(held)}")
    reports = None
    if [r[0] for r in model.reports] == [r[0] for r in record["reports"]]:
        reports = (model.reports, record["report_times"])

    # the packet behind the fifth symbol end must leave only after the end was held
    for lane in require_held:
        entries = record["entries"][lane]
        ends = [k for k, e in enumerate(entries) if link_out.is_symbol_end(e)]
        behind = next((e for e in entries[ends[4] + 1:] if link_out.is_packet_start(e)), None) \
            if len(ends) >= 5 else None
        waits = sorted(c for c, held_lane in record["held"] if held_lane == lane)
        if behind is None or not waits:
            verdict(False, f"lane {lane}: no packet behind a held fifth symbol end")
            continue
        fields = link_out.header_fields(behind)
        leaves = next((k for k, w in enumerate(got) if (w >> 40) == link_out.SEGMENT_TAG
                       and ((w >> 37) & 7, (w >> 33) & 0xF, (w >> 25) & 0xFF, (w >> 24) & 1)
                       == (fields["stream"], fields["user"], fields["symbol"], 1)), None)
        verdict(leaves is not None and leaves > waits[0],
                f"lane {lane}: symbol end held from cycle {waits[0]} for {len(waits)} cycles, the packet "
                f"behind it (stream {fields['stream']} symbol {fields['symbol']}) leaves at cycle {leaves}")
    return reports


def read_bench_log(folder):
    log = {"meets": [], "violations": [], "opened": [], "first_writes": [], "config_mismatches": [],
           "config_checked": None, "miso_mismatches": [], "miso_checked": None, "netlist": False}
    with open(os.path.join(folder, "bench.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "netlist" and len(fields) == 1:
                log["netlist"] = True
            elif fields[0] == "met":
                log["meets"].append((fields[1], int(fields[2]), int(fields[3]) if len(fields) > 3 else None))
            elif fields[0] == "violation":
                log["violations"].append((DOMAINS[int(fields[1])], fields[2], int(fields[3])))
            elif fields[0] == "opened":
                log["opened"].append((DOMAINS[int(fields[1])], int(fields[2]), int(fields[3]), int(fields[4])))
            elif fields[0] == "first_write":
                log["first_writes"].append((int(fields[1]), int(fields[2])))
            elif fields[0] in ("payload_after_release", "ctrl_release", "cs_fall"):
                log.setdefault(fields[0], []).append(tuple(int(v) for v in fields[1:]))
            elif fields[0] == "config_mismatch" and len(fields) == 6:
                log["config_mismatches"].append(tuple(int(v) for v in fields[1:]))
            elif fields[0] == "config_checked" and len(fields) == 4:
                log["config_checked"] = tuple(int(v) for v in fields[1:])
            elif fields[0] == "miso_mismatch" and len(fields) == 4:
                log["miso_mismatches"].append(tuple(int(v) for v in fields[1:]))
            elif fields[0] == "miso_checked" and len(fields) == 4:
                log["miso_checked"] = tuple(int(v) for v in fields[1:])
            else:
                raise ValueError(f"unparsed bench line: {line.strip()}")
    return log


DOMAINS = ("rx", "core", "tx", "ctrl")
PORT_NAMES = {"rx": ("", "config to rx", "symbol end out", "record write"),
              "core": ("", "", "packet write", "record read"),
              "tx": ("", "latency report out", "symbol end in", "packet read"),
              "ctrl": ("register read", "register write", "config out", "latency report in")}


US = 1_000_000
# a report or write closer than this to a boundary makes an expectation undecided
MARGIN = US


# the stand-in has neither a receiver nor the MISO buffer, so only the design's runs get these
def check_pins_and_limits(bench, verdict):
    for stamp, clip, limit, want_clip, want_limit in bench["config_mismatches"]:
        print(f"     rx copy at {stamp / 1e6:.3f} us: clip level {clip}, sync loss limit {limit}, "
              f"crossed {want_clip} and {want_limit}")
    if bench["config_checked"] is None:
        verdict(False, "rx copy of the host limits: no summary in the bench log")
    else:
        cycles, crossings, mismatches = bench["config_checked"]
        verdict(mismatches == 0 and crossings > 0 and cycles > 0,
                f"rx copy of the host limits: {mismatches} wrong cycles of {cycles}, {crossings} transfers crossed")
    for stamp, cs_n, driven in bench["miso_mismatches"]:
        print(f"     spi_miso {'driven' if driven else 'released'} with spi_cs_n {cs_n} at {stamp / 1e6:.3f} us")
    if bench["miso_checked"] is None:
        verdict(False, "spi_miso enable: no summary in the bench log")
    else:
        released, driven, mismatches = bench["miso_checked"]
        verdict(mismatches == 0 and released > 0 and driven > 0,
                f"spi_miso enable: {mismatches} wrong of {released + driven} samples, {released} with "
                f"spi_cs_n high and {driven} low")


def read_timing_lines(folder):
    """Case lines on release timing, host frames around a reset and settling latency."""
    lines = {"release_cycles": None, "cs_falls": [], "settles": None}
    with open(os.path.join(folder, "case.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[:1] == ["release_cycles"]:
                lines["release_cycles"] = [int(v) for v in fields[1:]]
            elif fields[:1] == ["cs_fall"]:
                if len(fields) != 5 or fields[2] not in ("pin", "release"):
                    raise ValueError(f"bad cs_fall line: {line.strip()}")
                lines["cs_falls"].append((int(fields[1]), fields[2], float(fields[3]), float(fields[4])))
            elif fields[:1] == ["latency_settles"]:
                lines["settles"] = (int(fields[1]), int(fields[2]), float(fields[3]))
    return lines


# every listed count must be met by at least one rx release
def check_release_cycles(wanted, bench, verdict):
    counts = [cycles for _, cycles in bench.get("payload_after_release", [])[1:]]
    print(f"     rx_sclk cycles from each rx release to the first payload word: {counts}")
    for count in wanted:
        hits = sum(1 for c in counts if c % 256 == count)
        verdict(hits > 0, f"rx releases {count} cycles (modulo 256) before the first payload word: {hits}")


# index of the first link word at or after each fall of reset_n
def device_resets(run, times):
    starts = []
    with open(os.path.join(run, "events.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "reset_pin":
                after = [k for k, t in enumerate(times) if t >= int(fields[1])]
                if after:
                    starts.append(after[0])
    return starts


# spi_cs_n falls against the reset_n rise at the pin or the release of ctrl_rst_n
def check_cs_falls(falls, bench, run, verdict):
    rises = []
    with open(os.path.join(run, "events.txt")) as f:
        for line in f:
            fields = line.split()
            if fields[0] == "reset_pin":
                rises.append(int(fields[2]))
    releases = [t for (t,) in bench.get("ctrl_release", [])]
    seen = [t for (t,) in bench.get("cs_fall", [])]
    for index, reference, low, high in falls:
        times = rises if reference == "pin" else releases
        if index >= len(seen) or not times:
            verdict(False, f"spi_cs_n fall of SPI access {index} against the {reference}: not seen")
            continue
        offset = (seen[index] - min(times, key=lambda t: abs(t - seen[index]))) / 1000.0
        verdict(low <= offset <= high, f"spi_cs_n fall of SPI access {index}: {offset:.1f} ns from the "
                f"{'reset_n rise' if reference == 'pin' else 'ctrl_rst_n release'}, {low:g} to {high:g} allowed")


# the last symbols may not leave later than an early one, which a lane that
# falls behind a little every symbol would
def check_settling(settles, latency, frames, verdict):
    reference, count, tolerance = settles
    first = latency(reference, frames.get(reference))
    later = sorted(frames)[-count:]
    values = [latency(k, frames[k]) for k in later]
    shown = ", ".join("none" if v is None else f"{v:.2f}" for v in values)
    ok = first is not None and None not in values and max(values) <= first + tolerance
    verdict(ok, f"latency of frames {later[0]} to {later[-1]}: {shown} us, at most {tolerance:g} us over "
            f"frame {reference} at " + ("none" if first is None else f"{first:.2f} us"))


def trace_entry(report):
    _, symbol, cycles, flags, flagged = report
    return (symbol << 24) | (flags << 21) | (1 << 20) | (min(flagged, 15) << 16) | cycles


def check_registers(case, events, model_reports, verdict):
    """Host accesses checked against the transmitter model and the bench log:
    writes that meet an event, WORST_LATENCY and TRACE_DATA, end counters and the irq_n pin."""
    if model_reports is None:
        verdict(False, "register checks need the transmitter model's reports")
        return
    reports, times = model_reports
    meets = read_bench_log(events["folder"])["meets"]
    spi, done = case["spi"], events["spi"]
    if len(done) != len(spi):
        verdict(False, "register checks need every SPI access done")
        return

    # each bench-timed write must meet its event in the cycle of the write
    met_at = {}
    for index, kind in sorted(case["meets"].items()):
        stamp = done[index][3]
        found = [m for m in meets if m[0] == kind and stamp - 2 * US < m[1] <= stamp]
        verdict(len(found) == 1, f"access {index} meets {kind} in one ctrl_clk cycle"
                + (f" at {found[0][1] / US:.3f} us" if len(found) == 1 else f": {len(found)} meetings found"))
        if len(found) == 1:
            met_at[index] = found[0]

    def reports_before(when, exclude_symbol=None):
        """Reports taken by the transmitter before a time, or None when one lies too close."""
        close = [k for k, t in enumerate(times) if abs(t - when) < MARGIN
                 and not (exclude_symbol is not None and reports[k][1] == exclude_symbol)]
        if close:
            return None
        return [k for k, t in enumerate(times) if t < when and
                not (exclude_symbol is not None and reports[k][1] == exclude_symbol and when - t < MARGIN)]

    def landing(index):
        return met_at[index][1] if index in met_at else done[index][3]

    def met_symbol(index):
        return met_at[index][2] if index in met_at else None

    # TRACE_DATA against the reports taken before its TRACE_INDEX write
    for read_index, write_index in case["trace_reads"]:
        before = reports_before(landing(write_index), met_symbol(write_index))
        got = done[read_index][2]
        if before is None or write_index in case["meets"] and write_index not in met_at:
            verdict(False, f"TRACE_DATA read {read_index}: undecided, a report lies within 1 us of the write")
            continue
        selected = len(before) - 1 - (spi[write_index]["data"] & 0x3F)
        want = trace_entry(reports[before[selected]]) if selected >= 0 else 0
        verdict(got == want, f"TRACE_DATA read {read_index} gives {got:#010x}, model {want:#010x}")

    # SYMBOLS read after a clear. The header event follows the frame start by
    # a fixed delay, which is taken from the write that met a symbol event
    for read_index, clear_index, symbol_index in case["symbols_reads"]:
        if symbol_index not in met_at:
            verdict(False, f"SYMBOLS read {read_index}: no symbol event met to time the headers")
            continue
        met_time = met_at[symbol_index][1]
        frame = max(f for f, t in events["start"].items() if t < met_time)
        delay = met_time - events["start"][frame]
        bad = case["bad_headers"]
        headers = [t + delay for f, t in events["start"].items() if f not in bad]
        since, latch = landing(clear_index), done[read_index][3] - 4 * US
        near = [t for t in headers if min(abs(t - since), abs(t - latch)) < MARGIN / 5]
        want = sum(1 for t in headers if since < t < latch)
        got = done[read_index][2]
        verdict(not near and got == want, f"SYMBOLS read {read_index} gives {got}, {want} headers between the "
                f"clear and the read" + (", undecided" if near else ""))

    # WORST_LATENCY after a clear that met a report
    for read_index, clear_index in case["worst_reads"]:
        if clear_index not in met_at:
            verdict(False, f"WORST_LATENCY read {read_index}: its clear met no report")
            continue
        symbol, clear_time = met_at[clear_index][2], met_at[clear_index][1]
        own = [k for k, t in enumerate(times) if reports[k][1] == symbol and 0 <= clear_time - t < MARGIN]
        latch = done[read_index][3] - 4 * US
        later = [k for k, t in enumerate(times) if clear_time + MARGIN <= t < latch]
        counted = [k for k in own + later if not reports[k][3] & 4]
        want = max((reports[k][2] for k in counted), default=0)
        got = done[read_index][2]
        verdict(len(own) == 1 and got == want,
                f"WORST_LATENCY read {read_index} gives {got}, model {want} from the report of symbol {symbol}")

    # counters at the end, each read twice around writes that must be ignored
    end_reads = {}
    for access, (kind, address, data, _) in zip(spi, done):
        if access["when"] == "end" and kind == "read" and "value" not in access:
            end_reads.setdefault(address, []).append(data)
    for address, want in sorted(case["counter_end"].items()):
        seen = end_reads.get(address, [])
        verdict(len(seen) >= 2 and all(v == want for v in seen),
                f"counter {address:04x} reads {seen} at the end, expected {want}")
    if case["worst_end"]:
        address, clear_index = case["worst_end"]
        start = landing(clear_index)
        want = max((r[2] for r, t in zip(reports, times) if t > start and not r[3] & 4), default=0)
        seen = end_reads.get(address, [])
        verdict(len(seen) >= 2 and all(v == want for v in seen),
                f"WORST_LATENCY reads {seen} at the end, model {want}")

    # TRACE_DATA at the end, after the trace wrapped
    if case["trace_end"]:
        verdict(len(reports) > 64, f"trace wrapped: {len(reports)} reports")
        index = None
        for access, (kind, address, data, _) in zip(spi, done):
            if access["when"] != "end":
                continue
            if kind == "write" and address == 0x0200:
                index = access["data"] & 0x3F
            elif kind == "read" and address == 0x0204 and index is not None:
                want = trace_entry(reports[-1 - index])
                verdict(data == want, f"TRACE_DATA at index {index} at the end gives {data:#010x}, "
                        f"model {want:#010x}")

    # irq_n stays high until IRQ_ENABLE is written with bits set, and rises
    # again once IRQ_STATUS is cleared
    if case["irq_pin"]:
        enable = next(k for k, a in enumerate(spi) if a["when"] == "end" and a["address"] == 0x0024
                      and a["kind"] == "write" and a["data"] & 0xF)
        clear = next(k for k, a in enumerate(spi) if k > enable and a["address"] == 0x0020
                     and a["kind"] == "write")
        lows = [t for t, level in events["irq"] if level == 0]
        highs = [t for t, level in events["irq"] if level == 1]
        first_low = min(lows, default=None)
        verdict(first_low is not None and done[enable][3] - US < first_low < done[enable][3] + US,
                f"irq_n first low at {first_low and first_low / US:.2f} us, IRQ_ENABLE written at "
                f"{done[enable][3] / US:.2f} us")
        rise = min((t for t in highs if first_low is not None and t > first_low), default=None)
        verdict(rise is not None and done[clear][3] - US < rise < done[clear][3] + US,
                f"irq_n high again at {rise and rise / US:.2f} us, IRQ_STATUS cleared at "
                f"{done[clear][3] / US:.2f} us")


# trace entries, packet times and input order of the loss and reset cases
TRACE_INDEX, TRACE_DATA, SYMBOLS = 0x0200, 0x0204, 0x0100
LATENCY_LIMIT_CYCLES = 15000


def read_trace_case(folder):
    wanted = {"trace_complete": [], "trace_incomplete": [], "trace_any": [], "trace_counted": False,
              "trace_worst": False, "packets_on_time": False, "starts_after": []}
    with open(os.path.join(folder, "case.txt")) as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0] not in wanted:
                continue
            if fields[0] in ("trace_counted", "trace_worst", "packets_on_time"):
                wanted[fields[0]] = True
            elif fields[0] == "starts_after":
                wanted["starts_after"].append((int(fields[1]), int(fields[2])))
            else:
                wanted[fields[0]] += [int(v) for v in fields[1:]]
    return wanted


def trace_at_end(case, events):
    """TRACE_DATA read at the end, in order, with the TRACE_INDEX written before each read."""
    reads, index = [], None
    for access, (kind, address, data, _) in zip(case["spi"], events["spi"]):
        if access["when"] != "end":
            continue
        if kind == "write" and address == TRACE_INDEX:
            index = access["data"] & 0x3F
        elif kind == "read" and address == TRACE_DATA and index is not None:
            reads.append((index, data))
            index = None
    return reads


def link_flags(decoded, symbol):
    """Lost flag, corrupt flag and flagged count of a symbol's packets on the link."""
    statuses = [status for _, _, number, _, status in decoded.ends if number == symbol]
    flagged = [status for status in statuses if status != link_out.GOOD]
    return (any(status == link_out.LOST for status in flagged), any(status & 1 for status in flagged),
            min(len(flagged), 15))


def check_trace(case, wanted, events, verdict, decoded):
    listed = wanted["trace_complete"] + wanted["trace_incomplete"] + wanted["trace_any"]
    if not (listed or wanted["trace_counted"] or wanted["trace_worst"]):
        return
    reads = trace_at_end(case, events)
    if len(reads) < 2:
        verdict(False, f"trace at the end: {len(reads)} reads")
        return

    # every report of the run is seen only if the oldest entry read is
    # unwritten, and the reads hold together only if the newest did not change
    entries = dict(reads[:-1])
    oldest = max(entries)
    written = [entries[k] for k in sorted(entries) if entries[k] >> 20 & 1]
    whole = sorted(entries) == list(range(oldest + 1)) and not entries[oldest] >> 20 & 1
    steady = reads[-1][0] == 0 and reads[-1][1] == entries.get(0)
    verdict(whole and steady, f"trace at the end: {len(written)} entries written of {oldest + 1} read"
            + ("" if whole else ", the oldest read is written, so reports may be unseen")
            + ("" if steady else f", the newest entry changed to {reads[-1][1]:#010x} during the reads"))
    whole = whole and steady
    by_symbol = {}
    for entry in written:
        by_symbol.setdefault(entry >> 24, []).append(entry)

    for symbol in sorted(set(listed)):
        found = by_symbol.get(symbol, [])
        shown = ", ".join(f"{e:#010x}" for e in found) or "none"
        if symbol in wanted["trace_complete"]:
            # the flags are those of the symbol's own packets on the link
            lost, corrupt, count = link_flags(decoded, symbol)
            flags = (int(lost) << 6) | (int(corrupt) << 5) | count
            ok = (len(found) == 1 and not found[0] >> 23 & 1 and (found[0] & 0xFFFF) <= LATENCY_LIMIT_CYCLES
                  and (found[0] >> 16 & 0x6F) == flags)
            want = (f"one complete within {LATENCY_LIMIT_CYCLES} cycles, lost {int(lost)}, corrupt "
                    f"{int(corrupt)}, {count} flagged")
        elif symbol in wanted["trace_incomplete"]:
            ok = bool(found) and all(e >> 23 & 1 for e in found)
            want = "incomplete"
        else:
            ok = bool(found)
            want = "any"
        verdict(ok, f"trace entry of symbol {symbol}: {shown}, expected {want}")

    counted = [data for kind, address, data, _ in events["spi"] if kind == "read" and address == SYMBOLS]
    if wanted["trace_counted"]:
        if not counted:
            verdict(False, "symbols in the trace: SYMBOLS was not read")
        else:
            verdict(whole and len(by_symbol) >= counted[-1],
                    f"symbols in the trace: {len(by_symbol)}, SYMBOLS reads {counted[-1]}")

    if wanted["trace_worst"]:
        worst = [data for kind, address, data, _ in events["spi"] if kind == "read" and address == WORST_LATENCY]
        largest = max((e & 0xFFFF for e in written if not e >> 23 & 1), default=0)
        verdict(whole and bool(worst) and worst[-1] == largest,
                f"WORST_LATENCY reads {worst[-1] if worst else 'nothing'}, largest complete trace entry {largest}")


def check_packet_times(case, wanted, decoded, times, events, verdict):
    """Every packet with LLRs on the link against the last input sample of its
    symbol's frame. A lost packet carries none and may follow a reset later."""
    if not wanted["packets_on_time"]:
        return
    frame_of = {symbol: frame for frame, symbol in {**case["measured"], **case["frames"]}.items()}
    late, counted, unknown = [], 0, 0
    for position, stream, symbol, user, status in decoded.ends:
        if status == link_out.LOST:
            continue
        frame = frame_of.get(symbol)
        if frame is None or frame not in events["end"]:
            unknown += 1
            continue
        counted += 1
        value = (times[position] - events["end"][frame]) * 1e-6
        if value > LATENCY_LIMIT_US:
            late.append((value, stream, symbol, user))
    for value, stream, symbol, user in sorted(late, reverse=True)[:5]:
        print(f"     stream {stream} symbol {symbol} user {user} leaves {value:.2f} us after its last "
              "input sample")
    verdict(counted > 0 and not late and not unknown,
            f"packets with LLRs leaving more than 100 us after their symbol's last input sample: {len(late)} of {counted}"
            + (f", {unknown} of symbols without a frame" if unknown else ""))


def check_input_order(wanted, events, verdict):
    for index, frame in wanted["starts_after"]:
        if index >= len(events["spi"]) or frame not in events["start"]:
            verdict(False, f"frame {frame} against SPI access {index}: not seen")
            continue
        gap = (events["start"][frame] - events["spi"][index][3]) * 1e-6
        verdict(gap > 0, f"frame {frame} starts {gap:.2f} us after SPI access {index}")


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
    parser.add_argument("--plant", help="kind:symbol[:value], txword:cycle or txreport:index, "
                        "a fault the checks must catch")
    parser.add_argument("--netlist", action="store_true",
                        help="a run of the flat netlist, whose bench log has no internal probes")
    args = parser.parse_args()

    case = read_case(args.case)
    expected = read_expected(os.path.join(args.case, "expected.txt"))
    events = read_events(args.run)
    totals = events["totals"]
    times, words = read_link(args.run)

    passed = failed = missed = 0

    # a listed miss is reported but not failed, and fails once it passes. It
    # must match the message whole, count included, so that any other outcome fails
    met_misses = set()

    def verdict(ok, message):
        nonlocal passed, failed, missed
        listed = message in case["misses"]
        if listed and not ok:
            print("MISS " + message + " (listed)")
            met_misses.add(message)
            missed += 1
            return
        if listed:
            met_misses.add(message)
            ok = False
            message = "listed miss passes now: " + message
        print(("ok   " if ok else "FAIL ") + message)
        if ok:
            passed += 1
        else:
            failed += 1

    # assertions of the RTL, which a case may let run on to see the pins
    with open(os.path.join(args.run, "sim.txt")) as f:
        errors = [line.strip() for line in f if "%Error" in line]
    for line in errors[:3]:
        print("     " + line)
    verdict(not errors, f"RTL errors in the simulation: {len(errors)}")

    # link structure
    verdict(bool(words), f"{len(words)} output words captured")
    verdict(totals.get("slips", 1) == 0, f"word alignment slips: {totals.get('slips')}")
    decoded = decode(words, device_resets(args.run, times))
    for error in decoded.errors[:10]:
        print("     " + error)
    verdict(not decoded.errors, f"link decode errors: {len(decoded.errors)}")
    verdict(len(decoded.regrids) <= case["restarts"],
            f"output grid restarts: {len(decoded.regrids)}, at most {case['restarts']}")
    recorded_plant = None
    if args.plant and args.plant.split(":")[0] in ("txword", "txreport"):
        recorded_plant = (args.plant.split(":")[0], int(args.plant.split(":")[1]))
    elif args.plant:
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

    # symbols that must leave nothing, whole or cut
    if case["silent"]:
        low, high = case["silent"]
        sent = sum(1 for s in range(8) for p in decoded.packets[s] if low <= key(p)[0] <= high)
        sent += sum(1 for _, symbol, _, _ in decoded.cuts if low <= symbol <= high)
        verdict(sent == 0, f"packets of symbols {low} to {high} on the link: {sent}, none allowed")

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

    # symbols after a release until output is exact and on time again. Each
    # symbol is compared alone, because a stream check stops at its first problem
    if case["recover"]:
        release_frame, bound = case["recover"]
        every = {**case["measured"], **case["frames"]}
        clean = {}
        for frame, symbol in sorted(every.items()):
            value = latency(frame, symbol)
            exact = all([p for p in decoded.packets[stream] if key(p)[0] == symbol]
                        == [p for p in expected.get(stream, []) if key(p)[0] == symbol] for stream in range(8))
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

    model_reports = None
    if case["record_tx"]:
        model_reports = replay_transmitter(args.run, case["require_held"], verdict, recorded_plant)
    if case["incomplete"] is not None:
        flagged = [r[1] for r in model_reports[0] if r[3] & 4] if model_reports else None
        verdict(flagged == case["incomplete"],
                f"symbols reported incomplete: {flagged}, expected {case['incomplete']}")
    if case["meets"] or case["trace_reads"] or case["counter_end"] or case["trace_end"] or case["symbols_reads"]:
        events["folder"] = args.run
        check_registers(case, events, model_reports, verdict)

    # trace, packet times and input order
    trace_case = read_trace_case(args.case)
    check_packet_times(case, trace_case, decoded, times, events, verdict)
    check_input_order(trace_case, events, verdict)
    check_trace(case, trace_case, events, verdict, decoded)

    # ports in reset, for every case
    bench = read_bench_log(args.run)
    verdict(bench["netlist"] == args.netlist,
            f"bench log {'of' if bench['netlist'] else 'not of'} a netlist run, "
            f"{'netlist' if args.netlist else 'RTL'} checks asked for")
    if args.netlist:
        print("skip ports in reset, rx copy of the host limits and spi_miso enable: the netlist has no probes")
    for domain, ports, stamp in bench["violations"][:10]:
        print(f"     {domain} port {ports} took a transfer in reset at {int(stamp) / 1e6:.3f} us")
    verdict(not bench["violations"], f"transfers taken by a port in reset: {len(bench['violations'])}")
    if not case["replay"] and not args.netlist:
        check_pins_and_limits(bench, verdict)
    timing = read_timing_lines(args.case)
    if timing["release_cycles"]:
        check_release_cycles(timing["release_cycles"], bench, verdict)
    if timing["cs_falls"]:
        check_cs_falls(timing["cs_falls"], bench, args.run, verdict)
    if timing["settles"]:
        check_settling(timing["settles"], latency, case["frames"], verdict)
    if case["first_write"]:
        verdict(len(bench["first_writes"]) >= case["first_write"],
                f"register writes in the first cycle out of a control reset: {len(bench['first_writes'])}")
    for domain in case["opened"]:
        for name_domain, port, cycles, stamp in bench["opened"]:
            if name_domain == domain and stamp > case["opened"][domain]:
                print(f"     {domain} {PORT_NAMES[domain][port]}: first transfer {cycles} cycles after the "
                      f"release, at {stamp / 1e6:.3f} us")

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

    # a reset held between two host writes, timed at the pins
    for first, second, least_us in case["holds"]:
        if max(first, second) >= len(events["spi"]):
            verdict(False, f"hold from SPI access {first} to {second}: not done")
            continue
        held_us = (events["spi"][second][3] - events["spi"][first][3]) * 1e-6
        verdict(held_us >= least_us, f"hold from SPI access {first} to {second}: {held_us:.1f} us, "
                f"at least {least_us:g} us")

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

    for miss in case["misses"]:
        if miss not in met_misses:
            print("FAIL listed miss not seen: " + miss)
            failed += 1
    print(f"top {os.path.basename(os.path.normpath(args.case))}: {passed} passed, {failed} failed"
          + (f", {missed} listed misses" if missed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
