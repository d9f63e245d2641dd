#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 80, 60), (60, 160, 230), (90, 200, 90), (240, 190, 40), (180, 100, 220),
    (40, 200, 190), (240, 130, 180), (160, 160, 160), (250, 140, 30), (120, 120, 250),
]
BACKGROUND = (24, 24, 28)
SCALE = 4

# LFE5U-85F tile grid including the I/O ring
DEVICE_COLUMNS = 127
DEVICE_ROWS = 96


def group_of(cell_name, cell_type):
    if cell_type in ("IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
        return "io"
    if "." in cell_name:
        first = cell_name.split(".")[0]
        # lanes keep their index, so the floorplan shows where each one went
        if first.startswith("lanes["):
            return first
        return re.sub(r"\[\d+\]$", "[]", first)
    return "top"


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", header))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as f:
        design = json.load(f)
    module = next(iter(design["modules"].values()))

    tiles = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise SystemExit(f"error: unparsed bel {bel!r} of {name}")
        group = group_of(name, cell["type"])
        tiles[(int(match.group(1)), int(match.group(2)))][group] += 1
        counts[group] += 1
    if not tiles:
        raise SystemExit("error: no placed cell in " + args.routed)

    # biggest groups get the first colours
    colours = {}
    for index, (group, _) in enumerate(counts.most_common()):
        colours[group] = PALETTE[index % len(PALETTE)]

    columns = max(DEVICE_COLUMNS, max(x for x, _ in tiles) + 1)
    lines = max(DEVICE_ROWS, max(y for _, y in tiles) + 1)
    width, height = columns * SCALE, lines * SCALE
    rows = [[*BACKGROUND] * width for _ in range(height)]
    for (x, y), groups in tiles.items():
        group, _ = groups.most_common(1)[0]
        colour = colours[group]
        for dy in range(SCALE - 1):
            row = rows[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = colour
    write_png(args.png, width, height, rows)

    for group, count in counts.most_common():
        print(f"{group:<24} {count:>7} cells  rgb{colours[group]}")
    print(f"wrote {args.png} ({width} x {height})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
