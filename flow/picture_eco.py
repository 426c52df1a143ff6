#!/usr/bin/env python3
"""Draws a PNG of a layout's cells from its DEF, with listed cells marked:
base cells grey, SRAMs dark, listed flops blue and the other listed cells red.
With --nets, the wires of the listed nets are drawn in orange, and free spare
cells (spare_*) in green; --area draws a window of the die, in um.

    python3 flow/picture_eco.py LAYOUT.def ADDED.txt OUT.png [WIDTH] [--nets NETS.txt] [--area X0 Y0 X1 Y1]
"""

import os
import re
import sys

import numpy as np

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
sys.path.insert(0, os.path.join(here, "..", "tests"))
from congestion_map import die_outline, inside, write_png  # noqa: E402
from def_reader import footprints, lef_sizes, settings  # noqa: E402

FREE = (30, 160, 60)


def section(def_path, name):
    """Lines of a DEF section, each with the file's units per um."""
    units = 1000.0
    active = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith(name):
                active = True
            elif line.startswith("END " + name):
                return
            elif active:
                yield units, line


def components(def_path):
    cells = {}
    for units, line in section(def_path, "COMPONENTS"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, (int(x) / units, int(y) / units, orient))
    return cells


def wires(def_path, names):
    """Segments of the listed nets' routes, in um."""
    segments = []
    current = None
    for units, line in section(def_path, "NETS"):
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            current = start.group(1).replace("\\", "")
        if current not in names:
            continue
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line)
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None:
                segments.append((previous, (x, y)))
            previous = (x, y)
    return segments


def main():
    arguments = sys.argv[1:]
    net_names = set()
    area = None
    if "--nets" in arguments:
        at = arguments.index("--nets")
        with open(arguments[at + 1]) as stream:
            net_names = {line.strip().replace("\\", "") for line in stream if line.strip() and not line.startswith("#")}
        del arguments[at:at + 2]
    if "--area" in arguments:
        at = arguments.index("--area")
        area = [float(v) for v in arguments[at + 1:at + 5]]
        del arguments[at:at + 5]
    def_path, added_path, png_path = arguments[:3]
    width = int(arguments[3]) if len(arguments) > 3 else 600
    outline = die_outline(def_path)
    if area is None:
        span = max(max(x for x, _ in outline), max(y for _, y in outline))
        area = [0.0, 0.0, span, span]
    span = max(area[2] - area[0], area[3] - area[1])
    scale = width / span
    shift = (area[0], area[1])
    image = np.full((width, width, 3), 255, dtype=np.uint8)
    rows, columns = np.mgrid[0:width, 0:width]
    image[inside(outline, (columns + 0.5) / scale + shift[0], (width - rows - 0.5) / scale + shift[1])] = (235, 235, 235)

    with open(added_path) as stream:
        added = {line.strip().replace("\\", "") for line in stream if line.strip()}
    cells = components(def_path)
    boxes = footprints(cells, lef_sizes(settings()["lefs"].split()))
    marked = []
    for name, (master, _) in cells.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        box = moved(boxes[name], shift)
        if name.replace("\\", "") in added:
            colour = (40, 80, 220) if master.startswith("SDF") else (220, 30, 30)
            marked.append((box, colour))
            continue
        if net_names and name.startswith("spare_"):
            marked.append((box, FREE))
            continue
        colour = (90, 90, 90) if master.startswith("fakeram") else (180, 180, 180)
        draw(image, box, colour, scale, width)
    # free spares, then the wires, then the listed cells, each at least two
    # pixels wide
    for box, colour in marked:
        if colour == FREE:
            draw(image, box, colour, scale, width, least=2)
    segments = wires(def_path, net_names) if net_names else []
    for (xa, ya), (xb, yb) in segments:
        box = moved((min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)), shift)
        draw(image, box, (240, 140, 0), scale, width, least=2)
    for box, colour in marked:
        if colour != FREE:
            draw(image, box, colour, scale, width, least=3 if net_names else 2)
    write_png(png_path, image)
    print(f"picture_eco: {sum(colour != FREE for _, colour in marked)} cells marked, {len(segments)} wire segments, {png_path}")


def moved(box, shift):
    return (box[0] - shift[0], box[1] - shift[1], box[2] - shift[0], box[3] - shift[1])


def draw(image, box, colour, scale, width, least=1):
    x0, y0, x1, y1 = box
    column0 = int(x0 * scale)
    column1 = max(column0 + least, int(x1 * scale))
    row1 = width - int(y0 * scale)
    row0 = min(row1 - least, width - int(y1 * scale))
    image[max(row0, 0):max(row1, 0), max(column0, 0):max(column1, 0)] = colour


if __name__ == "__main__":
    main()
