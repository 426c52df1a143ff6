#!/usr/bin/env python3
"""Prints the runs/runs.csv row and the key figures of a flow build.

    python3 flow/run_row.py build/chest RUN_ID COMMIT
"""

import csv
import datetime
import os
import re
import sys


def read(path):
    return open(path).read() if os.path.exists(path) else ""


def cell_mix(path):
    mix = {}
    for line in read(path).splitlines()[1:]:
        words = line.split()
        if len(words) >= 3:
            mix[words[0]] = (int(words[1]), float(words[2]))
    return mix


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, run, commit = sys.argv[1:]
    place = read(os.path.join(folder, "place.log"))
    setup = re.findall(r"^worst slack max (\S+)", place, re.M)
    hold = re.findall(r"^worst slack min (\S+)", place, re.M)
    tns = re.findall(r"^tns max (\S+)", place, re.M)
    overflow = re.findall(r"Final overflow: (\S+)", place)
    synth = cell_mix(os.path.join(folder, "synth_cells.txt"))
    placed = cell_mix(os.path.join(folder, "place_cells.txt"))
    stage = "place" if setup else ("floorplan" if read(os.path.join(folder, "floorplan.def")) else "synth")
    standard = placed.get("standard", synth.get("standard", (0, 0.0)))
    macros = placed.get("macro", synth.get("macro", (0, 0.0)))
    row = [run, datetime.date.today().isoformat(), commit, stage,
           setup[-1] if setup else "", tns[-1] if tns else "", hold[-1] if hold else "",
           overflow[-1] if overflow else "", "", standard[0], f"{standard[1] + macros[1]:.0f}"]
    csv.writer(sys.stdout).writerow(row)
    for name, mix in (("synthesized", synth), ("placed", placed)):
        if mix:
            kinds = ", ".join(f"{kind} {count}" for kind, (count, _) in mix.items() if not kind.startswith("vt_"))
            flavours = ", ".join(f"{kind[3:]}VT {count} ({area:.0f} um2)" for kind, (count, area) in mix.items() if kind.startswith("vt_"))
            print(f"# {name}: {kinds}; {flavours}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
