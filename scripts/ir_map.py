#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py
# Static IR drop map of a supply net as a picture
# ----------------------------------------------------------------------------

# Run with: python3 scripts/ir_map.py --csv ir/VDD.voltage.csv --out map.png

import argparse
import csv
import struct
import sys
import zlib

SIZE = 600
SCALE = [(0.0, (20, 40, 160)), (0.25, (30, 150, 220)), (0.5, (60, 190, 90)),
         (0.75, (240, 200, 40)), (1.0, (210, 40, 30))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def column(header, names):
    for index, name in enumerate(header):
        if name.strip().lower() in names:
            return index
    sys.exit(f"ir_map: no column among {sorted(names)} in {header}")


def write_png(path, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", len(pixels[0]), len(pixels), 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage")
    args = parser.parse_args()

    with open(args.csv) as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"ir_map: {args.csv} holds no points")
    header = rows[0]
    x_index = column(header, {"x", "x_um", "x location"})
    y_index = column(header, {"y", "y_um", "y location"})
    v_index = column(header, {"voltage", "v", "voltage_v"})
    points = []
    for row in rows[1:]:
        try:
            points.append((float(row[x_index]), float(row[y_index]), float(row[v_index])))
        except (ValueError, IndexError):
            sys.exit(f"ir_map: unreadable line {row}")

    drops = [value if args.ground else args.supply - value for _, _, value in points]
    worst = max(drops)
    x0 = min(point[0] for point in points)
    x1 = max(point[0] for point in points)
    y0 = min(point[1] for point in points)
    y1 = max(point[1] for point in points)
    grid = [[None] * SIZE for _ in range(SIZE)]
    for (x, y, _), drop in zip(points, drops):
        column_index = min(int((x - x0) / (x1 - x0 + 1e-9) * SIZE), SIZE - 1)
        row_index = min(int((y1 - y) / (y1 - y0 + 1e-9) * SIZE), SIZE - 1)
        if grid[row_index][column_index] is None or drop > grid[row_index][column_index]:
            grid[row_index][column_index] = drop

    pixels = [[(255, 255, 255) if value is None else colour(value / worst if worst > 0 else 0.0)
               for value in row] for row in grid]
    write_png(args.out, pixels)
    print(f"ir_map: {len(points)} points, worst drop {worst * 1000:.2f} mV, {args.out}")


if __name__ == "__main__":
    main()
