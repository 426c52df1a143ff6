#!/usr/bin/env python3
"""Draws a PNG of a layout's cells from its DEF, with listed cells marked:
base cells grey, SRAMs dark, listed flops blue and the other listed cells red.

    python3 flow/picture_eco.py LAYOUT.def ADDED.txt OUT.png [WIDTH]
"""

import glob
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import die_outline, inside, write_png  # noqa: E402


def cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(def_path):
    units = 1000.0
    cells = []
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
                    cells.append((name, master, int(x) / units, int(y) / units, orient))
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
    sizes = cell_sizes()
    marked = []
    for name, master, x, y, orient in components(def_path):
        if master.startswith(("FILLER", "TAPCELL")):
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.replace("\\", "") in added:
            colour = (40, 80, 220) if master.startswith("SDF") else (220, 30, 30)
            marked.append((x, y, w, h, colour))
            continue
        colour = (90, 90, 90) if master.startswith("fakeram") else (180, 180, 180)
        box = (x, y, w, h, colour)
        draw(image, box, scale, width)
    # the marked cells are drawn last and at least two pixels wide
    for box in marked:
        draw(image, box, scale, width, least=2)
    write_png(png_path, image)
    print(f"picture_eco: {len(marked)} cells marked, {png_path}")


def draw(image, box, scale, width, least=1):
    x, y, w, h, colour = box
    column0 = int(x * scale)
    column1 = max(column0 + least, int((x + w) * scale))
    row1 = width - int(y * scale)
    row0 = min(row1 - least, width - int((y + h) * scale))
    image[max(row0, 0):max(row1, 0), max(column0, 0):column1] = colour


if __name__ == "__main__":
    main()
