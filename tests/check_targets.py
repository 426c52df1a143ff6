#!/usr/bin/env python3
"""Holds the final routed DEF to the block's targets for hold buffers, SLVT, utilization and scan chains.

    python3 tests/check_targets.py build/chest/final.def
"""

import os
import subprocess
import sys

from def_reader import PHYSICAL_ONLY, Checks, Scan, core_area, lef_sizes, pin_nets, read_def, settings

HOLD_SHARE = 8
SLVT_SHARE = 32

# Macros count as fully used, so at 70% over the L the rows beside the macros
# and their halos are about as full as the placer's target density (0.65).
# Beyond that, repair and the router have no room left.
UTILIZATION_BOUND = 70


def read_inputs(path, checks):
    """The flow's settings, the kit's cell sizes and the DEF, or None when one is missing or incomplete."""
    try:
        conf = settings()
        sizes = lef_sizes(conf["lefs"].split())
        design = read_def(path)
    except (OSError, KeyError, IndexError, ValueError, subprocess.CalledProcessError) as error:
        checks.check("input", False, f"cannot read {path} or the flow's settings: {error!r}")
        return None

    faults = []
    for section in ("COMPONENTS", "PINS", "NETS"):
        found = len(design[section.lower()])
        declared = design["declared"].get(section)
        if section not in design["sections"]:
            faults.append(f"no complete {section} section")
        elif found != declared:
            faults.append(f"{found} of {declared} {section.lower()} read")
    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    if unknown:
        faults.append(f"{len(unknown)} masters not in the kit's LEF {unknown[:3]}")
    checks.check("input", not faults,
                 f"{len(design['components'])} components, {len(design['pins'])} pins, "
                 f"{len(design['nets'])} nets; faults: {faults}")
    return None if faults else (conf, sizes, design)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    checks = Checks()
    inputs = read_inputs(sys.argv[1], checks)
    if inputs is None:
        print(f"{checks.passed} passed, {checks.failed} failed")
        return 1
    conf, sizes, design = inputs
    components = design["components"]
    area = {master: width * height for master, (width, height) in sizes.items()}

    # Logic cells: no fill, decap, taps or macros
    macros = {name for name, (master, _) in components.items() if master.startswith("fakeram")}
    cells = {name: master for name, (master, _) in components.items()
             if name not in macros and not master.startswith(PHYSICAL_ONLY)}
    cell_area = sum(area[master] for master in cells.values())
    count = max(len(cells), 1)

    # Hold buffers
    hold = [name for name in cells if name.startswith("hold")]
    hold_area = sum(area[cells[name]] for name in hold)
    share = 100 * hold_area / max(cell_area, 1e-9)
    checks.check("hold buffers", cells and share < HOLD_SHARE,
                 f"{len(hold)} hold buffers, {hold_area:.1f} of {cell_area:.1f} um2 of logic cells ({share:.2f}%), "
                 f"under {HOLD_SHARE}%")

    # Threshold flavours
    slvt = [name for name, master in cells.items() if master.endswith("_ASAP7_75t_SL")]
    slvt_area = sum(area[cells[name]] for name in slvt)
    share = 100 * len(slvt) / count
    checks.check("slvt share", cells and share <= SLVT_SHARE,
                 f"{len(slvt)} of {len(cells)} logic cells SLVT ({share:.1f}%, "
                 f"{100 * slvt_area / max(cell_area, 1e-9):.1f}% of their area), at most {SLVT_SHARE}%")

    # Utilization over the L core
    taps = sum(area[master] for master, _ in components.values() if master.startswith("TAPCELL"))
    macro_area = sum(area[components[name][0]] for name in macros)
    core = core_area(conf)
    utilization = 100 * (cell_area + taps + macro_area) / core
    checks.check("utilization", utilization < UTILIZATION_BOUND,
                 f"{utilization:.1f}% of the L core (cells {cell_area:.0f}, taps {taps:.0f}, macros {macro_area:.0f} "
                 f"of {core:.0f} um2), under {UTILIZATION_BOUND}%, "
                 f"{conf['target_utilization']:.0f}% planned at the floorplan")

    # Scan chains
    Scan(design, pin_nets(design)).check(checks)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.argv[1:] = [os.path.abspath(arg) for arg in sys.argv[1:]]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    sys.exit(main())
