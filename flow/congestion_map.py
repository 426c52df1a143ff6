#!/usr/bin/env python3
"""Draws a PNG map of the global route: track use per gcell from the routing
guides, and the edges that the router's congestion report lists as over.

    python3 flow/congestion_map.py ROUTE.guide CONGESTION.rpt LAYOUT.def OUT.png [WIDTH]
"""

import re
import struct
import sys
import zlib

import numpy as np


def die_outline(def_path):
    units = 1000.0
    points = []
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                points = [(int(x) / units, int(y) / units) for x, y in pairs]
                break
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def overflow_boxes(report_path):
    boxes = []
    overflow = None
    with open(report_path) as stream:
        for line in stream:
            found = re.search(r"congestion:(\d+)", line)
            if found:
                overflow = int(found.group(1))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and overflow is not None:
                boxes.append((*map(float, found.groups()), overflow))
                overflow = None
    return boxes


# Routing tracks of a gcell's width on each layer: its pitch and the share
# that the global route keeps (flow/route.tcl)
TRACK_PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
KEPT = {"M2": 0.75, "M3": 0.75, "M4": 0.75, "M5": 0.75, "M6": 1.0, "M7": 1.0}


def guide_use(guide_path, units, gcell, columns, rows):
    """Share of the tracks of all layers in use, per gcell. Only guide boxes
    that span several gcells are wires; one-gcell boxes reach pins."""
    use = {layer: np.zeros((rows, columns)) for layer in TRACK_PITCH}
    with open(guide_path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5 or words[4] not in use:
                continue
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            c0, c1 = x0 // gcell, max(x0 // gcell + 1, x1 // gcell)
            r0, r1 = y0 // gcell, max(y0 // gcell + 1, y1 // gcell)
            if c1 - c0 == 1 and r1 - r0 == 1:
                continue
            use[words[4]][r0:r1, c0:c1] += 1
    total = sum(use.values())
    tracks = sum(gcell / units / TRACK_PITCH[layer] * KEPT[layer] for layer in TRACK_PITCH)
    return total / tracks


def inside(points, x, y):
    # Even-odd rule on the outline's edges
    result = np.zeros(x.shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        crosses = (y0 > y) != (y1 > y)
        with np.errstate(divide="ignore", invalid="ignore"):
            at = x0 + (y - y0) * (x1 - x0) / (y1 - y0)
        result ^= crosses & (x < at)
    return result


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\0" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    guide, report, def_path, out = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 600
    points = die_outline(def_path)
    units = 1000.0
    die_w = max(x for x, _ in points)
    die_h = max(y for _, y in points)
    scale = width / die_w
    height = int(round(die_h * scale))

    # Track use per gcell, from the guides (gcells of 15 M2 rows, as the router's)
    gcell = int(round(0.57 * units))
    columns = int(die_w * units) // gcell + 1
    rows = int(die_h * units) // gcell + 1
    share = guide_use(guide, units, gcell, columns, rows)
    ys, xs = np.mgrid[0:height, 0:width]
    die = inside(points, (xs + 0.5) / scale, die_h - (ys + 0.5) / scale)
    column = np.minimum(((xs + 0.5) / scale * units).astype(int) // gcell, columns - 1)
    row = np.minimum(((die_h - (ys + 0.5) / scale) * units).astype(int) // gcell, rows - 1)
    level = np.clip(share[row, column], 0.0, 1.0)

    # Blue for idle, through green and yellow to red at full use
    image = np.zeros((height, width, 3), dtype=np.uint8)
    red = np.clip(2 * level, 0, 1)
    green = np.clip(2 - 2 * level, 0, 1) * np.clip(3 * level, 0, 1)
    blue = np.clip(1 - 2 * level, 0, 1)
    colour = np.stack([red, green, blue], axis=-1) * 220
    image[die] = colour[die].astype(np.uint8)

    # Overflow from the report in white
    boxes = overflow_boxes(report)
    for x0, y0, x1, y1, overflow in boxes:
        c0 = int(x0 * scale)
        c1 = max(c0 + 1, int(x1 * scale))
        r0 = int((die_h - y1) * scale)
        r1 = max(r0 + 1, int((die_h - y0) * scale))
        image[r0:r1, c0:c1] = 255
    write_png(out, image)
    total = sum(box[4] for box in boxes)
    busy = 100.0 * np.mean(share[share > 0] > 0.8) if np.any(share > 0) else 0.0
    print(f"congestion_map: peak use {100 * share.max():.0f}% of the tracks, {busy:.1f}% of used gcells over 80%; "
          f"{len(boxes)} edges over, {total} tracks; {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
