#!/usr/bin/env python3
"""Compares a hand-off abstract with another level's: outline and pins must be equal.

    python3 tests/compare_lef.py build/chest_fast/handoff/chest.lef build/chest_noise/handoff/chest.lef

Prints what else differs (obstructions, other statements) by section and layer.
Exit 1 when the outline or a pin differs, 2 when a file cannot be read.
"""

import re
import sys
from collections import Counter


def read_lef(path):
    with open(path) as stream:
        text = stream.read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path}: no MACRO section")
    body = macro.group(2)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        pins[pin.group(1)] = [line.strip() for line in pin.group(2).splitlines() if line.strip()]
    obs = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    shapes = Counter()
    overlap = []
    layer = None
    for line in (obs.group(1).splitlines() if obs else []):
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        elif line.strip().startswith(("RECT", "POLYGON")):
            shapes[layer] += 1
            if layer == "OVERLAP":
                overlap.append(" ".join(line.split()))
    rest = re.sub(r"^  PIN .*?^  END \S+\s*$", "", body, flags=re.S | re.M)
    rest = re.sub(r"^  OBS\n.*?^  END\s*$", "", rest, flags=re.S | re.M)
    statements = [line.strip() for line in rest.splitlines() if line.strip()]
    return {"macro": macro.group(1), "pins": pins, "obs": shapes, "overlap": overlap, "statements": statements}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py NEW.lef OLD.lef")
    try:
        new, old = read_lef(sys.argv[1]), read_lef(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
    faults = []

    # Outline and macro statements: name, class, size, foreign, symmetry
    if new["macro"] != old["macro"]:
        faults.append(f"macro {new['macro']}, was {old['macro']}")
    outline = [s for s in new["statements"] if s.startswith(("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"))]
    outline_old = [s for s in old["statements"] if s.startswith(("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY"))]
    if outline != outline_old:
        faults.append(f"outline statements {outline}, were {outline_old}")
    if not new["overlap"] or new["overlap"] != old["overlap"]:
        faults.append(f"outline on the overlap layer {new['overlap']}, was {old['overlap']}")
    print(f"outline: {' '.join(outline)} {' '.join(new['overlap'])}")

    # Pins: names, order, direction, use and every shape
    if list(new["pins"]) != list(old["pins"]):
        added = sorted(set(new["pins"]) - set(old["pins"]))
        removed = sorted(set(old["pins"]) - set(new["pins"]))
        faults.append(f"pin list differs: {len(added)} added {added[:5]}, {len(removed)} removed {removed[:5]}, "
                      f"or their order")
    changed = [name for name in new["pins"] if name in old["pins"] and new["pins"][name] != old["pins"][name]]
    if changed:
        faults.append(f"{len(changed)} pins differ, such as {changed[0]}: {new['pins'][changed[0]]} "
                      f"against {old['pins'][changed[0]]}")
    print(f"pins: {len(new['pins'])} in the new abstract, {len(old['pins'])} in the old, {len(changed)} differ")

    # What else differs: reported, not judged
    other = [s for s in new["statements"] if s not in outline]
    other_old = [s for s in old["statements"] if s not in outline_old]
    if other != other_old:
        print(f"other statements differ: {sorted(set(other) ^ set(other_old))[:6]}")
    for layer in sorted(set(new["obs"]) | set(old["obs"]), key=str):
        if new["obs"][layer] != old["obs"][layer]:
            print(f"obstruction shapes on {layer}: {new['obs'][layer]}, were {old['obs'][layer]}")
        else:
            print(f"obstruction shapes on {layer}: {new['obs'][layer]}, the same")

    for fault in faults:
        print(f"FAIL {fault}")
    print("outline and pins equal" if not faults else f"{len(faults)} differences in outline or pins")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
