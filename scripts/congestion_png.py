#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_png.py : picture of the global-route usage per gcell
# ----------------------------------------------------------------------------

import argparse
import struct
import zlib


def colour(ratio):
    # Blue through green and yellow to red at full use, white above
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 90)), (0.5, (40, 160, 80)), (0.8, (230, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=3)
    options = parser.parse_args()

    cells = {}
    grid_x, grid_y, macros = [], [], []
    with open(options.map) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell":
                cells[int(fields[1]), int(fields[2])] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "gx":
                grid_x.append(int(fields[1]))
            elif fields[0] == "gy":
                grid_y.append(int(fields[1]))
            elif fields[0] == "macro":
                macros.append(tuple(int(value) for value in fields[1:5]))
            elif fields[0] != "die":
                raise SystemExit(f"congestion_png: unread line {line.strip()!r}")
    if not cells:
        raise SystemExit("congestion_png: no gcells in the map")

    columns, rows = len(grid_x), len(grid_y)
    width, height = columns * options.scale, rows * options.scale
    pixels = bytearray(width * height * 3)
    for (i, j), (usage, capacity) in cells.items():
        ratio = usage / capacity if capacity > 0 else (2.0 if usage > 0 else 0.0)
        red, green, blue = colour(ratio)
        for dy in range(options.scale):
            y = height - 1 - (j * options.scale + dy)
            for dx in range(options.scale):
                offset = (y * width + i * options.scale + dx) * 3
                pixels[offset:offset + 3] = bytes((red, green, blue))

    # Outlines of macros and partitions in grey
    def column_of(x):
        return max(0, min(columns - 1, sum(1 for edge in grid_x if edge <= x) - 1))

    def row_of(y):
        return max(0, min(rows - 1, sum(1 for edge in grid_y if edge <= y) - 1))

    for x0, y0, x1, y1 in macros:
        left, right = column_of(x0) * options.scale, column_of(x1) * options.scale + options.scale - 1
        low, high = row_of(y0) * options.scale, row_of(y1) * options.scale + options.scale - 1
        for x in range(left, right + 1):
            for y in (low, high):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xa0\xa0\xa0"
        for y in range(low, high + 1):
            for x in (left, right):
                offset = ((height - 1 - y) * width + x) * 3
                pixels[offset:offset + 3] = b"\xa0\xa0\xa0"

    write_png(options.png, width, height, pixels)
    over = sum(1 for usage, capacity in cells.values() if usage > capacity)
    print(f"congestion_png: {options.png}, {columns} x {rows} gcells, {over} over their capacity")


if __name__ == "__main__":
    main()
