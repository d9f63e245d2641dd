"""Run tx_core cases in the Verilator bench and compare with model.link_out."""

import argparse
import subprocess
import sys
from pathlib import Path

from model import link_out as lo
from cases import end_queue_case, numbered_case, random_case


def write_input(path, cycles, lanes, arrivals, events, close=None):
    with open(path, "w") as f:
        f.write(f"cycles {cycles}\n")
        for lane in range(lo.LANES):
            for entry, arrival in zip(lanes[lane], arrivals[lane]):
                f.write(f"e {lane} {arrival} {entry:013x}\n")
        for cycle, symbol in events:
            f.write(f"s {cycle} {symbol}\n")
        if close:
            f.write("c {} {} {}\n".format(*close))


def read_output(path):
    words, reports = [], []
    for line in open(path):
        kind, *rest = line.split()
        if kind == "w":
            words.append(int(rest[0], 16))
        elif kind == "l":
            reports.append(tuple(int(v) for v in rest))
    return words, reports


def expected_packets(lanes):
    expected = {s: [] for s in range(8)}
    for entries in lanes:
        for stream, packets in lo.lane_packets(entries).items():
            expected[stream] += packets
    return expected


def run_bench(binary, arguments):
    """The bench run, and the cause of its failure or None."""
    try:
        run = subprocess.run([binary] + arguments, capture_output=True, text=True, timeout=600)
    except OSError as error:
        return f"bench could not start: {error}", None
    except subprocess.TimeoutExpired:
        return "bench timed out after 600 s", None
    if run.returncode != 0:
        lines = (run.stdout + run.stderr).strip().splitlines()
        causes = [line for line in lines if "Fatal" in line or "Error" in line] or lines[-1:]
        return f"bench exited with {run.returncode}: {causes[0] if causes else 'no output'}", run
    outputs = [a.split("=", 1)[1] for a in arguments if a.startswith("+output=")]
    if any(not Path(name).is_file() for name in outputs):
        return "bench wrote no output file", run
    return None, run


def check_case(binary, work, name, lanes, arrivals, events, stall=0, require=None):
    model = lo.transmit(lanes, arrivals, trace=True)
    cycles = len(model.words)
    stem = Path(work) / name
    write_input(f"{stem}.in", cycles, lanes, arrivals, events)
    failure, run = run_bench(binary, [f"+input={stem}.in", f"+output={stem}.out", f"+stall={stall}"])
    if failure:
        return [f"{name}: {failure}"]
    words, reports = read_output(f"{stem}.out")
    faults = []
    if require and require not in run.stdout:
        faults.append(f"{name}: the bench never reported '{require}', so the case checks nothing")
    if len(words) != cycles:
        faults.append(f"{name}: {len(words)} words, expected {cycles}")

    # per stream through the decoder, then the exact word sequence
    try:
        decoded = lo.decode_link(words)
        expected = expected_packets(lanes)
        for stream in range(8):
            if [p.words for p in decoded.packets[stream]] != expected[stream]:
                faults.append(f"{name}: stream {stream} packets differ")
        for stream, packets in decoded.packets.items():
            symbols = [p.fields["symbol"] for p in packets]
            if any(lo.older(b, a) for a, b in zip(symbols, symbols[1:])):
                faults.append(f"{name}: stream {stream} symbols out of order")
    except lo.LinkError as error:
        faults.append(f"{name}: decoder: {error}")
    mismatch = next((k for k, (a, b) in enumerate(zip(words, model.words)) if a != b), None)
    if mismatch is not None:
        faults.append(f"{name}: first word difference at {mismatch}: "
                      f"{words[mismatch]:012x} against model {model.words[mismatch]:012x}")

    # latency reports against the model's completion cycles
    starts = dict((symbol, cycle) for cycle, symbol in events)
    expect = []
    for symbol, done in model.completions:
        if symbol in starts:
            expect.append((symbol, max(done + 1, starts[symbol] + 1) - starts[symbol]))
    got = [(symbol, latency) for _, symbol, latency, flags, _ in reports]
    if stall == 0 and got != expect:
        faults.append(f"{name}: latency reports {got} against {expect}")
    if stall and [s for s, _ in got] != [s for s, _ in expect]:
        faults.append(f"{name}: latency report symbols {got} against {expect}")
    flagged = sum(1 for entries in lanes for e in entries
                  if lo.is_packet_start(e) and lo.header_fields(e)["status"] != lo.GOOD)
    if sum(r[4] for r in reports) != flagged:
        faults.append(f"{name}: flagged count {sum(r[4] for r in reports)} against {flagged}")
    if any(r[3] & 4 for r in reports):
        faults.append(f"{name}: a symbol was reported incomplete")
    print(f"{name}: {cycles} cycles, {sum(len(p) for p in lo.decode_link(words, strict=False).packets.values())}"
          f" packets, latencies {[r[2] for r in reports]}, {'FAIL' if faults else 'pass'}")
    return faults


def check_report_case(binary, work, name, lanes, arrivals, events, expect):
    """Words and latency reports against the model fed with the same starts.

    expect lists (symbol, complete) of every report in order."""
    model = lo.transmit(lanes, arrivals, trace=True, starts=events)
    cycles = len(model.words)
    stem = Path(work) / name
    write_input(f"{stem}.in", cycles, lanes, arrivals, events)
    failure, _ = run_bench(binary, [f"+input={stem}.in", f"+output={stem}.out"])
    if failure:
        return [f"{name}: {failure}"]
    words, reports = read_output(f"{stem}.out")
    faults = []
    try:
        decoded = lo.decode_link(words)
        expected = expected_packets(lanes)
        for stream in range(8):
            if [p.words for p in decoded.packets[stream]] != expected[stream]:
                faults.append(f"{name}: stream {stream} packets differ")
    except lo.LinkError as error:
        faults.append(f"{name}: decoder: {error}")
    mismatch = next((k for k, (a, b) in enumerate(zip(words, model.words)) if a != b), None)
    if mismatch is not None:
        faults.append(f"{name}: first word difference at {mismatch}")
    got = [(symbol, not flags & 4) for _, symbol, _, flags, _ in reports]
    if got != expect:
        faults.append(f"{name}: reports (symbol, complete) {got} against {expect}")
    if reports != model.reports:
        first = next((k for k, (r, m) in enumerate(zip(reports, model.reports)) if r != m),
                     min(len(reports), len(model.reports)))
        faults.append(f"{name}: {len(reports)} reports against {len(model.reports)} of the model, "
                      f"first difference at report {first}")
    print(f"{name}: {cycles} cycles, reports {got}, {'FAIL' if faults else 'pass'}")
    return faults


def check_close_case(binary, work, name, seed, close_lane, close_cycle, reopen_cycle, symbols=4, complete=()):
    """A core reset closes one lane FIFO in mid-traffic, entries written while it is
    closed are lost, and after the reopen the lane restarts in mid-packet.

    Symbol k starts at cycle 3000 k + 20. With complete given, every symbol
    must be reported and the symbols it names must be reported complete."""
    lanes, arrivals = random_case(seed, symbols=symbols, spacing=3000, burst=6)
    events = [(3000 * k + 20, k) for k in range(symbols)]
    cycles = len(lo.transmit(lanes, arrivals)) + 4096
    expected = expected_packets(lanes)
    kept = [(e, a) for e, a in zip(lanes[close_lane], arrivals[close_lane])
            if not close_cycle <= a < reopen_cycle]
    lanes[close_lane] = [e for e, _ in kept]
    arrivals[close_lane] = [a for _, a in kept]
    stem = Path(work) / name
    write_input(f"{stem}.in", cycles, lanes, arrivals, events, (close_lane, close_cycle, reopen_cycle))
    failure, run = run_bench(binary, [f"+input={stem}.in", f"+output={stem}.out"])
    if failure:
        return [f"{name}: {failure}"]
    words, reports = read_output(f"{stem}.out")
    decoded = lo.decode_link(words, strict=False)
    faults = []
    lost = 0
    for stream in range(8):
        got = [p.words for p in decoded.packets[stream]]
        if stream // 2 != close_lane:
            if got != expected[stream]:
                faults.append(f"{name}: stream {stream} of an open lane differs")
            continue
        # the closed lane's packets must be whole, in order, and a subsequence
        position = 0
        for packet in got:
            while position < len(expected[stream]) and expected[stream][position] != packet:
                position += 1
            if position == len(expected[stream]):
                faults.append(f"{name}: stream {stream} has a packet out of order or damaged")
                break
        lost += len(expected[stream]) - len(got)
    if lost == 0:
        faults.append(f"{name}: the close cut no packet, so the case checks nothing")
    got = [(symbol, not flags & 4) for _, symbol, _, flags, _ in reports]
    if complete and sorted({symbol for symbol, _ in got}) != list(range(symbols)):
        faults.append(f"{name}: reports (symbol, complete) {got} miss a symbol")
    if any((symbol, True) not in got for symbol in complete):
        faults.append(f"{name}: reports (symbol, complete) {got}, expected {list(complete)} complete")
    drain = [line for line in run.stdout.splitlines() if "drained" in line]
    print(f"{name}: closed lane {close_lane} at {close_cycle}, {drain}, {lost} packets lost, decoder notes {decoded.errors},"
          f" reports {got}, {'FAIL' if faults else 'pass'}")
    return faults


def planted_fault(binary, work):
    """Faults of the planted case, which must see its corrupted word rejected."""
    lanes, arrivals = random_case(5, symbols=2, spacing=3000, burst=6)
    stem = Path(work) / "plant"
    model = lo.transmit(lanes, arrivals)
    write_input(f"{stem}.in", len(model), lanes, arrivals, [])
    failure, _ = run_bench(binary, [f"+input={stem}.in", f"+output={stem}.out"])
    if failure:
        return [f"plant: {failure}"]
    words, _ = read_output(f"{stem}.out")
    try:
        decoded = lo.decode_link(words)
    except lo.LinkError as error:
        return [f"plant: decoder rejects the clean link: {error}"]
    position = decoded.segments[len(decoded.segments) // 2][0] - 1
    words[position] ^= 1 << 20
    try:
        lo.decode_link(words)
    except lo.LinkError:
        return []
    return ["plant: a corrupted link word passed the decoder"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("work")
    args = parser.parse_args()
    Path(args.work).mkdir(parents=True, exist_ok=True)

    faults = []
    for seed in range(3):
        lanes, arrivals = random_case(seed, symbols=3, first_symbol=254)
        events = [(100 * k, (254 + k) & 0xFF) for k in range(3)]
        faults += check_case(args.binary, args.work, f"present{seed}", lanes, arrivals, events)
    for seed in range(3):
        spacing = 4000
        lanes, arrivals = random_case(10 + seed, symbols=4, first_symbol=40, spacing=spacing, burst=6)
        events = [(k * spacing + spacing // 2, 40 + k) for k in range(4)]
        faults += check_case(args.binary, args.work, f"timed{seed}", lanes, arrivals, events,
                             stall=0 if seed < 2 else 60)
    lanes, arrivals = random_case(30, symbols=3, first_symbol=7, spacing=3000, burst=6)
    done = lo.transmit(lanes, arrivals, trace=True).completions
    events = [(cycle + 40, symbol) for symbol, cycle in done]
    faults += check_case(args.binary, args.work, "late_start", lanes, arrivals, events)
    start, spacing = 400, 300
    for ahead in (0, 3):
        lanes, arrivals = end_queue_case(ahead, first_symbol=254, start=start, spacing=spacing)
        events = [(start + spacing * k - 20, (254 + k) & 0xFF) for k in range(5)]
        faults += check_case(args.binary, args.work, f"end_queue{ahead}", lanes, arrivals, events,
                             require=f"lane {ahead} holds a symbol end behind a full queue")

    # numbering restarts after a cut symbol that has no start
    numbers = [40, 41, 42, 0, 1, 2, 3]
    lanes, arrivals = numbered_case(50, numbers)
    events = [(3000 * k + 20, n) for k, n in enumerate(numbers) if n != 42]
    expect = [(n, n != 42) for n in numbers]
    faults += check_report_case(args.binary, args.work, "renumber", lanes, arrivals, events, expect)

    # lane 0 lost the symbol end of symbol 61, so its rings are one ahead
    numbers = list(range(60, 65))
    lanes, arrivals = numbered_case(51, numbers, missing_end=(0, 1))
    events = [(3000 * k + 20, n) for k, n in enumerate(numbers)]
    expect = [(n, n != 61) for n in numbers]
    faults += check_report_case(args.binary, args.work, "realign", lanes, arrivals, events, expect)

    # ten starts whose symbols never complete, then symbols that do. the
    # starts of 104 to 110 find four waiting, so only 111 and 112 are complete
    numbers = [100 + k for k in range(13)]
    lanes, arrivals = numbered_case(52, numbers[10:], first_cycle=4000)
    events = [(50 + 300 * k, n) for k, n in enumerate(numbers[:10])]
    events += [(4000 + 3000 * k + 20, n) for k, n in enumerate(numbers[10:])]
    expect = [(n, n >= 111) for n in numbers]
    faults += check_report_case(args.binary, args.work, "starts_wait", lanes, arrivals, events, expect)

    # after a long tx reset the start of symbol 2 is delivered first, the
    # start of 23 is lost and lane 1 dropped its symbol end of 22
    numbers = list(range(22, 28))
    lanes, arrivals = numbered_case(53, numbers, missing_end=(1, 0))
    events = [(10, 2)] + [(3000 * k + 20, n) for k, n in enumerate(numbers) if n >= 24]
    expect = [(22, False), (23, False), (2, False)] + [(n, True) for n in numbers[2:]]
    faults += check_report_case(args.binary, args.work, "reset_start", lanes, arrivals, events, expect)

    faults += check_close_case(args.binary, args.work, "close1", 21, 1, 3150, 6500)
    faults += check_close_case(args.binary, args.work, "close3", 22, 3, 7000, 10000)

    # the close drops the symbol end of symbol 1 on lane 2, so only symbol 1
    # is reported incomplete
    lanes, arrivals = random_case(23, symbols=6, spacing=3000, burst=6)
    end = next(a for e, a in zip(lanes[2], arrivals[2]) if lo.is_symbol_end(e) and lo.entry_symbol(e) == 1)
    faults += check_close_case(args.binary, args.work, "close_reports", 23, 2, end - 40, end + 1200, symbols=6,
                               complete=(0, 2, 3, 4, 5))
    faults += planted_fault(args.binary, args.work)
    for line in faults:
        print("FAIL", line)
    print("tx_core bench:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
