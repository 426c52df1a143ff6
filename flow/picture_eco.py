#!/usr/bin/env python3
"""Draws a PNG of a layout's cells from its DEF, with listed cells marked:
base cells grey, SRAMs dark, listed flops blue and the other listed cells red.

    python3 flow/picture_eco.py LAYOUT.def ADDED.txt OUT.png [WIDTH]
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


def components(def_path):
    units = 1000.0
    cells = {}
    active = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                active = True
            elif line.startswith("END COMPONENTS"):
                break
            elif active:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, (int(x) / units, int(y) / units, orient))
    return cells


def main():
    def_path, added_path, png_path = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) > 4 else 600
    outline = die_outline(def_path)
    span = max(max(x for x, _ in outline), max(y for _, y in outline))
    scale = width / span
    image = np.full((width, width, 3), 255, dtype=np.uint8)
    rows, columns = np.mgrid[0:width, 0:width]
    image[inside(outline, (columns + 0.5) / scale, (width - rows - 0.5) / scale)] = (235, 235, 235)

    with open(added_path) as stream:
        added = {line.strip().replace("\\", "") for line in stream if line.strip()}
    cells = components(def_path)
    boxes = footprints(cells, lef_sizes(settings()["lefs"].split()))
    marked = []
    for name, (master, _) in cells.items():
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        if name.replace("\\", "") in added:
            colour = (40, 80, 220) if master.startswith("SDF") else (220, 30, 30)
            marked.append((boxes[name], colour))
            continue
        colour = (90, 90, 90) if master.startswith("fakeram") else (180, 180, 180)
        draw(image, boxes[name], colour, scale, width)
    # the marked cells are drawn last and at least two pixels wide
    for box, colour in marked:
        draw(image, box, colour, scale, width, least=2)
    write_png(png_path, image)
    print(f"picture_eco: {len(marked)} cells marked, {png_path}")


def draw(image, box, colour, scale, width, least=1):
    x0, y0, x1, y1 = box
    column0 = int(x0 * scale)
    column1 = max(column0 + least, int(x1 * scale))
    row1 = width - int(y0 * scale)
    row0 = min(row1 - least, width - int(y1 * scale))
    image[max(row0, 0):max(row1, 0), max(column0, 0):column1] = colour


if __name__ == "__main__":
    main()
