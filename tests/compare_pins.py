#!/usr/bin/env python3
"""Checks that a layout's signal pins stand where the pins file puts them.

    python3 tests/compare_pins.py build/chest/final.def flow/chest_pins.def
    python3 tests/compare_pins.py --bad build/chest/final.def flow/chest_pins.def

Each signal pin of the file must be in the layout with the same direction,
layer, rectangle, placement and orientation, and the layout must have no
other signal pin. Exit 1 on a difference, 2 when a file cannot be read.
With --bad, the layout is read again with its first signal pin moved by one
unit, and then with one pin left out, and each copy must fail.
"""

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\S+)[^;]*?"
                   r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*?"
                   r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.S)


def read_pins(text, path):
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for entry in re.findall(r"^\s*- [^;]*;", section.group(2), re.M):
        if "+ SPECIAL" in entry:
            continue
        match = ENTRY.match(entry)
        if not match:
            raise ValueError(f"{path}: cannot read pin entry: {entry.strip()[:80]}")
        name, *shape = match.groups()
        if name in pins:
            raise ValueError(f"{path}: pin {name} twice")
        pins[name] = (shape[0], shape[1], tuple(map(int, shape[2:6])), (int(shape[7]), int(shape[8])), shape[9])
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return pins


def compare(layout, wanted):
    faults = []
    for name in sorted(set(wanted) - set(layout)):
        faults.append(f"{name}: not in the layout")
    for name in sorted(set(layout) - set(wanted)):
        faults.append(f"{name}: not in the pins file")
    for name in sorted(set(layout) & set(wanted)):
        if layout[name] != wanted[name]:
            faults.append(f"{name}: {layout[name]} against {wanted[name]}")
    return faults


def report(faults, count):
    if faults:
        print(f"FAIL pins: {len(faults)} of {count} differ")
        for line in faults[:10]:
            print(f"  {line}")
        return 1
    print(f"PASS pins: {count} signal pins as in the pins file")
    return 0


def main(args):
    bad = "--bad" in args
    args = [a for a in args if a != "--bad"]
    if len(args) != 2:
        print("usage: compare_pins.py [--bad] LAYOUT.def PINS.def")
        return 2
    try:
        texts = [open(path).read() for path in args]
        layout, wanted = (read_pins(text, path) for text, path in zip(texts, args))
    except (OSError, ValueError) as error:
        print(f"FAIL pins: {error}")
        return 2
    if not bad:
        return report(compare(layout, wanted), len(wanted))
    first = sorted(layout)[0]
    moved = dict(layout)
    direction, layer, rect, (px, py), orient = moved[first]
    moved[first] = (direction, layer, rect, (px + 1, py), orient)
    missing = dict(layout)
    del missing[first]
    status = 0
    for label, copy in (("pin moved by one unit", moved), ("pin left out", missing)):
        faults = compare(copy, wanted)
        print(f"bad copy, {label}: {'fails' if faults else 'PASSES'}")
        if not faults:
            status = 1
    if compare(layout, wanted):
        print("the layout itself differs, so the bad copies prove nothing")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
