#!/usr/bin/env python3
"""Writes the cells that the noise ECO sweeps into its sign-off's frozen exceptions.

    flow/noise_except.py build/chest_noise/eco_removed.txt signoff/chest_noise.toml
"""
import sys

MARKER = "(written by flow/noise_except.py"
PER_LINE = 8


def main():
    removed_path, config_path = sys.argv[1:3]
    with open(removed_path) as stream:
        names = sorted(set(stream.read().split()))
    if not names:
        sys.exit(f"noise_except: no swept cells in {removed_path}")

    with open(config_path) as stream:
        lines = stream.read().split("\n")
    starts = [number for number, line in enumerate(lines) if MARKER in line]
    if len(starts) != 1:
        sys.exit(f"noise_except: {len(starts)} lines of {config_path} hold the marker, expected 1")
    start = starts[0]
    ends = [number for number in range(start + 1, len(lines)) if lines[number] == "]"]
    if not ends:
        sys.exit(f"noise_except: no closing bracket after the marker in {config_path}")

    body = []
    for first in range(0, len(names), PER_LINE):
        body.append("  " + " ".join(f'"{name}",' for name in names[first:first + PER_LINE]))
    lines[start + 1:ends[0]] = body
    with open(config_path, "w") as stream:
        stream.write("\n".join(lines))
    print(f"noise_except: {len(names)} swept cells written to {config_path}")


if __name__ == "__main__":
    main()
