#!/usr/bin/env python3
# =============================================================================
# eco_picture.py  -  picture of the cells that an ECO added
# =============================================================================
"""Draw the die, the SRAMs (784.48 by 191.34 um), the start cells as grey and the added cells as red.

The cells of the ECO layout that the start layout does not have are the added
ones. Fill cells are left out. The picture is a PNG written without any
imaging package.
"""

import argparse
import re
import struct
import zlib

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def components(path):
    found = {}
    die = None
    with open(path) as handle:
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                    continue
                found[name] = (master, int(x), int(y))
    if die is None or not found:
        raise SystemExit(f"eco_picture: no die or components in {path}")
    return die, found


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    die, start = components(args.start)
    _, eco = components(args.eco)
    scale = args.width / die[0]
    width = args.width
    height = int(die[1] * scale) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def dot(x, y, colour, size):
        column = int(x * scale)
        row = height - 1 - int(y * scale)
        for r in range(row - size, row + size + 1):
            for c in range(column - size, column + size + 1):
                if 0 <= r < height and 0 <= c < width:
                    pixels[r][3 * c:3 * c + 3] = colour

    added = 0
    for name, (master, x, y) in eco.items():
        if name in start:
            if master.startswith("RM_"):
                for dx in range(0, 784480, 3000):
                    for dy in range(0, 191340, 3000):
                        dot(x + dx, y + dy, (150, 150, 190), 0)
            else:
                dot(x, y, (215, 215, 215), 0)
    for name, (master, x, y) in eco.items():
        if name not in start:
            dot(x, y, (220, 0, 0), 2)
            added += 1
    write_png(args.out, width, height, pixels)
    print(f"eco_picture: {added} added cells drawn")


if __name__ == "__main__":
    main()
