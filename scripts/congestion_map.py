#!/usr/bin/env python3
"""Congestion picture of a global route: guide demand per 6.9 um cell on the
horizontal (met1, met3) and vertical (met2, met4) layers, macros in grey and
overflowing cells in red.

usage: congestion_map.py PROBE_DIR [OUT.png]
PROBE_DIR holds route.guide, congestion.rpt and outline.txt from
scripts/groute_probe.tcl.
"""
import re
import struct
import sys
import zlib
from pathlib import Path

WIDTH = 1200
CELL_UM = 6.9


def read_outline(path):
    die = None
    macros = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "die":
            die = [int(value) for value in fields[1:5]]
            dbu = int(fields[5])
        elif fields[0] == "macro":
            macros.append([int(value) for value in fields[1:5]])
    if die is None:
        sys.exit(f"congestion map: no die line in {path}")
    return die, dbu, macros


def read_demand(path, die, cell, columns, rows):
    demand = [[0] * columns for _ in range(rows)]
    boxes = 0
    for line in path.open():
        fields = line.split()
        if len(fields) != 5 or fields[4] not in ("met1", "met2", "met3", "met4"):
            continue
        x1, y1, x2, y2 = (int(value) for value in fields[:4])
        boxes += 1
        for row in range(max(0, (y1 - die[1]) // cell), min(rows, (y2 - die[1] - 1) // cell + 1)):
            for column in range(max(0, (x1 - die[0]) // cell), min(columns, (x2 - die[0] - 1) // cell + 1)):
                demand[row][column] += 1
    if boxes == 0:
        sys.exit(f"congestion map: no guide boxes in {path}")
    return demand


def read_overflow(path, dbu):
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    return [[float(value) * dbu for value in match.groups()] for match in pattern.finditer(path.read_text())]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    probe = Path(sys.argv[1])
    out = Path(sys.argv[2]) if len(sys.argv) > 2 else probe / "congestion.png"
    for name in ("route.guide", "congestion.rpt", "outline.txt"):
        if not (probe / name).exists():
            sys.exit(f"congestion map: {probe / name} is missing")
    die, dbu, macros = read_outline(probe / "outline.txt")
    cell = round(CELL_UM * dbu)
    columns = (die[2] - die[0] + cell - 1) // cell
    rows = (die[3] - die[1] + cell - 1) // cell
    demand = read_demand(probe / "route.guide", die, cell, columns, rows)
    overflow = read_overflow(probe / "congestion.rpt", dbu)
    peak = max(max(row) for row in demand) or 1

    scale = WIDTH / (die[2] - die[0])
    height = round((die[3] - die[1]) * scale)
    pixels = bytearray(WIDTH * height * 3)

    def fill(x1, y1, x2, y2, colour):
        left = max(0, int((x1 - die[0]) * scale))
        right = min(WIDTH, max(left + 1, int((x2 - die[0]) * scale)))
        top = max(0, int((die[3] - y2) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y1) * scale)))
        for y in range(top, bottom):
            start = (y * WIDTH + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # Demand from dark blue (none) to yellow (the busiest cell)
    for row in range(rows):
        for column in range(columns):
            level = demand[row][column] / peak
            colour = (int(255 * level), int(255 * level), int(96 * (1 - level)))
            x = die[0] + column * cell
            y = die[1] + row * cell
            fill(x, y, x + cell, y + cell, colour)
    for box in macros:
        fill(*box, (110, 110, 110))
    # Overflowing cells drawn three cells wide, so that single cells show
    for x1, y1, x2, y2 in overflow:
        fill(x1 - cell, y1 - cell, x2 + cell, y2 + cell, (255, 0, 0))
    write_png(out, pixels, WIDTH, height)
    print(f"{out}: {columns} x {rows} cells, peak demand {peak} guide boxes, {len(overflow)} overflowing cells")


if __name__ == "__main__":
    main()
