#!/usr/bin/env python3
"""Writes the signal pins of a layout's DEF as a pins-only DEF for the floorplan.

    python3 flow/pins_def.py SOURCE.def "WHERE SOURCE CAME FROM" > flow/chest_pins.def

The floorplan stage places each pin of the file where it stands there
(place_pins_as in flow/floorplan.tcl), so the pins of release 1.1's level,
and with them every level's, no longer follow the placer's choice for the
netlist of the day. Power pins (SPECIAL) are left out: the power grid makes
its own.
"""

import re
import sys

HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pins_def.py SOURCE.def NOTE")
    path, note = sys.argv[1], sys.argv[2]
    with open(path) as stream:
        text = stream.read()
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    entries = re.findall(r"^\s*- [^;]*;", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        sys.exit(f"{path}: PINS says {section.group(1)}, {len(entries)} entries read")
    signal = [e for e in entries if "+ SPECIAL" not in e]
    for entry in signal:
        if not re.search(r"\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", entry) or \
           not re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) N\b", entry):
            sys.exit(f"{path}: pin entry without one layer rectangle and a north placement: {entry.strip()[:80]}")
    print(f"# Written by flow/pins_def.py from {note}.")
    print(f"# Signal pins only ({len(signal)}); do not edit by hand.")
    for line in text.splitlines():
        if line.split(" ", 1)[0] in HEADER:
            print(line)
        if line.startswith("PINS "):
            break
    print(f"PINS {len(signal)} ;")
    for entry in signal:
        print(entry.rstrip("\n"))
    print("END PINS")
    print("END DESIGN")


if __name__ == "__main__":
    main()
