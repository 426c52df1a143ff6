#!/usr/bin/env python3
"""Compares a hand-off abstract with another level's: outline and pins must be equal.

    python3 tests/compare_lef.py build/chest_fast/handoff/chest.lef build/chest_noise/handoff/chest.lef

Prints what else differs (obstructions, other statements) by layer.
Exit 1 when the outline or a pin differs, 2 when a file cannot be read.
"""

import sys
from collections import Counter

from check_handoff import TOP, parse_lef

OUTLINE = ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY")


def read_macro(path):
    macros = parse_lef(path)
    if TOP not in macros:
        raise ValueError(f"{path}: no macro {TOP}")
    return macros[TOP]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py NEW.lef OLD.lef")
    try:
        new, old = read_macro(sys.argv[1]), read_macro(sys.argv[2])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
    faults = []

    # Outline: size, class, foreign, origin, symmetry and the L on the overlap layer
    outline = [s for s in new["statements"] if s.startswith(OUTLINE)]
    outline_old = [s for s in old["statements"] if s.startswith(OUTLINE)]
    if outline != outline_old:
        faults.append(f"outline statements {outline}, were {outline_old}")
    overlap = [shape for shape in new["obs"] if shape[0] == "OVERLAP"]
    overlap_old = [shape for shape in old["obs"] if shape[0] == "OVERLAP"]
    if not overlap or overlap != overlap_old:
        faults.append(f"outline on the overlap layer {overlap}, was {overlap_old}")
    print(f"outline: {'; '.join(outline)}; {overlap}")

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
    shapes = Counter(shape[0] for shape in new["obs"])
    shapes_old = Counter(shape[0] for shape in old["obs"])
    for layer in sorted(set(shapes) | set(shapes_old), key=str):
        if shapes[layer] != shapes_old[layer]:
            print(f"obstruction shapes on {layer}: {shapes[layer]}, were {shapes_old[layer]}")
        else:
            print(f"obstruction shapes on {layer}: {shapes[layer]}, the same")

    for fault in faults:
        print(f"FAIL {fault}")
    print("outline and pins equal" if not faults else f"{len(faults)} differences in outline or pins")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
