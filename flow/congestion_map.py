#!/usr/bin/env python3
import argparse
import re
import struct
import zlib

BACKGROUND = (24, 24, 24)
CORE = (56, 56, 56)
MACRO = (120, 120, 120)
HORIZONTAL = (230, 60, 40)
VERTICAL = (60, 140, 240)
BOTH = (240, 220, 60)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (RM_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        macros.append((master, int(x) / dbu, int(y) / dbu, orient))
    return die, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_report(path):
    pattern = re.compile(
        r"violation type: (Horizontal|Vertical) congestion.*?"
        r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    with open(path) as handle:
        return [(kind, int(over), float(x1), float(y1), float(x2), float(y2))
                for kind, over, x1, y1, x2, y2 in pattern.findall(handle.read())]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width]
                                   for channel in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    width = int(die[2] / args.scale) + 1
    height = int(die[3] / args.scale) + 1
    pixels = [BACKGROUND] * (width * height)

    def fill(x1, y1, x2, y2, color):
        for row in range(max(0, int(y1 / args.scale)), min(height, int(y2 / args.scale) + 1)):
            top = height - 1 - row
            for column in range(max(0, int(x1 / args.scale)), min(width, int(x2 / args.scale) + 1)):
                pixels[top * width + column] = color

    fill(die[0], die[1], die[2], die[3], CORE)
    for master, x, y, orient in macros:
        macro_width, macro_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        fill(x, y, x + macro_width, y + macro_height, MACRO)

    kinds = {}
    for kind, over, x1, y1, x2, y2 in read_report(args.report):
        key = (int(x1 / args.scale), int(y1 / args.scale))
        kinds.setdefault(key, set()).add(kind)
        seen = kinds[key]
        color = BOTH if len(seen) == 2 else (HORIZONTAL if kind == "Horizontal" else VERTICAL)
        fill(x1, y1, x2, y2, color)

    write_png(args.out, pixels, width, height)
    print(f"{args.out}: {len(kinds)} gcells over their reserve, {width} x {height} pixels")


if __name__ == "__main__":
    main()
