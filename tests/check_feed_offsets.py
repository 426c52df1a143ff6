#!/usr/bin/env python3
"""Checks that the feed points' worst offset is the first of the count by offset.

    python3 tests/check_feed_offsets.py build/chest/placed.def build/chest/feed_offsets
    python3 tests/check_feed_offsets.py --report OFFSETS.txt --points WORST.toml
"""

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "flow", "feed_points.py")


def read_report(path):
    with open(path) as stream:
        lines = [line.split() for line in stream if line.strip()]
    nets = lines[0][2:]
    counts = {(int(row[0]), int(row[1])): tuple(int(n) for n in row[2:]) for row in lines[1:]}
    return nets, counts, len(lines) - 1


def read_points(path):
    with open(path) as stream:
        text = stream.read()
    head = re.search(r"^# lattice offset dx (\S+) um, dy (\S+) um \(worst of (\d+)", text, re.M)
    if not head:
        return None, {}
    found = {net: listed.count('["M9"') for net, listed in re.findall(r"^sources\.(\S+) = (.*)$", text, re.M)}
    return (float(head.group(1)), float(head.group(2))), found


def check(report, points):
    """Failures of the chosen offset against the report, as lines."""
    nets, counts, rows = read_report(report)
    chosen, found = read_points(points)
    failed = []
    side = int(round(len(counts) ** 0.5))
    if rows != len(counts) or set(counts) != {(dx, dy) for dx in range(side) for dy in range(side)}:
        failed.append(f"the report has {rows} rows, not one for each of a square of offsets")
    if chosen is None:
        return failed + [f"{points} names no worst offset"]

    # Smaller count first, then the sum, then dx and dy
    first = min(counts, key=lambda offset: (min(counts[offset]), sum(counts[offset])) + offset)
    if chosen != first:
        failed.append(f"chosen offset {chosen} is not the report's worst {first}")
    wanted = dict(zip(nets, counts[first]))
    if found != wanted:
        failed.append(f"points per rail {found} differ from the worst row's {wanted}")
    return failed


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--report")
    parser.add_argument("--points")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("folder", nargs="?")
    args = parser.parse_args()
    report, points = args.report, args.points
    if args.def_file:
        os.makedirs(args.folder, exist_ok=True)
        report = os.path.join(args.folder, "offsets.txt")
        points = os.path.join(args.folder, "feed_points_worst.toml")
        with open(points, "w") as stream:
            subprocess.run([sys.executable, SCRIPT, "--offset", "worst", "--offsets", report, args.def_file],
                           stdout=stream, check=True)
    if not report or not points:
        sys.exit(__doc__)

    failed = check(report, points)
    for line in failed:
        print(f"FAIL feed offsets: {line}")
    if not failed:
        print(f"PASS feed offsets: {points} is at the worst of the offsets in {report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
