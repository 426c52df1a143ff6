#!/usr/bin/env python3
"""Holds the spare cells of a final DEF to the plan, apart from the floorplan check's other rules.

    python3 tests/check_spares.py build/chest_fast/final.def

The floorplan check runs the same rules; this entry lets make signoff judge the
spares while that check's utilization band stays a listed miss.
"""

import os
import sys

from check_floorplan import check_spares
from def_reader import Checks, Scan, footprints, lef_sizes, pin_nets, read_def, settings


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    conf = settings()
    design = read_def(sys.argv[1])
    sizes = lef_sizes(conf["lefs"].split())
    components = design["components"]
    boxes = footprints(components, sizes)
    macros = {name for name, (master, _) in components.items() if master.startswith("fakeram")}
    pin_net = pin_nets(design)
    checks = Checks()
    check_spares(checks, design, conf, sizes, boxes, macros, Scan(design, pin_net), pin_net)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.argv[1:] = [os.path.abspath(arg) for arg in sys.argv[1:]]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    sys.exit(main())
