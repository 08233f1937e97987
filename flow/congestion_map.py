#!/usr/bin/env python3
# ======================================================================
# congestion_map.py  Picture of the global route's gcell usage
# ======================================================================

import argparse
import struct
import sys
import zlib

# usage over capacity, and its colour
SCALE = [
    (0.0, (20, 20, 60)),
    (0.5, (30, 120, 200)),
    (0.7, (40, 180, 80)),
    (0.85, (240, 220, 40)),
    (1.0, (230, 30, 30)),
]
NO_CAPACITY = (128, 128, 128)
OVER = (255, 255, 255)
BANDS = [0.5, 0.7, 0.85, 0.95, 1.0]


def colour(ratio):
    if ratio > 1.0:
        return OVER
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def read_map(path):
    cells = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ValueError("%s:%d: expected 6 fields, got %d" % (path, number, len(fields)))
        x, y, h_usage, h_capacity, v_usage, v_capacity = map(int, fields)
        cells[(x, y)] = (h_usage, h_capacity, v_usage, v_capacity)
    if not cells:
        raise ValueError("%s holds no gcell" % path)
    return cells


def ratio_of(usage, capacity):
    if capacity == 0:
        return None if usage == 0 else float("inf")
    return usage / capacity


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the gcell usage of a global route.")
    parser.add_argument("--map", required=True, help="gcell usage written by the route stage")
    parser.add_argument("--png", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--zoom", type=int, default=3, help="pixels per gcell")
    options = parser.parse_args()

    cells = read_map(options.map)
    xs = sorted({x for x, _ in cells})
    ys = sorted({y for _, y in cells})
    if len(cells) != len(xs) * len(ys):
        raise ValueError("%s holds %d gcells, not a full %d x %d grid" % (options.map, len(cells), len(xs), len(ys)))

    # the fuller direction of each gcell
    ratios = {}
    for key, (h_usage, h_capacity, v_usage, v_capacity) in cells.items():
        values = [r for r in (ratio_of(h_usage, h_capacity), ratio_of(v_usage, v_capacity)) if r is not None]
        ratios[key] = max(values) if values else None

    rows = []
    for y in reversed(ys):
        row = []
        for x in xs:
            ratio = ratios[(x, y)]
            row.extend([NO_CAPACITY if ratio is None else colour(ratio)] * options.zoom)
        rows.extend([row] * options.zoom)
    write_png(options.png, len(xs) * options.zoom, len(ys) * options.zoom, rows)

    known = [ratio for ratio in ratios.values() if ratio is not None]
    with open(options.summary, "w") as summary:
        summary.write("gcells                       %d x %d\n" % (len(xs), len(ys)))
        summary.write("gcells with capacity         %d\n" % len(known))
        for band in BANDS:
            count = sum(1 for ratio in known if ratio >= band)
            summary.write("usage at or over %3d %%       %d\n" % (round(band * 100), count))
        summary.write("usage over 100 %%             %d\n" % sum(1 for ratio in known if ratio > 1.0))
        for name, index in (("horizontal", 0), ("vertical", 2)):
            usage = sum(value[index] for value in cells.values())
            capacity = sum(value[index + 1] for value in cells.values())
            summary.write("%-28s %.1f %%\n" % (name + " usage", 100.0 * usage / max(capacity, 1)))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("congestion_map: %s" % error, file=sys.stderr)
        sys.exit(1)
