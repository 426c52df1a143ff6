#!/usr/bin/env python3
"""Holds a placed or final DEF and the flow's settings to the floorplan and scan targets.

    python3 tests/check_floorplan.py --placed build/chest/placed.def
    python3 tests/check_floorplan.py --final [--spares] build/chest/final.def

The stage decides the utilization rule. A placed DEF must lie within the band
around the target, and a final DEF at or under the final bound, both from the
level's settings. Spare cells are checked whenever the DEF has them, and
--spares requires them.
"""

import os
import sys

from def_reader import (FILL, PHYSICAL_ONLY, SPARE_KINDS, SPARE_NAME, Checks, Scan, Spares, ahb_cells, centre,
                        core_area, footprints, knot_box, layer_number, lef_sizes, nearest, pin_nets, read_def, settings)

SPARE_SHARE = 1.0
AHB_REACH = 30.0
AHB_LOGIC = 40
AHB_FLOPS = 4


def overlaps(box, other):
    return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6


def check_spares(checks, design, conf, sizes, boxes, macros, scan, pin_net):
    components = design["components"]
    spares = Spares(design, pin_net, scan)
    checks.check("spare cells", spares.kind,
                 f"{len(spares.kind)} spare cells in {len(spares.clusters)} clusters")
    if not spares.kind:
        return

    def area(name):
        width, height = sizes[components[name][0]]
        return width * height

    # Distance to the AHB slave is taken in a straight line from a spare's
    # centre to the nearest centre of a u_ahb.* cell
    ahb = ahb_cells(components, boxes)
    reach = nearest(boxes, spares.kind, ahb)

    # By type
    print("  spare type  master                                   cells   free   area um2")
    for kind in SPARE_KINDS + ("flop", "tie"):
        names = [name for name, found in spares.kind.items() if found == kind]
        masters = sorted({components[name][0] for name in names})
        free = "" if kind == "tie" else sum(name not in spares.used for name in names)
        print(f"  {kind:<10}  {' '.join(masters) or '-':<39}  {len(names):5}  {free:>5}  {sum(map(area, names)):9.3f}")
    others = sorted({kind for kind in spares.kind.values()} - set(SPARE_KINDS + ("flop", "tie")))
    if others:
        print(f"  other kinds: {others}")

    # By cluster
    print("  cluster  x um    y um    cells  area um2  flop clock    logic free  flop  to AHB um")
    for cluster, names in spares.clusters.items():
        xs, ys = zip(*(centre(boxes[name]) for name in names))
        flops = [name for name in names if spares.kind[name] == "flop"]
        clocks = [f"{spares.clocks[flop][0]}{' gated' if spares.clocks[flop][1] else ''}" for flop in flops]
        logic = [name for name in names if name in spares.logic]
        free = sum(name not in spares.used for name in logic)
        state = " ".join("used" if flop in spares.used else "free" for flop in flops) or "none"
        print(f"  {cluster:<7}  {sum(xs) / len(xs):6.1f}  {sum(ys) / len(ys):6.1f}  {len(names):5}  "
              f"{sum(map(area, names)):8.3f}  {' '.join(clocks) or 'none':<12}  {free:4} of {len(logic):<3}  "
              f"{state:<4}  {min(reach[name] for name in names):8.1f}")

    # Totals over the logic cells (no fill, taps or macros)
    cells = [name for name, (master, _) in components.items()
             if name not in macros and not master.startswith(PHYSICAL_ONLY)]
    cell_area = sum(map(area, cells))
    spare_area = sum(map(area, spares.kind))
    print(f"  spares: {len(spares.kind)} of {len(cells)} cells ({100 * len(spares.kind) / len(cells):.2f}%), "
          f"{spare_area:.1f} of {cell_area:.1f} um2 ({100 * spare_area / cell_area:.2f}%), "
          f"{len(spares.used)} of {len(spares.logic) + len(spares.flops)} logic cells and flops used")

    # Knot's region and macro halos
    halo = conf["macro_halo"]
    knot = knot_box(conf)
    grown = {macro: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
             for macro, b in ((macro, boxes[macro]) for macro in macros)}
    in_knot = [name for name in spares.kind if overlaps(boxes[name], knot)]
    in_halo = [name for name in spares.kind if any(overlaps(boxes[name], box) for box in grown.values())]
    checks.check("spare keep-out", not in_knot and not in_halo,
                 f"{len(in_knot)} spares in the knot's region {in_knot[:3]}, "
                 f"{len(in_halo)} within {halo:.0f} um of a macro {in_halo[:3]}")

    # Contents of each cluster
    short = []
    for cluster, names in spares.clusters.items():
        kinds = [spares.kind[name] for name in names]
        missing = [kind for kind in SPARE_KINDS if kind not in kinds]
        if missing or kinds.count("flop") != 1 or kinds.count("tie") != 1:
            short.append(f"{cluster} missing {missing}, {kinds.count('flop')} flops, {kinds.count('tie')} ties")
    flavours = sorted({components[name][0] for name in spares.kind if not components[name][0].endswith("_ASAP7_75t_R")})
    checks.check("spare clusters", not short and not flavours,
                 f"{len(spares.clusters)} clusters, each with {', '.join(SPARE_KINDS)}, one flop and one tie, all RVT; "
                 f"wrong: {short[:3]}, not RVT: {flavours[:3]}")

    checks.check("spare area", 100 * spare_area / cell_area < SPARE_SHARE,
                 f"{spare_area:.1f} um2, {100 * spare_area / cell_area:.2f}% of the cells' area, under {SPARE_SHARE:.0f}%")

    # Free spares by the AHB slave
    logic = [name for name in spares.logic if name not in spares.used and reach[name] <= AHB_REACH]
    flops = [flop for flop in spares.flops
             if flop not in spares.used and spares.clocks[flop][0] == "hclk" and reach[flop] <= AHB_REACH]
    checks.check("spares by the AHB slave", len(logic) >= AHB_LOGIC and len(flops) >= AHB_FLOPS,
                 f"{len(logic)} free logic spares and {len(flops)} free hclk spare flops within {AHB_REACH:.0f} um "
                 f"(centre to centre) of a u_ahb cell ({len(ahb)} cells), "
                 f"at least {AHB_LOGIC} and {AHB_FLOPS}")


def main():
    options = [arg for arg in sys.argv[1:] if arg.startswith("--")]
    args = [arg for arg in sys.argv[1:] if not arg.startswith("--")]
    stages = [arg for arg in options if arg in ("--placed", "--final")]
    if len(args) != 1 or len(stages) != 1 or set(options) - {"--placed", "--final", "--spares"}:
        sys.exit(__doc__)
    final = stages == ["--final"]
    required = "--spares" in options
    conf = settings()
    design = read_def(args[0])
    sizes = lef_sizes(conf["lefs"].split())
    checks = Checks()

    width, height = conf["die_width"], conf["die_height"]
    cx, cy = conf["corner_x"], conf["corner_y"]
    components = design["components"]

    boxes = footprints(components, sizes)
    unplaced = [name for name, (_, place) in components.items() if place is None]
    macros = {name for name, (master, _) in components.items() if master.startswith("fakeram")}

    # The router's fill takes every free site of the rows, so the area rules
    # leave it out and count cells, taps and macros as the floorplan planned
    fill = {name for name, (master, _) in components.items() if master.startswith(FILL)}

    # Outline
    expected = [(0, 0), (width, 0), (width, cy), (cx, cy), (cx, height), (0, height)]
    checks.check("outline", sorted(design["die"]) == sorted(expected),
                 f"die polygon {design['die']}, expected the L {expected}")
    checks.check("placed", not unplaced, f"{len(unplaced)} unplaced components")

    # Utilization over the L core
    core = core_area(conf)
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items() if n not in fill)
    filled = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items() if n in fill)
    utilization = 100 * used / core
    target, band, bound = conf["target_utilization"], conf["utilization_band"], conf["final_utilization"]
    spare_boxes = [b for n, b in boxes.items() if SPARE_NAME.fullmatch(n)]
    spare_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in spare_boxes)
    without = (f", {100 * (used - spare_area) / core:.1f}% without the {len(spare_boxes)} spare cells "
               f"of {spare_area:.0f} um2" if spare_boxes else "")
    if final:
        rule = f"final layout, at most {bound:g}% (placement band {target:g} +- {band:g}%)"
    else:
        rule = f"placement, within {target:g} +- {band:g}% (final bound {bound:g}%)"
    checks.check("utilization", utilization <= bound if final else abs(utilization - target) <= band,
                 f"{utilization:.1f}% of the L core ({used:.0f} of {core:.0f} um2, "
                 f"{len(fill)} fill cells of {filled:.0f} um2 left out){without}, {rule}")

    # Notch and halos
    in_notch = [n for n, b in boxes.items() if b[2] > cx + 1e-6 and b[3] > cy + 1e-6]
    checks.check("notch", not in_notch, f"{len(in_notch)} components in the notch {in_notch[:3]}")
    halo = conf["macro_halo"]
    in_halo = []
    for macro in macros:
        x0, y0, x1, y1 = boxes[macro]
        x0, y0, x1, y1 = x0 - halo, y0 - halo, x1 + halo, y1 + halo
        for name, b in boxes.items():
            if name not in macros and b[0] < x1 - 1e-6 and x0 < b[2] - 1e-6 and b[1] < y1 - 1e-6 and y0 < b[3] - 1e-6:
                in_halo.append(name)
    checks.check("halos", not in_halo, f"{len(in_halo)} cells within {halo} um of a macro {in_halo[:3]}")

    # Halos inside the L core, whose notch corner also lies a margin inward
    margin = conf["core_margin"]
    off_core = []
    for macro in sorted(macros):
        x0, y0, x1, y1 = boxes[macro]
        x0, y0, x1, y1 = x0 - halo, y0 - halo, x1 + halo, y1 + halo
        if (x0 < margin - 1e-6 or y0 < margin - 1e-6 or x1 > width - margin + 1e-6 or y1 > height - margin + 1e-6
                or (x1 > cx - margin + 1e-6 and y1 > cy - margin + 1e-6)):
            off_core.append(f"{macro} ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    checks.check("macro halos in core", not off_core,
                 f"{len(macros)} macros grown by {halo} um within the L core ({margin} um inside the die); "
                 f"outside: {off_core}")

    # Knot density
    kx0, ky0, kx1, ky1 = knot_box(conf)
    knot_area = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
                    if n not in macros and n not in fill
                    and kx0 <= (b[0] + b[2]) / 2 <= kx1 and ky0 <= (b[1] + b[3]) / 2 <= ky1)
    density = 100 * knot_area / ((kx1 - kx0) * (ky1 - ky0))
    checks.check("knot density", density <= conf["knot_density"] + 5,
                 f"{density:.1f}% in the knot's region, held to about {conf['knot_density']:.0f}%")

    # Macros: orientation, and pins facing the logic that they serve
    pin_net = pin_nets(design)
    bad_orient = []
    bad_facing = []
    for macro in sorted(macros):
        orient = components[macro][1][2]
        if orient not in ("N", "FN"):
            bad_orient.append(f"{macro} {orient}")
            continue
        # The clock pin is left out: on a shared clock net every flop of the
        # block would count
        xs = []
        for net, members in design["nets"].items():
            if any(comp == macro and pin != "clk" for comp, pin in members):
                xs.extend((boxes[c][0] + boxes[c][2]) / 2 for c, _ in members if c in boxes and c not in macros)
        middle = (boxes[macro][0] + boxes[macro][2]) / 2
        side = -1 if orient == "N" else 1
        centre = sum(xs) / len(xs) if xs else middle
        if (centre - middle) * side <= 0:
            bad_facing.append(f"{macro} ({'west' if side < 0 else 'east'} pins, logic at x {centre:.1f})")
    checks.check("macro orientation", not bad_orient, f"{len(macros)} macros, R0 or MY; wrong: {bad_orient}")
    checks.check("macro pins facing", not bad_facing and macros,
                 f"the logic on each macro's nets lies on its pin side; wrong: {bad_facing}")

    # Pins by interface
    reach = conf["est_reach"]
    wrong = []
    supply_layers = set()
    signal_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(layer for layer, _ in pin["ports"])
            continue
        if not pin["ports"]:
            wrong.append(f"{name} unplaced")
            continue
        layer, (x0, y0, x1, y1) = pin["ports"][0]
        signal_layers.add(layer)
        sides = set()
        if x0 <= 1e-3:
            sides.add("west")
        if y0 <= 1e-3:
            sides.add("south")
        if abs(x1 - cx) <= 1e-3 and cy <= y0 <= cy + reach:
            sides.add("notch")
        if abs(y1 - cy) <= 1e-3 and cx <= x0 <= cx + reach:
            sides.add("notch")
        base = name.split("[")[0]
        if base.startswith("pil_"):
            want = "west"
        elif base.startswith("est_"):
            want = "notch"
        elif base.startswith(("ahb_", "scan_")) or base in ("clk", "hclk", "rst_n", "hrst_n"):
            want = "south"
        else:
            want = "none"
        if want not in sides:
            wrong.append(f"{name} at ({x0:.2f}, {y0:.2f}) not on the {want} edge")
    checks.check("pin sides", not wrong,
                 f"{len(design['pins'])} pins: pilots west, estimates on the notch within {reach:.0f} um of the corner, "
                 f"AHB, clocks, resets and scan south; wrong: {wrong[:4]}")

    # Threshold flavours
    cells = [master for name, (master, _) in components.items()
             if name not in macros and not master.startswith(PHYSICAL_ONLY)]
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
    checks.check("slvt share", cells and slvt <= 0.32 * len(cells),
                 f"{slvt} of {len(cells)} cells SLVT ({100 * slvt / max(len(cells), 1):.1f}%), at most 32%")

    # Routing layers: the flow's settings and what the DEF holds
    top_signal = max(layer_number(conf["signal_layers"].split("-")[1]), layer_number(conf["clock_layers"].split("-")[1]))
    above = sorted(layer for layer in signal_layers | design["routed_layers"] if layer_number(layer) > 7)
    checks.check("signal layers", top_signal <= 7 and not above,
                 f"flow routes signals up to M{top_signal}, pins and wires above M7: {above}")
    checks.check("supply pin layers", supply_layers == {"M8", "M9"} and set(conf["supply_pin_layers"].split()) == {"M8", "M9"},
                 f"supply pins on {sorted(supply_layers)}, flow setting {conf['supply_pin_layers']}")

    # Scan chains
    scan = Scan(design, pin_net)
    scan.check(checks)

    def foreign(flop, clock):
        net = pin_net.get((flop, "D"))
        for _ in range(64):
            source = scan.driver(net)
            if source is None:
                return False
            comp, pin = source
            if comp == "PIN":
                return pin in asynchronous
            if components[comp][0].startswith("SDF"):
                return scan.clocks.get(comp) != clock
            if not scan.through(comp):
                return False
            net = pin_net.get((comp, "A"))
        return False

    asynchronous = set(conf["async_inputs"].split())
    def enable_source(comp):
        net = pin_net.get((comp, "SE"))
        inverted = 0
        for _ in range(64):
            source = scan.driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if inverted % 2 == 0 else None
            if not scan.through(source[0]):
                return None
            inverted += components[source[0]][0].startswith("INV")
            net = pin_net.get((source[0], "A"))
        return None

    gates = sorted(name for name, (master, _) in components.items() if master.startswith("ICG"))
    stuck = [name for name in scan.flops + gates if enable_source(name) != "scan_en"]
    checks.check("scan enable", not stuck,
                 f"{len(scan.flops)} flops and {len(gates)} clock gates take scan_en; wrong: {stuck[:3]}")

    sync_ends = [chain[-1] for index, chain in scan.chains.items()
                 if chain and foreign(chain[-1], "hclk" if index == 15 else "clk")]
    checks.check("chain ends", not sync_ends, f"no chain ends on a synchronizer's first stage; wrong: {sync_ends}")

    # Spare cells
    if required or any(SPARE_NAME.fullmatch(name) for name in components):
        check_spares(checks, design, conf, sizes, boxes, macros, scan, pin_net)

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.argv[1:] = [arg if arg.startswith("--") else os.path.abspath(arg) for arg in sys.argv[1:]]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    sys.exit(main())
