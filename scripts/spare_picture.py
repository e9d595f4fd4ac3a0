#!/usr/bin/env python3

import argparse
import re
import struct
import zlib

from spare_plan import read_components, read_sizes

BACKGROUND = (16, 16, 16)
OUTLINE = (200, 200, 200)
MACRO = (90, 90, 110)
CELL = (48, 64, 48)
COLOURS = {"regport": (255, 80, 80), "table": (255, 160, 0), "sample": (255, 255, 0),
           "sequencer": (0, 255, 255), "output": (255, 0, 255), "lanes": (80, 160, 255),
           "crossbar": (255, 255, 255), "window": (0, 255, 0), "linebuf": (255, 128, 192)}


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y * width:(y + 1) * width] for value in pixel)
                    for y in range(height))

    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Picture of the spare groups over the block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, text, units = read_components(args.def_file)
    sizes = read_sizes(args.lef)
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)",
                                                      text).groups()]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x1, y1, x2, y2, colour, grow=0):
        left = max(0, int((x1 - die[0]) * scale) - grow)
        right = min(width - 1, int((x2 - die[0]) * scale) + grow)
        top = max(0, height - 1 - int((y2 - die[1]) * scale) - grow)
        bottom = min(height - 1, height - 1 - int((y1 - die[1]) * scale) + grow)
        for y in range(top, bottom + 1):
            pixels[y * width + left:y * width + right + 1] = [colour] * (right - left + 1)

    # CELLS AND MACROS
    for cell in cells:
        size = sizes.get(cell["master"])
        if not size or cell["name"].startswith("spare_") or cell["master"].startswith("sg13g2_fill"):
            continue
        colour = CELL if cell["master"].startswith("sg13g2_") else MACRO
        fill(cell["x"], cell["y"], cell["x"] + size[0], cell["y"] + size[1], colour)

    # SPARES
    for cell in cells:
        match = re.match(r"spare_([a-z]+)\d+_", cell["name"])
        if match:
            size = sizes[cell["master"]]
            fill(cell["x"], cell["y"], cell["x"] + size[0], cell["y"] + size[1], COLOURS[match.group(1)], grow=1)

    for x in range(width):
        pixels[x] = pixels[(height - 1) * width + x] = OUTLINE
    for y in range(height):
        pixels[y * width] = pixels[y * width + width - 1] = OUTLINE
    write_png(args.out, width, height, pixels)


if __name__ == "__main__":
    main()
