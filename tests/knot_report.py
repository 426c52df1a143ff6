"""Cells and area of the knot's units and the density in the knot's box, from a placed DEF.

Usage: python3 tests/knot_report.py DEF [DEF ...]   (one column a DEF)
"""

import re
import sys

import def_reader

GROUPS = (
    ("register file", r"u_rf\."),
    ("coefficients", r"u_seq\.u_coef\."),
    ("sequencer", r"u_seq\."),
    ("lanes", r"g_lane.*u_lane\."),
    ("twiddle unit", r"u_twiddle\."),
)


def group_of(name):
    for label, pattern in GROUPS:
        if re.search(pattern, name):
            return label
    return None


def report(path, conf, sizes):
    design = def_reader.read_def(path)
    components = design["components"]
    boxes = def_reader.footprints(components, sizes)
    cx, cy = conf["corner_x"], conf["corner_y"]
    kx1, ky1 = cx - conf["knot_gap"], cy - conf["knot_gap"]
    kx0, ky0 = kx1 - conf["knot_width"], ky1 - conf["knot_height"]

    figures = {}
    for label, _ in GROUPS:
        figures[f"{label} cells"] = 0
        figures[f"{label} area um2"] = 0.0
        figures[f"{label} cells in knot box"] = 0
    knot_area = 0.0
    for name, (master, place) in components.items():
        if place is None or master.startswith(def_reader.PHYSICAL_ONLY) or name not in boxes:
            continue
        x0, y0, x1, y1 = boxes[name]
        area = (x1 - x0) * (y1 - y0)
        inside = kx0 <= (x0 + x1) / 2 <= kx1 and ky0 <= (y0 + y1) / 2 <= ky1
        if inside and not master.startswith("fakeram"):
            knot_area += area
        label = group_of(name)
        if label is None:
            continue
        figures[f"{label} cells"] += 1
        figures[f"{label} area um2"] += area
        figures[f"{label} cells in knot box"] += int(inside)
    figures["knot box um2"] = (kx1 - kx0) * (ky1 - ky0)
    figures["knot box density %"] = 100 * knot_area / figures["knot box um2"]
    return figures


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    conf = def_reader.settings()
    sizes = def_reader.lef_sizes(conf["lefs"].split())
    columns = [report(path, conf, sizes) for path in sys.argv[1:]]
    if not any(column["register file cells"] for column in columns):
        sys.exit("no register file cells found")
    print(f"{'figure':32s}" + "".join(f"{i + 1:>12d}" for i in range(len(columns))))
    for key in columns[0]:
        values = "".join(f"{column[key]:12.1f}" if isinstance(column[key], float) else f"{column[key]:12d}"
                         for column in columns)
        print(f"{key:32s}{values}")


if __name__ == "__main__":
    main()
