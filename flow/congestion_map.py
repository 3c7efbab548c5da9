#!/usr/bin/env python3
"""Congestion map picture."""

import struct
import sys
import zlib

# Colour scale of use over capacity
SCALE = [
    (0.0, (16, 16, 48)),
    (0.5, (32, 80, 160)),
    (0.8, (40, 170, 90)),
    (1.0, (240, 220, 40)),
    (1.15, (240, 120, 20)),
    (1.3, (220, 20, 20)),
    (2.0, (255, 255, 255)),
]


def colour(ratio):
    if ratio <= SCALE[0][0]:
        return SCALE[0][1]
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py MAP.txt OUT.png")
    rows = {}
    outlines = []
    columns = count = gcell = None
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "gcells":
                columns, count, gcell = int(fields[1]), int(fields[2]), float(fields[3])
            elif fields[0] == "macro":
                outlines.append(((255, 255, 255), [float(v) for v in fields[2:6]]))
            elif fields[0] == "keepout":
                outlines.append(((0, 230, 230), [float(v) for v in fields[1:5]]))
            elif fields[0] == "row":
                rows[int(fields[1])] = [float(v) for v in fields[2:]]
            else:
                sys.exit(f"congestion map: unparsed line: {line.strip()}")
    if columns is None or len(rows) != count or any(len(v) != columns for v in rows.values()):
        sys.exit("congestion map: incomplete map")

    # Draw each gcell as a 2 x 2 block, upper rows first
    scale = 2
    width, height = columns * scale, count * scale
    pixels = bytearray(width * height * 3)
    for row, values in rows.items():
        for column, ratio in enumerate(values):
            rgb = colour(ratio)
            for dy in range(scale):
                y = height - 1 - (row * scale + dy)
                for dx in range(scale):
                    offset = (y * width + column * scale + dx) * 3
                    pixels[offset:offset + 3] = bytes(rgb)

    # Outline the macros and the keep-out
    def dot(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for rgb, (x0, y0, x1, y1) in outlines:
        left, right = round(x0 / gcell * scale), round(x1 / gcell * scale) - 1
        bottom, top = height - 1 - round(y0 / gcell * scale), height - round(y1 / gcell * scale)
        for x in range(left, right + 1):
            dot(x, bottom, rgb)
            dot(x, top, rgb)
        for y in range(top, bottom + 1):
            dot(left, y, rgb)
            dot(right, y, rgb)

    write_png(sys.argv[2], width, height, pixels)
    print(f"congestion map: wrote {sys.argv[2]} ({width} x {height})")


if __name__ == "__main__":
    main()
