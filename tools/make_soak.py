#!/usr/bin/env python3
import argparse
import importlib.util
import math
import os
import shutil
import statistics
import sys
import traceback

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tools"))

import make_top_cases as cases  # noqa: E402
from model import frame as frame_model  # noqa: E402
from model import top as top_model  # noqa: E402

GENERATOR = "tools/make_soak.py"
CASE_NAME = "long"

SIZES = sorted(frame_model.LEGAL_SIZES)
MODULATIONS = ("QPSK", "16QAM", "64QAM")
BITS_PER_SAMPLE = {0: 2, 1: 4, 2: 6}
LLR_BITS = 5
SINR_RANGE_DB = (5.0, 25.0)

# payload of one frame: 50 blocks of 128 data words, the block CRC words left out
PAYLOAD_BITS = frame_model.BLOCKS * frame_model.BLOCK_DATA_WORDS * 48

# rates at full load: eight streams of 25 Msample/s, 16-bit I and Q in,
# and six 5-bit LLRs per 64QAM sample out
SAMPLE_RATE = 25e6
INPUT_TARGET_BPS = frame_model.STREAMS * SAMPLE_RATE * 32
OUTPUT_TARGET_BPS = frame_model.STREAMS * SAMPLE_RATE * BITS_PER_SAMPLE[2] * LLR_BITS
LATENCY_LIMIT_US = 100.0

PS = 1e-12


def fewest_users():
    need = {0: 0}
    for total in range(12, frame_model.SUBCARRIERS + 1, 12):
        need[total] = 1 + min(need[total - size] for size in SIZES if size <= total)
    return need


NEED = fewest_users()


def random_stream(rng, modulations):
    """Legal users that fill all 1,200 subcarriers of one stream."""
    style = rng.random()
    if style < 0.1:
        sizes = [frame_model.SUBCARRIERS]
    else:
        cap = 120 if style < 0.3 else frame_model.SUBCARRIERS
        sizes = []
        remaining = frame_model.SUBCARRIERS
        while remaining:
            after = frame_model.MAX_USERS - len(sizes) - 1
            allowed = [s for s in SIZES if s <= remaining and NEED[remaining - s] <= after]
            small = [s for s in allowed if s <= cap]
            size = int(rng.choice(small or allowed))
            sizes.append(size)
            remaining -= size
        rng.shuffle(sizes)
    picks = [modulations[int(rng.integers(len(modulations)))] for _ in sizes]
    mix = []
    first = 0
    for modulation, size in zip(picks, sizes):
        mix.append((modulation, first, size))
        first += size
    return mix


def plan(symbols, seed):
    """Header mix and SINR of every symbol, and the two symbols whose last words bound the 64QAM window.

    The symbols on both sides of each window edge hold one 1,200 user per
    stream, so that the latency at both edges is alike and does not bias the
    measured rate."""
    rng = np.random.default_rng(seed)
    half = symbols // 2
    edges = {half, half + 1, symbols - 1, symbols}
    fixed = [[("64QAM", 0, frame_model.SUBCARRIERS)] for _ in range(frame_model.STREAMS)]
    mixes = {}
    sinr = {}
    for number in range(1, symbols + 1):
        allowed = MODULATIONS if number <= half else ("64QAM",)
        if number in edges:
            mixes[number] = fixed
        else:
            mixes[number] = [random_stream(rng, allowed) for _ in range(frame_model.STREAMS)]
        sinr[number] = round(float(rng.uniform(*SINR_RANGE_DB)), 1)
    return mixes, sinr, (half, symbols - 1)


def write_long_case(out, symbols, seed):
    if not 8 <= symbols <= 255:
        raise ValueError("from 8 to 255 symbols, as the symbol number field holds 255 after the empty frame")
    mixes, sinr, window = plan(symbols, seed)

    # coverage of the header fields
    users = [(m, size) for mix in mixes.values() for stream in mix for m, _, size in stream]
    missing = sorted(set(SIZES) - {size for _, size in users})
    if missing:
        print(f"seed {seed} leaves out sizes {missing}, which the measure step fails")

    frames = [cases.encode(0, seed * 1000, cases.EMPTY)]
    for number in range(1, symbols + 1):
        frames.append(cases.encode(number, seed * 1000 + number, mixes[number], sinr_db=sinr[number]))
    packets = top_model.expected_packets(np.concatenate(frames), clip_level=15)

    spi = [("3", "write", cases.CLOCK_GOOD_TIME, 200), ("4", "read", cases.ID)] + cases.final_reads()
    expects = [(cases.ID, 0x4450_5243), (cases.HEADER_ERRORS, 0), (cases.PAYLOAD_CRC_ERRORS, 0),
               (cases.FLAGGED_USERS, 0), (cases.FIFO_OVERFLOWS, 0)]
    counts = {m: sum(1 for u in users if u[0] == m) for m in MODULATIONS}
    notes = [f"{symbols} symbols of random legal headers, seed {seed}, every stream fills 1,200 subcarriers",
             f"symbols 1 to {window[0]} draw every modulation, "
             f"symbols {window[0] + 1} to {symbols} 64QAM only",
             f"symbols {window[0]}, {window[0] + 1}, {window[1]} and {symbols} hold one 64QAM user of 1,200 "
             "per stream",
             f"{len(users)} users, " + ", ".join(f"{counts[m]} {m}" for m in MODULATIONS)
             + f", {len(SIZES) - len(missing)} of {len(SIZES)} sizes",
             f"SINR drawn per symbol from {SINR_RANGE_DB[0]:.0f} to {SINR_RANGE_DB[1]:.0f} dB, clip level 15"]
    plants = [f"plant llr:{window[0] + symbols // 4}", f"plant drop:{symbols // 4}",
              f"plant lost:{symbols - 2}"]
    extra = [f"expect_at_most {cases.WORST_LATENCY:04x} {cases.LATENCY_LIMIT_CYCLES}"] + plants

    cases.OUT_DIR = out
    cases.GENERATOR = GENERATOR
    folder = cases.write_case(CASE_NAME, frames, [(k, k) for k in range(1, symbols + 1)], packets, spi,
                              expects, notes, extra)
    with open(os.path.join(folder, "soak.txt"), "w") as f:
        f.write(f"# generated by {GENERATOR}\n")
        f.write(f"symbols {symbols}\nseed {seed}\nwindow {window[0]} {window[1]}\n")
        for number in range(1, symbols + 1):
            listed = [u for stream in mixes[number] for u in stream]
            f.write(f"symbol {number} users {len(listed)} sinr {sinr[number]}\n")
    return folder


def load_checker():
    spec = importlib.util.spec_from_file_location("top_check", os.path.join(ROOT, "tb", "top", "check.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_plan(case):
    info = {"symbols": None, "window": None, "seed": None}
    with open(os.path.join(case, "soak.txt")) as f:
        for line in f:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "symbols":
                info["symbols"] = int(fields[1])
            elif fields[0] == "seed":
                info["seed"] = int(fields[1])
            elif fields[0] == "window":
                info["window"] = (int(fields[1]), int(fields[2]))
            elif fields[0] != "symbol":
                raise ValueError(f"unparsed line in soak.txt: {line.strip()}")
    if None in info.values():
        raise ValueError("soak.txt lacks symbols, seed or window")
    return info


def llr_bits(words, check):
    fields = check.link_out.header_fields(words[0])
    return LLR_BITS * 12 * fields["size12"] * BITS_PER_SAMPLE[fields["modulation"]]


def nearest_rank(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def measure(case, run, summary):
    check = load_checker()
    info = read_plan(case)
    symbols = info["symbols"]
    first, last = info["window"]
    expected = top_model.read_expected(os.path.join(case, "expected.txt"))
    events = check.read_events(run)
    times, words = check.read_link(run)
    decoded = check.decode(words)

    lines = []
    failures = []

    def result(ok, message):
        lines.append(("ok   " if ok else "FAIL ") + message)
        if not ok:
            failures.append(message)

    # packets against the model
    exact = sum(1 for s in range(8) for got, want in zip(decoded.packets[s], expected[s]) if got == want)
    wanted = sum(len(expected[s]) for s in range(8))
    seen = sum(len(decoded.packets[s]) for s in range(8))
    result(exact == wanted == seen, f"packets exact: {exact} of {wanted} expected, {seen} decoded")
    result(not decoded.errors and not decoded.cuts and not decoded.regrids,
           f"link decode errors {len(decoded.errors)}, cut packets {len(decoded.cuts)}, "
           f"grid restarts {len(decoded.regrids)}")

    # host counters at the end
    reads = {}
    for kind, address, data, _ in events["spi"]:
        if kind == "read":
            reads[address] = data
    for name, address in (("FIFO_OVERFLOWS", cases.FIFO_OVERFLOWS), ("HEADER_ERRORS", cases.HEADER_ERRORS),
                          ("PAYLOAD_CRC_ERRORS", cases.PAYLOAD_CRC_ERRORS),
                          ("FLAGGED_USERS", cases.FLAGGED_USERS)):
        result(reads.get(address) == 0, f"{name} reads {reads.get(address, 'nothing')}")

    # latency per symbol
    last_out = {}
    for position, header in decoded.segments:
        symbol = (header >> 25) & 0xFF
        last_out[symbol] = max(last_out.get(symbol, 0), times[position])
    latency = {}
    for number in range(1, symbols + 1):
        if number in last_out and number in events["end"]:
            latency[number] = (last_out[number] - events["end"][number]) * 1e-6
    absent = [n for n in range(1, symbols + 1) if n not in latency]
    result(not absent, f"symbols with output: {len(latency)} of {symbols}"
           + (f", first without: {absent[0]}" if absent else ""))
    if latency:
        values = list(latency.values())
        worst = max(latency, key=latency.get)
        over = [n for n, v in latency.items() if v > LATENCY_LIMIT_US]
        result(not over, f"latency over {LATENCY_LIMIT_US:.0f} us: {len(over)} symbols"
               + (f", first {over[0]} at {latency[over[0]]:.2f} us" if over else ""))
        lines.append(f"     latency min {min(values):.2f} us, median {statistics.median(values):.2f} us, "
                     f"99th percentile {nearest_rank(values, 0.99):.2f} us, max {max(values):.2f} us "
                     f"(symbol {worst}), {len(values)} symbols")

    # input payload rate at rx_data, from the first bit of frame 1 to the first bit of the last frame
    starts = events["start"]
    if 1 not in starts or symbols not in starts:
        result(False, "input rate: frame starts missing from events.txt")
    else:
        span = (starts[symbols] - starts[1]) * PS
        rate = (symbols - 1) * PAYLOAD_BITS / span
        result(rate >= INPUT_TARGET_BPS, f"input payload rate {rate / 1e9:.4f} Gb/s over frames 1 to "
               f"{symbols - 1} ({span * 1e6:.1f} us), at least {INPUT_TARGET_BPS / 1e9:.1f}")

    # LLR rate at tx_data over the 64QAM window, between the last words of its edge symbols
    bits = {}
    for s in range(8):
        for packet in decoded.packets[s]:
            number = check.link_out.header_fields(packet[0])["symbol"]
            bits[number] = bits.get(number, 0) + llr_bits(packet, check)
    offered = {}
    for s in range(8):
        for packet in expected[s]:
            number = check.link_out.header_fields(packet[0])["symbol"]
            offered[number] = offered.get(number, 0) + llr_bits(packet, check)
    if first not in last_out or last not in last_out:
        result(False, f"LLR rate: symbol {first} or {last} never left")
    else:
        span = (last_out[last] - last_out[first]) * PS
        carried = sum(bits.get(n, 0) for n in range(first + 1, last + 1))
        rate = carried / span
        result(rate >= OUTPUT_TARGET_BPS, f"LLR rate {rate / 1e9:.4f} Gb/s over 64QAM symbols {first + 1} to "
               f"{last} ({span * 1e6:.1f} us), at least {OUTPUT_TARGET_BPS / 1e9:.1f}")
        if first in events["end"] and last in events["end"]:
            offered_span = (events["end"][last] - events["end"][first]) * PS
            offered_bits = sum(offered.get(n, 0) for n in range(first + 1, last + 1))
            lines.append(f"     LLR rate offered by the same symbols at the input: "
                         f"{offered_bits / offered_span / 1e9:.4f} Gb/s")
    if 1 in last_out and symbols in last_out and 1 in events["end"] and symbols in events["end"]:
        span = (last_out[symbols] - last_out[1]) * PS
        carried = sum(bits.get(n, 0) for n in range(2, symbols + 1))
        offered_span = (events["end"][symbols] - events["end"][1]) * PS
        lines.append(f"     LLR rate over symbols 2 to {symbols}: {carried / span / 1e9:.4f} Gb/s, offered "
                     f"{sum(offered.get(n, 0) for n in range(2, symbols + 1)) / offered_span / 1e9:.4f} Gb/s")

    # counts
    totals = events["totals"]
    kinds = [0, 0, 0]
    sizes = set()
    for s in range(8):
        for packet in expected[s]:
            fields = check.link_out.header_fields(packet[0])
            kinds[fields["modulation"]] += 1
            sizes.add(12 * fields["size12"])
    result(len(sizes) == len(SIZES) and all(kinds),
           f"{symbols} symbols, seed {info['seed']}, {wanted} users: "
           f"{kinds[0]} QPSK, {kinds[1]} 16QAM, {kinds[2]} 64QAM, {len(sizes)} of {len(SIZES)} sizes")
    lines.append(f"     {sum(bits.values())} LLR bits, {len(words)} link words, "
                 f"{totals.get('rx_edges', 0)} rx_clk edges, {totals.get('slips', 'no')} slips, "
                 f"SYMBOLS {reads.get(cases.SYMBOLS, 'not read')}, WORST_LATENCY "
                 f"{reads.get(cases.WORST_LATENCY, 'not read')} tx_sclk cycles")
    for number in sorted(latency):
        lines.append(f"     symbol {number} latency {latency[number]:.3f} us")
    verdict = "FAIL" if failures else "ok"
    lines.append(f"soak {os.path.basename(os.path.normpath(case))}: {verdict}, {len(failures)} failed")

    with open(summary, "w") as f:
        f.write("\n".join(lines) + "\n")
    for line in lines:
        if not line.startswith("     symbol "):
            print(line)
    return 1 if failures else 0


def copy_run(run, out):
    os.makedirs(out, exist_ok=True)
    for name in ("events.txt", "link.txt", "sim.txt", "bench.txt"):
        shutil.copy(os.path.join(run, name), os.path.join(out, name))


def spoil(case, run, kind, out):
    """A damaged copy of a case or a run, on which the checks must fail."""
    info = read_plan(case)
    first, last = info["window"]
    os.makedirs(out, exist_ok=True)
    case_out, run_out = os.path.join(out, "case"), os.path.join(out, "run")
    os.makedirs(case_out, exist_ok=True)
    for name in ("case.txt", "soak.txt", "expected.txt"):
        shutil.copy(os.path.join(case, name), os.path.join(case_out, name))
    copy_run(run, run_out)

    if kind == "expected":
        # one LLR word of a packet in the 64QAM window
        path = os.path.join(case_out, "expected.txt")
        with open(path) as f:
            text = f.readlines()
        target = next(k for k, line in enumerate(text) if not line.startswith("#")
                      and ((int(line.split()[1], 16) >> 29) & 0xFF) == first + 2)
        fields = text[target].split()
        fields[3] = f"{int(fields[3], 16) ^ 1:012x}"
        text[target] = " ".join(fields) + "\n"
        with open(path, "w") as f:
            f.writelines(text)
    elif kind == "late":
        # the end of one symbol 60 us earlier on rx_data
        middle = info["symbols"] // 2 - 3
        rewrite(os.path.join(run_out, "events.txt"),
                lambda f: f[:3] == ["frame", str(middle), "end"],
                lambda f: f[:3] + [str(int(f[3]) - 60_000_000)])
    elif kind == "slow_input":
        # every frame start stretched by 0.1 % from the first frame
        origin = None
        with open(os.path.join(run, "events.txt")) as f:
            for line in f:
                fields = line.split()
                if fields[:3] == ["frame", "1", "start"]:
                    origin = int(fields[3])
        rewrite(os.path.join(run_out, "events.txt"), lambda f: f[0] == "frame" and f[2] == "start",
                lambda f: f[:3] + [str(origin + int((int(f[3]) - origin) * 1.001))])
    elif kind == "stalled_output":
        # a 5 us stall of tx_data inside the 64QAM window
        check = load_checker()
        times, words = check.read_link(run)
        decoded = check.decode(words)
        start = max(times[p] for p, h in decoded.segments if (h >> 25) & 0xFF == first)
        path = os.path.join(run_out, "link.txt")
        with open(path, "w") as f:
            for stamp, word in zip(times, words):
                f.write(f"{stamp + (5_000_000 if stamp > start else 0)} {word:012x}\n")
    else:
        raise ValueError(f"unknown spoil {kind}")
    print(f"{out}: {kind}")


def rewrite(path, match, change):
    with open(path) as f:
        lines = f.readlines()
    hits = 0
    for k, line in enumerate(lines):
        fields = line.split()
        if fields and match(fields):
            lines[k] = " ".join(change(fields)) + "\n"
            hits += 1
    if not hits:
        raise ValueError(f"nothing to change in {path}")
    with open(path, "w") as f:
        f.writelines(lines)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("case", help="write the long case")
    make.add_argument("--out", required=True)
    make.add_argument("--symbols", type=int, default=200)
    make.add_argument("--seed", type=int, default=1)
    rate = commands.add_parser("measure", help="rates, latency and counts of a run, against the targets")
    rate.add_argument("case")
    rate.add_argument("run")
    rate.add_argument("--summary", required=True)
    damage = commands.add_parser("spoil", help="a damaged copy of a case and its run")
    damage.add_argument("case")
    damage.add_argument("run")
    damage.add_argument("kind", choices=("expected", "late", "slow_input", "stalled_output"))
    damage.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "case":
        write_long_case(args.out, args.symbols, args.seed)
        return 0
    if args.command == "measure":
        return measure(args.case, args.run, args.summary)
    spoil(args.case, args.run, args.kind, args.out)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
