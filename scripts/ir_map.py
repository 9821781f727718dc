#!/usr/bin/env python3
"""Static IR drop map from a voltage report (Instance,Terminal,Layer,X location,Y location,Voltage).

usage: ir_map.py VOLTAGE_CSV SUPPLY_VOLTS PNG [--bin UM] [--ground]
"""
import argparse
import csv
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (20, 30, 140)), (0.35, (30, 170, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (left, low), (right, high) in zip(stops, stops[1:]):
        if fraction <= right:
            t = (fraction - left) / (right - left)
            return [int(a + t * (b - a)) for a, b in zip(low, high)]
    return list(stops[-1][1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("supply", type=float)
    parser.add_argument("png")
    parser.add_argument("--bin", type=float, default=1.0)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    args = parser.parse_args()

    worst = {}
    count = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"cannot run: {args.voltages} has no voltage report header")
        for line, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"cannot run: unread line {line} of {args.voltages}")
            drop = volts if args.ground else args.supply - volts
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
            count += 1
    if count == 0:
        sys.exit(f"cannot run: {args.voltages} has no terminals")

    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    peak = max(worst.values())
    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            if (column, row) in worst:
                line += colour(worst[(column, row)] / peak)
            else:
                line += [255, 255, 255]
        pixels.append(line)
    write_png(args.png, pixels, columns, rows)

    (column, row), drop = max(worst.items(), key=lambda item: item[1])
    print(f"{count} terminals, worst drop {drop * 1000:.2f} mV ({100 * drop / args.supply:.2f}%) "
          f"at x {column * args.bin:.0f} to {(column + 1) * args.bin:.0f} um, "
          f"y {row * args.bin:.0f} to {(row + 1) * args.bin:.0f} um; map {columns} x {rows} bins of {args.bin} um")


if __name__ == "__main__":
    main()
