#!/usr/bin/env python3
"""Supply feed points for the static drop analysis, from a DEF of the block.

    python3 flow/feed_points.py build/chest/placed.def > build/chest/feed_points.toml
    python3 flow/feed_points.py --offset worst --offsets build/chest/feed_offsets.txt build/chest/placed.def
    python3 flow/feed_points.py --compare signoff/chest.toml build/chest/feed_points.toml

--offset moves the bump lattice by DX,DY um, or to the offset on a 1 um step
that leaves the rails the fewest (worst) or the most (best) points.
"""

import argparse
import re
import subprocess
import sys
from collections import Counter

SETTINGS = """
source flow/outline.tcl
foreach name {feed_pitch die_width die_height corner_x corner_y core_margin} { puts "$name=[set $name]" }
"""


def compare(config, generated):
    """Exit status 0 when the configuration's sources are those of the built grid."""
    def sources(path):
        with open(path) as stream:
            return sorted(line.strip() for line in stream if line.startswith("sources."))
    wanted, found = sources(generated), sources(config)
    if not wanted or wanted != found:
        print(f"FAIL feed points: {config} does not hold the sources of {generated}")
        return 1
    print(f"PASS feed points: {config} holds the {len(wanted)} source lists of the built grid")
    return 0


def read_grid(path):
    """M9 straps and M8 rows of each supply pin, as boxes in um."""
    with open(path) as stream:
        content = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    pins = content[content.index("\nPINS"):content.index("END PINS")]
    straps = {}
    rows = {}
    for block in pins.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" not in block and "USE GROUND" not in block:
            continue
        origin = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        ox, oy = float(origin.group(1)), float(origin.group(2))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (M8|M9) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            box = ((ox + float(x0)) / units, (oy + float(y0)) / units, (ox + float(x1)) / units, (oy + float(y1)) / units)
            (straps if layer == "M9" else rows).setdefault(name, []).append(box)
    return straps, rows


# The chip feeds the grid from bumps, which stand here as points on the M9
# supply pins: for each rail one every feed_pitch in x and y, where the rail's
# M9 strap nearest to the lattice point crosses its nearest M8 strap, within
# the L. A bump lands on such a crossing, whose via array takes its current
# down into the grid. The lattice can be moved by (dx, dy) against the block,
# as the chip's bump grid may sit at any offset to it, and only its points
# over the die's box count.
def feed_points(conf, straps, rows, dx=0.0, dy=0.0):
    pitch = conf["feed_pitch"]

    def inside(x, y):
        m = conf["core_margin"]
        if not (m <= x <= conf["die_width"] - m and m <= y <= conf["die_height"] - m):
            return False
        return not (x > conf["corner_x"] - m and y > conf["corner_y"] - m)

    found = {}
    for index, net in enumerate(sorted(straps)):
        points = []
        shift = pitch / 2 * index / len(straps)
        y = (pitch / 2 + dy) % pitch
        while y < conf["die_height"]:
            x = (pitch / 2 + shift + dx) % pitch
            while x < conf["die_width"]:
                best = min(straps[net], key=lambda s: abs((s[0] + s[2]) / 2 - x) if s[1] <= y <= s[3] else 1e9)
                px = (best[0] + best[2]) / 2
                across = [r for r in rows.get(net, []) if r[0] <= px <= r[2]]
                if not across or not best[1] <= y <= best[3]:
                    x += pitch
                    continue
                row = min(across, key=lambda r: abs((r[1] + r[3]) / 2 - y))
                py = (row[1] + row[3]) / 2
                if abs(px - x) <= pitch / 2 and abs(py - y) <= pitch / 2 and inside(px, py):
                    points.append((px, py))
                x += pitch
            y += pitch
        found[net] = points
    return found


# Offsets rank by the smaller of the rails' counts, then by the sum of the
# counts, then by dx and then dy, so that ties go to the smallest offset.
# The worst offset is the first in that order, the best the first with the
# largest smaller count and sum.
def rank(mode, counts):
    def key(item):
        (dx, dy), numbers = item
        sign = 1 if mode == "worst" else -1
        return (sign * min(numbers), sign * sum(numbers), dx, dy)
    return min(counts.items(), key=key)[0]


def search(conf, straps, rows, report):
    nets = sorted(straps)
    steps = range(int(conf["feed_pitch"]))
    counts = {}
    for dx in steps:
        for dy in steps:
            found = feed_points(conf, straps, rows, dx, dy)
            counts[(dx, dy)] = tuple(len(found[net]) for net in nets)

    if report:
        with open(report, "w") as stream:
            stream.write(f"dx dy {' '.join(nets)}\n")
            for (dx, dy), numbers in counts.items():
                stream.write(f"{dx} {dy} {' '.join(map(str, numbers))}\n")

    spread = Counter(min(numbers) for numbers in counts.values())
    print(f"# smaller count of the two rails, over {len(counts)} offsets on a 1 um step", file=sys.stderr)
    for number in sorted(spread):
        print(f"#   {number:3d} points at {spread[number]:4d} offsets", file=sys.stderr)
    for mode in ("worst", "best"):
        dx, dy = rank(mode, counts)
        numbers = ", ".join(f"{net} {n}" for net, n in zip(nets, counts[(dx, dy)]))
        print(f"# {mode} offset dx {dx} um, dy {dy} um: {numbers}", file=sys.stderr)
    return counts


def offset(text):
    if text in ("worst", "best"):
        return text
    dx, dy = (float(v) for v in text.split(","))
    return dx, dy


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--compare":
        return compare(sys.argv[2], sys.argv[3])
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--offset", type=offset, help="worst, best or DX,DY in um")
    parser.add_argument("--offsets", help="file for the counts of every offset on a 1 um step")
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = subprocess.run(["tclsh"], input=SETTINGS, capture_output=True, text=True, check=True).stdout
    conf = {k: float(v) for k, v in (line.split("=") for line in text.split())}
    pitch = conf["feed_pitch"]
    straps, rows = read_grid(args.def_file)

    counts = None
    if args.offsets or args.offset in ("worst", "best"):
        counts = search(conf, straps, rows, args.offsets)
    if args.offset in ("worst", "best"):
        dx, dy = rank(args.offset, counts)
        chosen = f" ({args.offset} of {len(counts)} on a 1 um step)"
    elif args.offset:
        dx, dy = args.offset
        chosen = ""
    else:
        dx, dy = 0.0, 0.0
    found = feed_points(conf, straps, rows, dx, dy)

    print(f"# generated by flow/feed_points.py from {args.def_file}: M9 points every {pitch:g} um on each rail")
    if args.offset:
        numbers = ", ".join(f"{net} {len(points)}" for net, points in found.items())
        print(f"# lattice offset dx {dx:g} um, dy {dy:g} um{chosen}: {numbers} points")
    print("[power]")
    for net, points in found.items():
        listed = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{listed}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
