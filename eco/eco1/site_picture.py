#!/usr/bin/env python3
"""Draws the ECO 1 site of a routed DEF as a PNG.

usage: site_picture.py DEF OUT_PNG LEF [LEF ...]

The window holds the new cells (instances named u_eco1_*) and the pins of
every net that touches them, with a margin. Placed cells are grey, fill is
dark, the new cells are red, and the wires of those nets are drawn by layer:
M1 white, M2 blue, M3 green, M4 yellow, M5 and above magenta.
"""
import re
import struct
import sys
import zlib

PREFIX = "u_eco1_"
MARGIN_UM = 2.0
WIDTH_PX = 800
COLOURS = {"M1": (255, 255, 255), "M2": (64, 128, 255), "M3": (0, 200, 80), "M4": (240, 220, 0)}
OTHER_LAYER = (230, 0, 230)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1)] = match.group(2)
    return units, components, nets


def net_pins(body):
    head = body.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def wires(body, units):
    """Yields (layer, x0, y0, x1, y1) segments of a net's routing, in um."""
    routed = body.split("+ ROUTED", 1)
    if len(routed) < 2:
        return
    for piece in re.split(r"\bNEW\b", routed[1]):
        words = piece.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece)
        x = y = None
        previous = None
        for px, py in points:
            x = float(px) / units if px != "*" else x
            y = float(py) / units if py != "*" else y
            if previous:
                yield (layer, previous[0], previous[1], x, y)
            previous = (x, y)
        if len(points) == 1 and previous:
            yield (layer, previous[0], previous[1], previous[0], previous[1])


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, out_path, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes = read_sizes(lef_files)
    units, components, nets = read_def(def_path)
    new_cells = [name for name in components if name.startswith(PREFIX)]
    if not new_cells:
        sys.exit(f"no {PREFIX}* cells in {def_path}")
    touched = {name: body for name, body in nets.items()
               if any(instance.startswith(PREFIX) for instance, _ in net_pins(body))}

    # window
    xs, ys = [], []
    for name in new_cells:
        master, x, y, _ = components[name]
        xs += [x, x + sizes[master][0]]
        ys += [y, y + sizes[master][1]]
    for body in touched.values():
        for instance, _ in net_pins(body):
            if instance in components:
                _, x, y, _ = components[instance]
                xs.append(x)
                ys.append(y)
    left, bottom = min(xs) - MARGIN_UM, min(ys) - MARGIN_UM
    right, top = max(xs) + MARGIN_UM, max(ys) + MARGIN_UM
    scale = WIDTH_PX / (right - left)
    width, height = WIDTH_PX, int((top - bottom) * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill_box(x0, y0, x1, y1, colour):
        c0, c1 = max(0, int((x0 - left) * scale)), min(width, int((x1 - left) * scale) + 1)
        r0, r1 = max(0, int((top - y1) * scale)), min(height, int((top - y0) * scale) + 1)
        for row in range(r0, r1):
            for column in range(c0, c1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # cells
    for name, (master, x, y, _) in components.items():
        if master not in sizes or x > right or y > top:
            continue
        w, h = sizes[master]
        if x + w < left or y + h < bottom:
            continue
        if name.startswith(PREFIX):
            colour = (220, 30, 30)
        elif master.startswith("FILLER"):
            colour = (28, 28, 28)
        else:
            colour = (90, 90, 90)
        # a dark line between cells
        fill_box(x + 0.01, y + 0.01, x + w - 0.01, y + h - 0.01, colour)

    # wires of the touched nets, thicker on the upper layers
    for body in touched.values():
        for layer, x0, y0, x1, y1 in wires(body, units):
            half = 0.02 if layer in ("M1", "M2", "M3") else 0.03
            fill_box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half,
                     COLOURS.get(layer, OTHER_LAYER))

    write_png(out_path, width, height, pixels)
    print(f"{len(new_cells)} new cells, {len(touched)} nets, window {left:.2f} {bottom:.2f} to "
          f"{right:.2f} {top:.2f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
