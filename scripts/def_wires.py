#!/usr/bin/env python3
"""Routed segments of some nets of a DEF, as wire boxes for layout_png.py.

Usage: def_wires.py DEF PREFIX >> BOXES

Every net whose name starts with PREFIX gives one line per routed segment:
wire, then x0 y0 x1 y1 in um. Fails on a DEF without such a net or with a
route it cannot read.
"""
import re
import sys


def fail(message):
    print(f"def-wires: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: def_wires.py DEF PREFIX")
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not units or not nets:
        fail(f"{sys.argv[1]} has no units or no NETS section")
    scale = float(units.group(1))
    found = 0
    segments = 0
    for block in nets.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or not name.group(1).replace("\\", "").startswith(sys.argv[2]):
            continue
        found += 1
        for route in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route)
            last = None
            for x, y in points:
                if last is None:
                    point = (float(x), float(y))
                else:
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                if last is not None and point != last:
                    print("wire\t%.3f\t%.3f\t%.3f\t%.3f" % (min(last[0], point[0]) / scale, min(last[1], point[1]) / scale,
                                                        max(last[0], point[0]) / scale, max(last[1], point[1]) / scale))
                    segments += 1
                last = point
    if not found:
        fail(f"no net starting with {sys.argv[2]} in {sys.argv[1]}")
    print(f"def-wires: {found} nets, {segments} segments", file=sys.stderr)


if __name__ == "__main__":
    main()
