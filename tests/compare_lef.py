#!/usr/bin/env python3
"""Compares a hand-off abstract with another level's: outline and pins must be equal.

    python3 tests/compare_lef.py build/chest_fast/handoff/chest.lef build/chest_noise/handoff/chest.lef
    python3 tests/compare_lef.py build/chest_compact/handoff/chest.lef build/chest_error_irq/handoff/chest.lef --moved 6

With --moved, the new abstract is a smaller L whose pins are the old ones
moved by SHIFT um along their edges: down on the west edge, west on the
south edge, and with the inner corner on the two notch edges.

Prints what else differs (obstructions, other statements) by layer.
Exit 1 when the outline or a pin differs, 2 when a file cannot be read.
"""

import sys
from collections import Counter

from check_handoff import TOP, parse_lef, rect_of

OUTLINE = ("SIZE", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY")
USAGE = "usage: compare_lef.py NEW.lef OLD.lef [--moved SHIFT]"
NEAR = 0.0005

# Direction of each edge's move, in units of the shift
EDGE_MOVES = {"west": (0, -1), "south": (-1, 0), "notch west": (-1, -1), "notch south": (-1, -1)}
SUPPLY_USES = ("POWER", "GROUND")


def read_macro(path):
    macros = parse_lef(path)
    if TOP not in macros:
        raise ValueError(f"{path}: no macro {TOP}")
    return macros[TOP]


def report_other(new, old, outline, outline_old):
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


def compare_equal(new, old):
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
    report_other(new, old, outline, outline_old)

    for fault in faults:
        print(f"FAIL {fault}")
    print("outline and pins equal" if not faults else f"{len(faults)} differences in outline or pins")
    return 1 if faults else 0


# The L on the overlap layer as its box and inner corner, or None
def l_shape(macro):
    polygons = [values for layer, kind, values in macro["obs"] if layer == "OVERLAP" and kind == "POLYGON"]
    if len(polygons) != 1 or len(polygons[0]) != 12:
        return None
    points = list(zip(polygons[0][0::2], polygons[0][1::2]))
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    inner = [(x, y) for x, y in points if NEAR < x < width - NEAR and NEAR < y < height - NEAR]
    if len(inner) != 1 or min(min(point) for point in points) < -NEAR:
        return None
    return width, height, inner[0]


def inside_l(rect, shape):
    width, height, (corner_x, corner_y) = shape
    x0, y0, x1, y1 = rect
    if x0 < -NEAR or y0 < -NEAR:
        return False
    return (x1 < width + NEAR and y1 < corner_y + NEAR) or (x1 < corner_x + NEAR and y1 < height + NEAR)


def pin_edges(pin, corner):
    corner_x, corner_y = corner
    edges = set()
    for _, kind, values in pin["shapes"]:
        x0, y0, x1, y1 = rect_of(kind, values)
        if abs(x0) < NEAR:
            edges.add("west")
        if abs(y0) < NEAR:
            edges.add("south")
        if abs(x1 - corner_x) < NEAR and y0 > corner_y - NEAR:
            edges.add("notch west")
        if abs(y1 - corner_y) < NEAR and x0 > corner_x - NEAR:
            edges.add("notch south")
    return sorted(edges)


# Coordinates in database units, so that a moved value compares exactly
def nanometres(values):
    return tuple(round(value * 1000) for value in values)


def moved_shapes(pin, dx, dy):
    return [(layer, kind, nanometres(value + (dy if index % 2 else dx) for index, value in enumerate(values)))
            for layer, kind, values in pin["shapes"]]


def measured_move(pin, pin_old):
    if not pin["shapes"] or not pin_old["shapes"] or len(pin["shapes"][0][2]) != len(pin_old["shapes"][0][2]):
        return None
    new, old = pin["shapes"][0][2], pin_old["shapes"][0][2]
    return (round((new[0] - old[0]) * 1000) / 1000, round((new[1] - old[1]) * 1000) / 1000)


def shape_text(shapes):
    return "; ".join(f"{kind} {' '.join(f'{value:g}' for value in values)}" for _, kind, values in shapes) or "none"


def layer_counts(pin):
    counts = Counter(layer for layer, _, _ in pin["shapes"])
    return ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items()))


def compare_moved(new, old, shift):
    faults = []

    # Outline: other statements equal, SIZE and the L moved with the corner
    outline = [s for s in new["statements"] if s.startswith(OUTLINE)]
    outline_old = [s for s in old["statements"] if s.startswith(OUTLINE)]
    kept = [s for s in outline if not s.startswith("SIZE")]
    kept_old = [s for s in outline_old if not s.startswith("SIZE")]
    if kept != kept_old:
        faults.append(f"outline statements {kept}, were {kept_old}")
    size = [s for s in outline if s.startswith("SIZE")]
    size_old = [s for s in outline_old if s.startswith("SIZE")]
    print(f"outline: {'; '.join(size)}, was {'; '.join(size_old)}")

    overlap = [shape for shape in new["obs"] if shape[0] == "OVERLAP"]
    overlap_old = [shape for shape in old["obs"] if shape[0] == "OVERLAP"]
    print(f"L on the overlap layer: {shape_text(overlap)}, was {shape_text(overlap_old)}")
    shape, shape_old = l_shape(new), l_shape(old)
    if shape_old is None:
        faults.append(f"the old abstract has no L on the overlap layer: {overlap_old}")
        corner = corner_old = None
    elif shape is None:
        faults.append(f"the new abstract has no L on the overlap layer: {overlap}")
        corner, corner_old = None, shape_old[2]
    else:
        corner, corner_old = shape[2], shape_old[2]
        print(f"inner corner: ({corner[0]:g}, {corner[1]:g}), was ({corner_old[0]:g}, {corner_old[1]:g})")
        if new["size"] != (shape[0], shape[1]):
            faults.append(f"SIZE {new['size']} is not the L's box {shape[:2]}")
        if nanometres(corner) != nanometres(value - shift for value in corner_old):
            faults.append(f"inner corner ({corner[0]:g}, {corner[1]:g}) is not the old one moved by {shift:g} um")

    # Pins: names and order equal, each the old pin moved along its edge
    if list(new["pins"]) != list(old["pins"]):
        added = sorted(set(new["pins"]) - set(old["pins"]))
        removed = sorted(set(old["pins"]) - set(new["pins"]))
        faults.append(f"pin list differs: {len(added)} added {added[:5]}, {len(removed)} removed {removed[:5]}, "
                      f"or their order")
    moves = Counter()
    wrong_move, changed, supplies = [], [], []
    for name, pin_old in old["pins"].items():
        pin = new["pins"].get(name)
        if pin is None or corner_old is None:
            continue
        edges = pin_edges(pin_old, corner_old)
        if not edges and pin_old["use"] in SUPPLY_USES:
            supplies.append(name)
            continue
        if len(edges) != 1:
            faults.append(f"old pin {name} lies on {len(edges)} edges {edges}")
            continue
        edge = edges[0]
        unit_x, unit_y = EDGE_MOVES[edge]
        move = measured_move(pin, pin_old)
        moves[edge, move] += 1
        expected = moved_shapes(pin_old, unit_x * shift, unit_y * shift)
        actual = [(layer, kind, nanometres(values)) for layer, kind, values in pin["shapes"]]
        if (pin["direction"], pin["use"], actual) == (pin_old["direction"], pin_old["use"], expected):
            continue
        if move != (round(unit_x * shift, 3), round(unit_y * shift, 3)):
            wrong_move.append((name, edge, move))
        else:
            changed.append(name)

    print(f"pins: {len(new['pins'])} in the new abstract, {len(old['pins'])} in the old")
    print(f"  {'edge':<12} {'pins':>5} {'x, um':>8} {'y, um':>8}")
    for (edge, move), count in sorted(moves.items(), key=lambda item: (list(EDGE_MOVES).index(item[0][0]), -item[1])):
        x, y = ("-", "-") if move is None else (f"{move[0]:g}", f"{move[1]:g}")
        print(f"  {edge:<12} {count:>5} {x:>8} {y:>8}")
    if wrong_move:
        name, edge, move = wrong_move[0]
        faults.append(f"{len(wrong_move)} pins moved otherwise than their edge, such as {name} on the {edge} edge "
                      f"by {move}")
    if changed:
        faults.append(f"{len(changed)} pins differ after the move, such as {changed[0]}: {new['pins'][changed[0]]} "
                      f"against {old['pins'][changed[0]]}")

    # Supply pins touch no edge: their straps are laid again for the new box
    for name in supplies:
        pin, pin_old = new["pins"][name], old["pins"][name]
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        layers_old = sorted({layer for layer, _, _ in pin_old["shapes"]})
        outside = [values for _, kind, values in pin["shapes"] if shape and not inside_l(rect_of(kind, values), shape)]
        print(f"supply pin {name}: {layer_counts(pin)}, was {layer_counts(pin_old)}")
        if (pin["direction"], pin["use"], layers) != (pin_old["direction"], pin_old["use"], layers_old):
            faults.append(f"supply pin {name} is {pin['direction']} {pin['use']} on {layers}, "
                          f"was {pin_old['direction']} {pin_old['use']} on {layers_old}")
        if outside:
            faults.append(f"supply pin {name} has {len(outside)} shapes outside the new L, first {outside[0]}")

    # What else differs: reported, not judged
    report_other(new, old, outline, outline_old)

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"outline moved and pins moved by {shift:g} um along their edges" if not faults
          else f"{len(faults)} differences in outline or pins")
    return 1 if faults else 0


def main():
    args = sys.argv[1:]
    shift = None
    if "--moved" in args:
        at = args.index("--moved")
        try:
            shift = float(args[at + 1])
        except (IndexError, ValueError):
            sys.exit(USAGE)
        del args[at:at + 2]
    if len(args) != 2:
        sys.exit(USAGE)
    try:
        new, old = read_macro(args[0]), read_macro(args[1])
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
    sys.exit(compare_equal(new, old) if shift is None else compare_moved(new, old, shift))


if __name__ == "__main__":
    main()
