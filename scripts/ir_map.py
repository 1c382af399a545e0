#!/usr/bin/env python3
"""Draws a static IR drop map of one rail as a PNG.

usage: ir_map.py VOLTAGE_CSV RAIL_VOLTS WIDTH_UM HEIGHT_UM OUT_PNG

VOLTAGE_CSV is the analysis' per-instance voltage file (instance, terminal,
layer, x, y, volts). Each pixel shows the worst drop of the instances in a
2 um square, from dark blue (no drop) through green and yellow to red at
SCALE_MV. A bar along the bottom shows the scale. The text summary goes to
standard output.
"""
import csv
import struct
import sys
import zlib

BIN_UM = 2.0
SCALE = 3
BAR_ROWS = 12


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 96), (0, 160, 224), (0, 192, 64), (240, 224, 0), (224, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main(voltage_csv, rail_volts, width_um, height_um, out_png):
    rail_volts = float(rail_volts)
    columns = int(float(width_um) / BIN_UM) + 1
    rows = int(float(height_um) / BIN_UM) + 1
    drop = [[None] * columns for _ in range(rows)]
    worst = (-1.0, "", 0.0, 0.0)
    count = 0
    with open(voltage_csv) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) < 6:
            sys.exit(f"{voltage_csv}: no header of six columns")
        for line, row in enumerate(reader, start=2):
            if len(row) < 6:
                sys.exit(f"{voltage_csv}:{line}: unparsed line")
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            column, index = int(x / BIN_UM), int(y / BIN_UM)
            if not (0 <= column < columns and 0 <= index < rows):
                sys.exit(f"{voltage_csv}:{line}: {row[0]} at ({x}, {y}) lies outside the outline")
            value = abs(volts - rail_volts) * 1e3
            cell = drop[index][column]
            drop[index][column] = value if cell is None else max(cell, value)
            if value > worst[0]:
                worst = (value, row[0], x, y)
            count += 1
    if not count:
        sys.exit(f"{voltage_csv}: no instances")

    scale_mv = worst[0] if worst[0] > 0 else 1.0
    pixels = []
    for index in reversed(range(rows)):
        line = []
        for column in range(columns):
            value = drop[index][column]
            pixel = (255, 255, 255) if value is None else colour(value / scale_mv)
            line.extend([pixel] * SCALE)
        pixels.extend([line] * SCALE)
    width = columns * SCALE
    bar = [colour(i / (width - 1)) for i in range(width)]
    pixels.extend([[(255, 255, 255)] * width] * 4)
    pixels.extend([bar] * BAR_ROWS)
    write_png(out_png, pixels, width, len(pixels))

    print(f"{out_png}: {count} instances in {BIN_UM:g} um squares, scale 0 to {scale_mv:.2f} mV, "
          f"worst {worst[0]:.2f} mV ({100 * worst[0] / 700:.2f}% of 0.7 V) at {worst[1]} ({worst[2]:.1f}, {worst[3]:.1f})")


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__.strip())
    main(*sys.argv[1:])
