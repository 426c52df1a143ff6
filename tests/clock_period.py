#!/usr/bin/env python3
# Period of clk in ns from a level's design.json, as the simulations pass it
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_period.py DESIGN_JSON")
    path = sys.argv[1]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"{path}: {error}")

    clocks = [c for c in design.get("clocks", []) if isinstance(c, dict) and c.get("port") == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{path}: {len(clocks)} clocks with port clk, expected exactly one")
    period = clocks[0].get("period_ns")
    if isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
        sys.exit(f"{path}: clk has no positive period_ns ({period!r})")

    # The text as json read it, so that 0.889 is passed as 0.889
    print(period)


if __name__ == "__main__":
    main()
