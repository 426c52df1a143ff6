#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

    python3 tests/check_floorplan.py build/chest/placed.def
"""

import os
import re
import subprocess
import sys

SETTINGS = """
source flow/setup.tcl
source flow/outline.tcl
foreach name {die_width die_height corner_x corner_y core_margin macro_halo
              knot_gap knot_width knot_height knot_density est_reach
              target_utilization signal_layers clock_layers supply_pin_layers
              async_inputs} {
  puts "$name=[set $name]"
}
puts "lefs=[join [concat $cell_lefs $macro_lefs] { }]"
"""

# Output pins of the kit's cells that this check follows
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


def settings():
    text = subprocess.run(["tclsh"], input=SETTINGS, capture_output=True, text=True, check=True).stdout
    values = dict(line.split("=", 1) for line in text.splitlines() if "=" in line)
    numbers = {}
    for key, value in values.items():
        try:
            numbers[key] = float(value)
        except ValueError:
            numbers[key] = value
    return numbers


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """DEF statements of a section, each from '-' to ';'."""
    words = []
    for line in lines:
        words.extend(line.split())
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "die": [], "units": 1000.0, "routed_layers": set()}
    section = None
    block = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) / design["units"] for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    block = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                parse_section(design, section, block)
                section = None
                continue
            block.append(line)
    return design


def parse_section(design, section, lines):
    units = design["units"]
    for words in statements(lines):
        name = words[1]
        if section == "COMPONENTS":
            master = words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[index + 2]) / units, float(words[index + 3]) / units, words[index + 5])
            design["components"][name] = (master, place)
        elif section == "PINS":
            pin = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
            index = 0
            rects = []
            while index < len(words):
                word = words[index]
                if word == "NET":
                    pin["net"] = words[index + 1]
                elif word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word == "LAYER":
                    rects.append((words[index + 1], [float(words[index + k]) / units for k in (3, 4, 7, 8)]))
                elif word in ("PLACED", "FIXED", "FIRM", "COVER") and rects:
                    x = float(words[index + 2]) / units
                    y = float(words[index + 3]) / units
                    for layer, rect in rects:
                        pin["ports"].append((layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))
                    rects = []
                index += 1
            design["pins"][name] = pin
        else:
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append((words[index + 1], words[index + 2]))
                index += 4
            design["nets"][name] = members
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW") and index + 1 < len(words):
                    design["routed_layers"].add(words[index + 1])


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    conf = settings()
    design = read_def(sys.argv[1])
    sizes = lef_sizes(conf["lefs"].split())
    checks = Checks()

    width, height = conf["die_width"], conf["die_height"]
    cx, cy, m = conf["corner_x"], conf["corner_y"], conf["core_margin"]
    components = design["components"]

    boxes = {}
    for name, (master, place) in components.items():
        if place is None:
            continue
        w, h = sizes[master]
        if place[2] in ("W", "E", "FW", "FE"):
            w, h = h, w
        boxes[name] = (place[0], place[1], place[0] + w, place[1] + h)
    unplaced = [name for name, (_, place) in components.items() if place is None]
    macros = {name for name, (master, _) in components.items() if master.startswith("fakeram")}

    # Outline
    expected = [(0, 0), (width, 0), (width, cy), (cx, cy), (cx, height), (0, height)]
    checks.check("outline", sorted(design["die"]) == sorted(expected),
                 f"die polygon {design['die']}, expected the L {expected}")
    checks.check("placed", not unplaced, f"{len(unplaced)} unplaced components")

    # Utilization over the L core
    core = (width - 2 * m) * (cy - 2 * m) + (cx - 2 * m) * (height - cy)
    used = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    utilization = 100 * used / core
    target = conf["target_utilization"]
    checks.check("utilization", abs(utilization - target) <= 3,
                 f"{utilization:.1f}% of the L core ({used:.0f} of {core:.0f} um2), target {target:.0f}%")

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

    # Knot density
    kx1, ky1 = cx - conf["knot_gap"], cy - conf["knot_gap"]
    kx0, ky0 = kx1 - conf["knot_width"], ky1 - conf["knot_height"]
    knot_area = sum((b[2] - b[0]) * (b[3] - b[1]) for n, b in boxes.items()
                    if n not in macros and kx0 <= (b[0] + b[2]) / 2 <= kx1 and ky0 <= (b[1] + b[3]) / 2 <= ky1)
    density = 100 * knot_area / ((kx1 - kx0) * (ky1 - ky0))
    checks.check("knot density", density <= conf["knot_density"] + 5,
                 f"{density:.1f}% in the knot's region, held to about {conf['knot_density']:.0f}%")

    # Macros: orientation, and pins facing the logic that they serve
    pin_net = {}
    for net, members in design["nets"].items():
        for comp, pin in members:
            pin_net[(comp, pin)] = net
    bad_orient = []
    bad_facing = []
    for macro in sorted(macros):
        orient = components[macro][1][2]
        if orient not in ("N", "FN"):
            bad_orient.append(f"{macro} {orient}")
            continue
        xs = []
        for net, members in design["nets"].items():
            if any(comp == macro for comp, _ in members):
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
             if name not in macros and not master.startswith("TAPCELL")]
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
    def driver(net):
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in OUTPUT_PINS:
                return (comp, pin)
        return None

    def through(comp):
        master = components[comp][0]
        return master.startswith(("BUF", "INV", "HB"))

    def clock_of(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            comp, pin = source
            if comp == "PIN":
                return pin
            master = components[comp][0]
            if master.startswith("ICG"):
                net = pin_net.get((comp, "CLK"))
            elif through(comp):
                net = pin_net.get((comp, "A"))
            else:
                return None
        return None

    flops = sorted(name for name, (master, _) in components.items() if master.startswith("SDF"))
    plain = sorted(name for name, (master, _) in components.items() if master.startswith("DFF"))
    clocks = {flop: clock_of(flop) for flop in flops}
    def next_in_chain(net):
        """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
        flops, ports, todo, done = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in done or current is None:
                continue
            done.add(current)
            for comp, pin in design["nets"].get(current, []):
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == "SI":
                    flops.append(comp)
                elif pin == "A" and components[comp][0].startswith(("BUF", "HB", "INV")):
                    todo.append(pin_net.get((comp, "Y")))
        return flops, ports
    chains = {}
    faults = []
    seen = set()
    for index in range(16):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while True:
            nexts, ends = next_in_chain(net)
            if len(nexts) != 1:
                if len(nexts) > 1:
                    faults.append(f"chain {index} forks at {net}")
                break
            flop = nexts[0]
            if flop in seen:
                faults.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        if ends != [f"scan_out[{index}]"]:
            faults.append(f"chain {index} ends at {ends or 'no port'}, not scan_out[{index}]")
        chains[index] = chain
    missing = [flop for flop in flops if flop not in seen]
    lengths = {index: len(chain) for index, chain in chains.items()}
    chain_clocks = {index: sorted({clocks[f] for f in chain}) for index, chain in chains.items()}
    mixed = [index for index, found in chain_clocks.items() if len(found) != 1 or found[0] != ("hclk" if index == 15 else "clk")]
    core_lengths = [lengths[i] for i in range(15)]
    checks.check("scan flops", not plain and not missing and flops,
                 f"{len(flops)} scan flops, {len(plain)} plain flops, {len(missing)} on no chain")
    checks.check("scan chains", not faults and all(lengths[i] for i in range(16)),
                 f"16 chains from scan_in to scan_out; faults: {faults[:3]}")
    checks.check("chain clocks", not mixed, f"chains 0-14 on clk, 15 on hclk; wrong: {mixed}")
    checks.check("chain lengths", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"clk chains {min(core_lengths)} to {max(core_lengths)} flops, hclk chain {lengths[15]}")

    def foreign(flop, clock):
        net = pin_net.get((flop, "D"))
        for _ in range(64):
            source = driver(net)
            if source is None:
                return False
            comp, pin = source
            if comp == "PIN":
                return pin in asynchronous
            if components[comp][0].startswith("SDF"):
                return clocks.get(comp) != clock
            if not through(comp):
                return False
            net = pin_net.get((comp, "A"))
        return False

    asynchronous = set(conf["async_inputs"].split())
    def enable_source(comp):
        net = pin_net.get((comp, "SE"))
        inverted = 0
        for _ in range(64):
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1] if inverted % 2 == 0 else None
            if not through(source[0]):
                return None
            inverted += components[source[0]][0].startswith("INV")
            net = pin_net.get((source[0], "A"))
        return None

    gates = sorted(name for name, (master, _) in components.items() if master.startswith("ICG"))
    stuck = [name for name in flops + gates if enable_source(name) != "scan_en"]
    checks.check("scan enable", not stuck,
                 f"{len(flops)} flops and {len(gates)} clock gates take scan_en; wrong: {stuck[:3]}")

    sync_ends = [chain[-1] for index, chain in chains.items()
                 if chain and foreign(chain[-1], "hclk" if index == 15 else "clk")]
    checks.check("chain ends", not sync_ends, f"no chain ends on a synchronizer's first stage; wrong: {sync_ends}")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.argv[1:] = [os.path.abspath(arg) for arg in sys.argv[1:]]
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    sys.exit(main())
