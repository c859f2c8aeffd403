#!/usr/bin/env python3
"""Small PNG of a block from a list of boxes: layout_png.py BOXES OUTPUT [WIDTH].

Each line of BOXES is a kind, then x0 y0 x1 y1 in um, tab-separated. The
kinds are die (first), sram, cell, spare, used and wire. Cells are drawn as a
density map, spares and used spares as marks that stay visible at this
scale, and wires as lines one pixel wide.
"""
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "sram": (110, 60, 40),
    "spare": (60, 200, 255),
    "used": (255, 230, 0),
    "wire": (255, 40, 200),
}


def fail(message):
    print(f"layout-png: FAIL, {message}")
    sys.exit(1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: layout_png.py BOXES OUTPUT [WIDTH]")
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 640
    boxes = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split("\t")
            if len(parts) != 5:
                fail(f"unparsed line {number} of {sys.argv[1]}")
            boxes.append((parts[0], *map(float, parts[1:])))
    if not boxes or boxes[0][0] != "die":
        fail(f"{sys.argv[1]} does not start with the die")
    _, x0, y0, x1, y1 = boxes[0]
    scale = width / (x1 - x0)
    height = int(round((y1 - y0) * scale))
    density = np.zeros((height, width))
    pixels = np.zeros((height, width, 3), dtype=np.uint8)

    def span(a0, b0, a1, b1):
        c0 = min(width - 1, max(0, int((a0 - x0) * scale)))
        c1 = min(width - 1, max(0, int((a1 - x0) * scale)))
        r0 = min(height - 1, max(0, int((y1 - b1) * scale)))
        r1 = min(height - 1, max(0, int((y1 - b0) * scale)))
        return r0, r1, c0, c1

    for kind, a0, b0, a1, b1 in boxes[1:]:
        if kind == "cell":
            r0, r1, c0, c1 = span(a0, b0, a1, b1)
            density[r0:r1 + 1, c0:c1 + 1] += (a1 - a0) * (b1 - b0) * scale * scale
        elif kind not in COLOURS:
            fail(f"unknown kind {kind}")
    shade = np.clip(density, 0, 1) * 150
    pixels[:, :, 0] = shade * 0.5
    pixels[:, :, 1] = shade
    pixels[:, :, 2] = shade * 0.5
    for order in ("sram", "wire", "spare", "used"):
        for kind, a0, b0, a1, b1 in boxes[1:]:
            if kind != order:
                continue
            r0, r1, c0, c1 = span(a0, b0, a1, b1)
            if kind in ("spare", "used"):
                r0, r1, c0, c1 = max(0, r0 - 1), min(height - 1, r1 + 1), max(0, c0 - 1), min(width - 1, c1 + 1)
            pixels[r0:r1 + 1, c0:c1 + 1] = COLOURS[kind]
    write_png(sys.argv[2], pixels)
    print(f"layout-png: {len(boxes) - 1} boxes, {width} x {height} pixels, written to {sys.argv[2]}")


if __name__ == "__main__":
    main()
