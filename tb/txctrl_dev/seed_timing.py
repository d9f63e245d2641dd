"""Setup and hold of out-of-context nextpnr runs, one log per seed.

nextpnr prints its hold count only when it is above zero, so a routed log
whose final timing report has no count line has no hold violation.
"""

import argparse
import contextlib
import io
import re
import sys
import tempfile
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (clock|path)")


def read_log(text, target):
    """Clocks with their Fmax and verdict, and the hold count of one log, or
    the reason it can't be read."""
    routed = text.rfind("Info: Routing complete.")
    if routed < 0:
        return None, "routing never finished"
    final = text[routed:]
    if "Critical path report for clock" not in final:
        return None, "no timing report after routing"
    clocks = FMAX.findall(final)
    if not clocks:
        return None, "no post-route frequency line"
    if len({name for name, *_ in clocks}) != len(clocks):
        return None, "a clock has two post-route frequency lines"
    for name, _, _, constraint in clocks:
        if abs(float(constraint) - target) > 0.01:
            return None, f"clock {name} constrained at {constraint} MHz, not {target:.2f}"
    counts = [int(n) for n in HOLD.findall(final)]
    paths = len(HOLD_PATH.findall(final))
    if len(counts) > 1 or (paths and not counts):
        return None, "hold report not understood"
    results = [(name, float(reached), verdict == "PASS") for name, reached, verdict, _ in clocks]
    return (results, counts[0] if counts else 0), None


def check(logs, target, need):
    failed = []
    passes = 0
    print(f"{'log':<24} {'clock':<10} {'Fmax MHz':>9} {'setup':>6} {'hold violations':>16}")
    for log in logs:
        try:
            text = Path(log).read_text()
        except OSError as error:
            failed.append(f"{log}: {error.strerror}")
            continue
        result, cause = read_log(text, target)
        if cause:
            failed.append(f"{log}: {cause}")
            continue
        clocks, hold = result
        passes += all(met for _, _, met in clocks)
        for name, reached, met in clocks:
            print(f"{Path(log).name:<24} {name:<10} {reached:>9.2f} {'met' if met else 'MISS':>6} {hold:>16}")
        if hold:
            failed.append(f"{log}: {hold} hold violations")
    if passes < need:
        failed.append(f"{passes} of {len(logs)} seeds meet {target:.2f} MHz, {need} needed")
    for line in failed:
        print("FAIL: " + line)
    if not failed:
        print(f"PASS: {passes} of {len(logs)} seeds meet {target:.2f} MHz, no hold violation")
    return 1 if failed else 0


ROUTED = "Info: Routing complete.\nInfo: Critical path report for clock 'clk' (posedge -> posedge):\n"
MET = "Info: Max frequency for clock 'clk': 203.10 MHz (PASS at 200.00 MHz)\n"
MISSED = "ERROR: Max frequency for clock 'clk': 191.20 MHz (FAIL at 200.00 MHz)\n"
PLACED = "Info: Max frequency for clock 'clk': 171.00 MHz (FAIL at 200.00 MHz)\n"
HOLD_LINES = ("Info: 2 Hold/min time violations (showing 10 worst paths):\n"
              "ERROR: Hold/min time violation for clock 'clk':\n")


def selftest():
    """Each bad set of logs must fail and the good set must pass."""
    cases = [
        ("two of three met", 0, [PLACED + ROUTED + MET, ROUTED + MET, ROUTED + MISSED]),
        ("one of three met", 1, [ROUTED + MET, ROUTED + MISSED, ROUTED + MISSED]),
        ("hold violation", 1, [ROUTED + MET, ROUTED + HOLD_LINES + MET, ROUTED + MET]),
        ("not routed", 1, [PLACED, ROUTED + MET, ROUTED + MET]),
        ("no post-route frequency", 1, [PLACED + ROUTED, ROUTED + MET, ROUTED + MET]),
        ("second clock missed", 1, [ROUTED + MET + MISSED.replace("'clk'", "'core'")] * 3),
        ("clock reported twice", 1, [ROUTED + MET + MET] * 3),
        ("other target", 1, [ROUTED + MET.replace("at 200.00", "at 150.00")] * 3),
        ("hold count missing", 1, [ROUTED + HOLD_LINES.splitlines()[1] + "\n" + MET] * 3),
        ("missing log", 1, None),
    ]
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, expected, texts in cases:
            logs = []
            for index, text in enumerate(texts or ["", "", ""]):
                path = Path(folder) / f"{name.replace(' ', '_')}_{index}.log"
                if texts is not None:
                    path.write_text(text)
                logs.append(str(path))
            with contextlib.redirect_stdout(io.StringIO()):
                status = check(logs, 200.0, 2)
            if status != expected:
                wrong += 1
                print(f"selftest: '{name}' gave {status}, expected {expected}")
    print("seed_timing selftest: " + (f"{wrong} cases wrong" if wrong else f"{len(cases)} cases as expected"))
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--target", type=float, default=200.0)
    parser.add_argument("--need", type=int, default=2)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("logs", nargs="*")
    args = parser.parse_args()
    if args.selftest:
        return selftest()
    if not args.logs:
        print("FAIL: no logs given")
        return 1
    return check(args.logs, args.target, args.need)


if __name__ == "__main__":
    sys.exit(main())
