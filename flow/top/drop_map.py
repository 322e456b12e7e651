#!/usr/bin/env python3
"""Drop map of one supply net: a PNG of the static drop at each instance's supply pin.

usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V LIMIT_PCT OUT.png

VOLTAGE_CSV is a voltage file of the power grid analysis (sign-off's ir/NET.voltage.csv): one row an
instance pin with its place in um and its voltage. Each pin colours a 1 um square by its drop, from
blue (none) through green and yellow to red at the limit; a pin over the limit is white. The worst
pin gets a black cross. Written with the standard library only (zlib), so that it runs wherever the
flow runs.
"""
import csv
import struct
import sys
import zlib

SCALE = 3  # pixels a micron


def colour(fraction):
    """Blue, green, yellow, red for 0, 1/3, 2/3 and 1 of the limit; white above it."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (30, 60, 200)), (1 / 3, (40, 180, 60)), (2 / 3, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    path, net, supply, limit, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    points = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net != "VSS" else volts
            points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / supply))
    if not points:
        sys.exit(f"drop_map: no rows in {path}")
    width_um = max(p[0] for p in points) + 2
    height_um = max(p[1] for p in points) + 2
    width, height = int(width_um * SCALE), int(height_um * SCALE)
    pixels = [[(90, 90, 90)] * width for _ in range(height)]
    for x, y, pct in sorted(points, key=lambda p: p[2]):
        c = colour(pct / limit)
        px, py = int(x * SCALE), height - 1 - int(y * SCALE)
        for dy in range(SCALE):
            for dx in range(SCALE):
                if 0 <= py - dy < height and 0 <= px + dx < width:
                    pixels[py - dy][px + dx] = c
    x, y, pct = max(points, key=lambda p: p[2])
    px, py = int(x * SCALE), height - 1 - int(y * SCALE)
    for d in range(-6, 7):
        for cx, cy in ((px + d, py), (px, py + d)):
            if 0 <= cx < width and 0 <= cy < height:
                pixels[cy][cx] = (0, 0, 0)
    write_png(out, width, height, pixels)
    print(f"drop_map: {net} worst {pct:.3f}% at ({x:.1f}, {y:.1f}) um, {len(points)} pins, limit {limit}% -> {out}")


if __name__ == "__main__":
    main()
