#!/usr/bin/env python3
import re
import struct
import sys
import zlib

SCALE = 3


def read_gcells(path):
    gcells = []
    usage = None
    with open(path) as report:
        for line in report:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                capacity, used = int(found.group(1)), int(found.group(2))
                usage = used / capacity if capacity else 2.0
                continue
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and usage is not None:
                gcells.append((*map(float, found.groups()), usage))
                usage = None
    return gcells


def colour(usage):
    # yellow at full use, red from 150% on
    share = min(max((usage - 1.0) / 0.5, 0.0), 1.0)
    return (255, int(230 * (1 - share)), 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    report, macros, die_width, die_height, out = sys.argv[1:6]
    width = int(float(die_width) * SCALE)
    height = int(float(die_height) * SCALE)
    pixels = bytearray([24, 24, 32] * width * height)

    def fill(x1, y1, x2, y2, rgb, only_edge=False):
        left, right = int(x1 * SCALE), min(int(x2 * SCALE), width - 1)
        bottom, top = int(y1 * SCALE), min(int(y2 * SCALE), height - 1)
        for y in range(bottom, top + 1):
            for x in range(left, right + 1):
                if only_edge and left < x < right and bottom < y < top:
                    continue
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = bytes(rgb)

    with open(macros) as boxes:
        for line in boxes:
            fill(*map(float, line.split()), (60, 90, 60))
    for x1, y1, x2, y2, usage in read_gcells(report):
        fill(x1, y1, x2, y2, colour(usage))
    with open(macros) as boxes:
        for line in boxes:
            fill(*map(float, line.split()), (150, 220, 150), only_edge=True)
    write_png(out, pixels, width, height)


if __name__ == "__main__":
    main()
