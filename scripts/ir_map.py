#!/usr/bin/env python3
"""Picture of the static drop of one supply net from the sign-off IR check's voltage file."""

import argparse
import csv
import struct
import sys
import zlib

import numpy


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


# VOLTAGES
def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.DictReader(handle)
        wanted = ("Instance", "X location", "Y location", "Voltage")
        if rows.fieldnames is None or any(name not in rows.fieldnames for name in wanted):
            fail(f"{path} lacks one of the columns {wanted}")
        points = []
        for number, row in enumerate(rows, start=2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"]),
                               row["Instance"]))
            except ValueError:
                fail(f"{path} line {number} does not parse")
    if not points:
        fail(f"{path} holds no voltages")
    return points


# PNG
def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = numpy.array([[40, 40, 160], [40, 170, 80], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off IR check")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage, V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground: the drop is the rise above 0 V")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor applied to the drop")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("--bin", type=float, default=10.0, help="pixel size in um")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    points = read_voltages(args.voltages)
    x = numpy.array([point[0] for point in points])
    y = numpy.array([point[1] for point in points])
    volts = numpy.array([point[2] for point in points])
    drop = (volts if args.ground else args.supply - volts) * args.scale * 1000.0

    columns = int(numpy.ceil(args.die[0] / args.bin))
    rows = int(numpy.ceil(args.die[1] / args.bin))
    column = numpy.clip((x / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((args.die[1] - y) / args.bin).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), numpy.nan)
    order = numpy.argsort(drop)
    worst[row[order], column[order]] = drop[order]

    top = float(numpy.nanmax(worst))
    pixels = numpy.full((rows, columns, 3), 255, dtype=numpy.uint8)
    seen = ~numpy.isnan(worst)
    pixels[seen] = colour(worst[seen] / top)
    write_png(args.out, pixels)

    index = int(numpy.argmax(drop))
    print(f"ir_map: {len(points)} pins, worst drop {drop[index]:.2f} mV "
          f"({100 * drop[index] / 1000 / args.supply:.3f}% of {args.supply} V) at "
          f"({x[index]:.1f}, {y[index]:.1f}) um, {points[index][3]}, at {args.scale} times the power")
    print(f"ir_map: colour scale 0 (blue) to {top:.2f} mV (red), {args.bin:g} um pixels, written {args.out}")


if __name__ == "__main__":
    main()
