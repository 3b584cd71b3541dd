#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib

COLORS = {
    "u_palette": (70, 130, 220),
    "u_mode": (230, 160, 40),
    "u_packer": (200, 80, 160),
    "u_indexmap": (150, 110, 60),
    "u_input": (60, 180, 170),
    "u_config": (240, 230, 90),
    "u_matcher.u_insert": (220, 60, 60),
    "u_matcher.u_lookup": (250, 140, 120),
    "u_matcher.u_parse": (130, 200, 70),
    "u_matcher.u_fetch": (190, 120, 230),
    "u_matcher.u_compare": (40, 160, 60),
}
OTHER = (120, 120, 120)
MACRO = (250, 250, 250)
PIN = (255, 255, 0)
BACKGROUND = (16, 16, 16)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units")
    parser.add_argument("image")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    args = parser.parse_args()

    cells, macros, pins, die = [], [], [], None
    with open(args.units) as listing:
        for line in listing:
            fields = line.split()
            if fields[0] == "macro":
                macros.append(tuple(float(value) for value in fields[1:5]) + (fields[5],))
            elif fields[0] == "pin":
                pins.append((float(fields[1]), float(fields[2])))
            elif fields[0] == "die":
                die = tuple(float(value) for value in fields[1:5])
            else:
                cells.append((float(fields[0]), float(fields[1]), fields[2]))
    if die is None or not cells or len(macros) != 13:
        sys.exit(f"floorplan_image: {args.units} holds no die, no cells or not 13 macros")

    margin = 4
    width = int((die[2] - die[0]) * args.scale) + 2 * margin
    height = int((die[3] - die[1]) * args.scale) + 2 * margin
    pixels = bytearray(BACKGROUND * (width * height))

    def put(x, y, color):
        column = int((x - die[0]) * args.scale) + margin
        row = height - 1 - (int((y - die[1]) * args.scale) + margin)
        if 0 <= column < width and 0 <= row < height:
            pixels[3 * (row * width + column):3 * (row * width + column) + 3] = bytes(color)

    # die outline
    for step in range(int((die[2] - die[0]) * args.scale) + 1):
        put(die[0] + step / args.scale, die[1], OTHER)
        put(die[0] + step / args.scale, die[3], OTHER)
    for step in range(int((die[3] - die[1]) * args.scale) + 1):
        put(die[0], die[1] + step / args.scale, OTHER)
        put(die[2], die[1] + step / args.scale, OTHER)

    for x, y, unit in cells:
        put(x, y, COLORS.get(unit, OTHER))

    # macros as filled boxes with the pin edge marked
    for lx, ly, ux, uy, orientation in macros:
        for column in range(int(lx * args.scale), int(ux * args.scale) + 1):
            for row in range(int(ly * args.scale), int(uy * args.scale) + 1):
                put(column / args.scale, row / args.scale, MACRO if orientation in ("R0", "MY") else OTHER)
        edge = lx if orientation == "R0" else ux
        for row in range(int(ly * args.scale), int(uy * args.scale) + 1):
            put(edge, row / args.scale, (255, 0, 0))

    for x, y in pins:
        for offset in range(-1, 2):
            put(x + offset / args.scale, y, PIN)
            put(x, y + offset / args.scale, PIN)

    write_png(args.image, width, height, pixels)


if __name__ == "__main__":
    main()
