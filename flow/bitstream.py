#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

SYNC_WORD = bytes.fromhex("ffffbdb3")
# VERIFY_ID command carrying the LFE5U-85F IDCODE
VERIFY_ID = bytes.fromhex("e2000000" "41113043")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("bit")
    parser.add_argument("--ecppack", default="ecppack")
    args = parser.parse_args()

    if not os.path.isfile(args.config):
        print(f"FAIL: no configuration {args.config}")
        return 1

    # an image left from an earlier run must never pass for this one
    if os.path.exists(args.bit):
        os.remove(args.bit)

    try:
        result = subprocess.run([args.ecppack, "--input", args.config, "--bit", args.bit],
                                capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        print(f"FAIL: {args.ecppack} not found")
        return 1
    except subprocess.TimeoutExpired:
        print("FAIL: ecppack timed out")
        return 1
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print(f"FAIL: ecppack exited with {result.returncode}")
        return 1

    if not os.path.isfile(args.bit):
        print(f"FAIL: ecppack wrote no {args.bit}")
        return 1
    with open(args.bit, "rb") as f:
        head = f.read(1024)
    if SYNC_WORD not in head:
        print(f"FAIL: {args.bit} has no sync word")
        return 1
    if VERIFY_ID not in head:
        print(f"FAIL: {args.bit} is not an LFE5U-85F image")
        return 1
    print(f"PASS: {args.bit}, {os.path.getsize(args.bit)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
