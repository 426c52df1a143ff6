#!/usr/bin/env python3
"""Runs tests/check_feed_offsets.py and the feed points' comparison on bad inputs, which must fail.

    python3 tests/check_feed_offsets_bad.py build/chest/placed.def build/chest/feed_offsets_bad
"""

import os
import subprocess
import sys

from check_feed_offsets import SCRIPT, read_points, read_report

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_feed_offsets.py")


def run(command, log):
    with open(log, "w") as stream:
        return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode


def doctor(report, path, offset, numbers):
    nets, counts, _ = read_report(report)
    counts[offset] = numbers
    with open(path, "w") as stream:
        stream.write(f"dx dy {' '.join(nets)}\n")
        for (dx, dy), row in counts.items():
            stream.write(f"{dx} {dy} {' '.join(map(str, row))}\n")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, folder = sys.argv[1:]
    os.makedirs(folder, exist_ok=True)
    report = os.path.join(folder, "offsets.txt")
    worst = os.path.join(folder, "feed_points_worst.toml")
    best = os.path.join(folder, "feed_points_best.toml")
    for mode, path in (("worst", worst), ("best", best)):
        with open(path, "w") as stream:
            subprocess.run([sys.executable, SCRIPT, "--offset", mode, "--offsets", report, def_file],
                           stdout=stream, stderr=subprocess.DEVNULL, check=True)

    # A row below the worst elsewhere, and the worst row's own counts raised
    nets, counts, _ = read_report(report)
    chosen, _ = read_points(worst)
    chosen = tuple(int(v) for v in chosen)
    other = next(offset for offset in counts if offset != chosen)
    lowest = min(min(row) for row in counts.values())
    cases = [
        ("lower_row", other, tuple(lowest - 1 for _ in nets)),
        ("raised_worst", chosen, tuple(n + 1 for n in counts[chosen])),
    ]

    failed = 0
    for name, offset, numbers in cases:
        path = os.path.join(folder, f"offsets_{name}.txt")
        doctor(report, path, offset, numbers)
        status = run([sys.executable, CHECK, "--report", path, "--points", worst], os.path.join(folder, f"{name}.log"))
        if status != 1:
            print(f"FAIL feed offsets bad: {name} returned {status}, not 1")
            failed += 1

    # A configuration built at the best offset is not the worst offset's
    status = run([sys.executable, SCRIPT, "--compare", best, worst], os.path.join(folder, "best_config.log"))
    if status != 1:
        print(f"FAIL feed offsets bad: the best offset's points passed the comparison with the worst's ({status})")
        failed += 1

    if not failed:
        print(f"PASS feed offsets bad: {len(cases) + 1} bad inputs failed as they must")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
