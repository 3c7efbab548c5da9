#!/usr/bin/env python3
"""Floorplan picture of a placed or routed top."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from congestion_map import write_png  # noqa: E402

COLOURS = {
    "partition": (110, 170, 220),
    "bank": (90, 190, 90),
    "table": (200, 200, 60),
    "keepout": (230, 40, 40),
    "access": (40, 230, 230),
}
MACROS = [("rob_channel", "partition"), ("fakeram", "bank"), ("fakeregfile", "table")]
SKIPPED = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[name] = (float(fields[1]), float(fields[3].rstrip(";")))
    return sizes


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: floorplan_picture.py DEF OUT.png WIDTH LEF...")
    def_path, out, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    sizes = read_sizes(sys.argv[4:])
    units = die = None
    cells = []
    keepouts = []
    accesses = []
    section = None
    block_layer = None
    for line in open(def_path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "UNITS":
            units = float(fields[3])
        elif fields[0] == "DIEAREA":
            numbers = [float(v) for v in re.findall(r"-?\d+", line)]
            die = [v / units for v in numbers[:4]]
        elif fields[0] in ("COMPONENTS", "BLOCKAGES") and len(fields) > 1:
            section = fields[0]
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == section:
            section = None
        elif section == "COMPONENTS" and fields[0] == "-":
            master = fields[2]
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and not SKIPPED.match(master):
                if master not in sizes:
                    sys.exit(f"floorplan picture: no LEF size for {master}")
                w, h = sizes[master]
                if match.group(3) in ("E", "W", "FE", "FW"):
                    w, h = h, w
                cells.append((master, int(match.group(1)) / units, int(match.group(2)) / units, w, h))
        elif section == "BLOCKAGES":
            if fields[0] == "-":
                block_layer = fields[2] if len(fields) > 2 and fields[1] == "LAYER" else "placement"
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                box = [int(v) / units for v in match.groups()]
                if block_layer == "placement":
                    keepouts.append(box)
                elif block_layer == "M6" and box[2] - box[0] < 20:
                    accesses.append(box)
    if die is None or not cells:
        sys.exit("floorplan picture: no die area or no components in the DEF")

    # Sum the standard cells' area into pixels, and fill the macros
    scale = width / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    density = [0.0] * (width * height)
    pixels = bytearray(width * height * 3)
    macro_boxes = []
    for master, x, y, w, h in cells:
        kind = next((kind for prefix, kind in MACROS if master.startswith(prefix)), None)
        if kind:
            macro_boxes.append((kind, [x, y, x + w, y + h]))
            continue
        column, row = int((x - die[0]) * scale), int((die[3] - y - h / 2) * scale)
        if 0 <= column < width and 0 <= row < height:
            density[row * width + column] += w * h * scale * scale
    for index, value in enumerate(density):
        level = min(255, round(255 * value))
        pixels[index * 3:index * 3 + 3] = bytes((level, level, level))

    def fill(box, rgb, outline_only=False):
        x0, y0, x1, y1 = box
        left, right = round((x0 - die[0]) * scale), round((x1 - die[0]) * scale) - 1
        top, bottom = round((die[3] - y1) * scale), round((die[3] - y0) * scale) - 1
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(width, right + 1)):
                edge = row in (top, bottom) or column in (left, right)
                hatch = (row + column) % 6 == 0
                if edge or not outline_only or hatch:
                    pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    for kind, box in macro_boxes:
        fill(box, COLOURS[kind])
        fill(box, (20, 20, 20), outline_only=True)
    for box in keepouts:
        fill(box, COLOURS["keepout"], outline_only=True)
    for box in accesses:
        fill(box, COLOURS["access"], outline_only=True)
    write_png(out, width, height, pixels)
    print(f"floorplan picture: wrote {out} ({width} x {height}, {len(cells)} cells, "
          f"{len(macro_boxes)} macros, {len(keepouts)} keep-outs, {len(accesses)} access squares)")


if __name__ == "__main__":
    main()
