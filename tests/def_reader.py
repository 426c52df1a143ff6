"""The flow's settings, the kit's cell sizes and a DEF's contents, for the layout checks."""

import re
import subprocess

SETTINGS = """
source flow/setup.tcl
source flow/outline.tcl
foreach name {die_width die_height corner_x corner_y core_margin macro_halo
              knot_gap knot_width knot_height knot_density est_reach
              target_utilization utilization_band final_utilization
              signal_layers clock_layers supply_pin_layers
              async_inputs} {
  puts "$name=[set $name]"
}
puts "lefs=[join [concat $cell_lefs $macro_lefs] { }]"
"""

# Output pins of the kit's cells that the checks follow
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}

# Masters that only fill rows, and all masters without logic (fill and taps)
FILL = ("FILLER", "DECAP")
PHYSICAL_ONLY = FILL + ("TAPCELL",)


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


def core_area(conf):
    """Area of the L's core, the die less the margin on every edge."""
    width, height = conf["die_width"], conf["die_height"]
    cx, cy, m = conf["corner_x"], conf["corner_y"], conf["core_margin"]
    return (width - 2 * m) * (cy - 2 * m) + (cx - 2 * m) * (height - cy)


def knot_box(conf):
    """Box of the knot's region, its northeast corner short of the L's inner corner."""
    x1, y1 = conf["corner_x"] - conf["knot_gap"], conf["corner_y"] - conf["knot_gap"]
    return (x1 - conf["knot_width"], y1 - conf["knot_height"], x1, y1)


def footprints(components, sizes):
    """Box of every placed component, in um."""
    boxes = {}
    for name, (master, place) in components.items():
        if place is None:
            continue
        w, h = sizes[master]
        if place[2] in ("W", "E", "FW", "FE"):
            w, h = h, w
        boxes[name] = (place[0], place[1], place[0] + w, place[1] + h)
    return boxes


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def nearest(boxes, names, targets):
    """Distance from the centre of each named box to the nearest centre of the target boxes."""
    import numpy

    points = numpy.array([centre(boxes[name]) for name in targets]).reshape(-1, 2)
    found = {}
    for name in names:
        x, y = centre(boxes[name])
        found[name] = float(numpy.min(numpy.hypot(points[:, 0] - x, points[:, 1] - y))) if len(points) else float("inf")
    return found


def ahb_cells(components, boxes):
    return [name for name, (master, _) in components.items()
            if name.startswith("u_ahb.") and name in boxes and not master.startswith(PHYSICAL_ONLY)]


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
    design = {"components": {}, "pins": {}, "nets": {}, "die": [], "units": 1000.0, "routed_layers": set(),
              "declared": {}, "sections": set()}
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
                    if words[1:2] and words[1].isdigit():
                        design["declared"][section] = int(words[1])
                    block = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                parse_section(design, section, block)
                design["sections"].add(section)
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


def pin_nets(design):
    """Net on each (component, pin)."""
    pin_net = {}
    for net, members in design["nets"].items():
        for comp, pin in members:
            pin_net[(comp, pin)] = net
    return pin_net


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


class Scan:
    """The scan flops, their clocks and the sixteen chains as the netlist wires them.

    Each chain is walked from scan_in[i] through the flops' SI and QN pins,
    passing buffers and inverters, to scan_out[i]. Chains 0 to 14 belong to
    clk and chain 15 to hclk.
    """

    def __init__(self, design, pin_net):
        self.design = design
        self.components = design["components"]
        self.pin_net = pin_net
        components = self.components
        self.flops = sorted(name for name, (master, _) in components.items() if master.startswith("SDF"))
        self.plain = sorted(name for name, (master, _) in components.items() if master.startswith("DFF"))
        traces = {flop: self.clock_trace(flop) for flop in self.flops}
        self.clocks = {flop: trace[0] for flop, trace in traces.items()}
        self.gated = {flop for flop, trace in traces.items() if trace[1]}

        self.chains = {}
        self.faults = []
        seen = set()
        for index in range(16):
            net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
            chain = []
            while True:
                nexts, ends = self.next_in_chain(net)
                if len(nexts) != 1:
                    if len(nexts) > 1:
                        self.faults.append(f"chain {index} forks at {net}")
                    break
                flop = nexts[0]
                if flop in seen:
                    self.faults.append(f"chain {index} loops at {flop}")
                    break
                seen.add(flop)
                chain.append(flop)
                net = pin_net.get((flop, "QN"))
            if ends != [f"scan_out[{index}]"]:
                self.faults.append(f"chain {index} ends at {ends or 'no port'}, not scan_out[{index}]")
            self.chains[index] = chain
        self.seen = seen
        self.missing = [flop for flop in self.flops if flop not in seen]
        self.lengths = {index: len(chain) for index, chain in self.chains.items()}
        self.chain_clocks = {index: sorted({self.clocks[f] for f in chain}) for index, chain in self.chains.items()}
        self.mixed = [index for index, found in self.chain_clocks.items()
                      if len(found) != 1 or found[0] != self.clock_name(index)]

    @staticmethod
    def clock_name(index):
        return "hclk" if index == 15 else "clk"

    def driver(self, net):
        design = self.design
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif pin in OUTPUT_PINS:
                return (comp, pin)
        return None

    def through(self, comp):
        # Repair also buffers with clock inverters (CKINVDC)
        master = self.components[comp][0]
        return master.startswith(("BUF", "INV", "CKINV", "HB"))

    def clock_of(self, flop):
        return self.clock_trace(flop)[0]

    def clock_trace(self, flop):
        """Clock port behind a flop's CLK pin, and whether a clock gate lies on the way."""
        net = self.pin_net.get((flop, "CLK"))
        gated = False
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return None, gated
            comp, pin = source
            if comp == "PIN":
                return pin, gated
            master = self.components[comp][0]
            if master.startswith("ICG"):
                gated = True
                net = self.pin_net.get((comp, "CLK"))
            elif self.through(comp):
                net = self.pin_net.get((comp, "A"))
            else:
                return None, gated
        return None, gated

    def next_in_chain(self, net):
        """Scan inputs and scan outputs that a net reaches, through buffers and inverters."""
        flops, ports, todo, done = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in done or current is None:
                continue
            done.add(current)
            for comp, pin in self.design["nets"].get(current, []):
                if comp == "PIN":
                    if pin.startswith("scan_out"):
                        ports.append(pin)
                elif pin == "SI":
                    flops.append(comp)
                elif pin == "A" and self.through(comp):
                    todo.append(self.pin_net.get((comp, "Y")))
        return flops, ports

    def check(self, checks):
        """Every flop on a chain, the chains whole, each on its own clock, the clk chains balanced."""
        lengths = self.lengths
        core_lengths = [lengths[i] for i in range(15)]
        checks.check("scan flops", not self.plain and not self.missing and self.flops,
                     f"{len(self.flops)} scan flops, {len(self.plain)} plain flops, {len(self.missing)} on no chain")
        checks.check("scan chains", not self.faults and all(lengths[i] for i in range(16)),
                     f"16 chains from scan_in to scan_out; faults: {self.faults[:3]}")
        checks.check("chain clocks", not self.mixed, f"chains 0-14 on clk, 15 on hclk; wrong: {self.mixed}")
        checks.check("chain lengths", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                     f"clk chains {min(core_lengths)} to {max(core_lengths)} flops, hclk chain {lengths[15]}")

        # Spare flops, only in a layout that has them
        spares = [flop for flop in self.flops if SPARE_NAME.fullmatch(flop)]
        if not spares:
            return
        where = {flop: index for index, chain in self.chains.items() for flop in chain}
        wrong = [f"{flop} on {'no chain' if flop not in where else f'chain {where[flop]}'} with clock {self.clocks[flop]}"
                 for flop in spares
                 if flop not in where or self.clocks[flop] not in ("clk", "hclk")
                 or self.clocks[flop] != self.clock_name(where[flop])]
        by_clock = {clock: sum(self.clocks[flop] == clock for flop in spares) for clock in ("clk", "hclk")}
        checks.check("spare flops", not wrong,
                     f"{len(spares)} spare flops ({by_clock['clk']} clk, {by_clock['hclk']} hclk, "
                     f"{sum(flop in self.gated for flop in spares)} gated), each on a chain of its own clock; "
                     f"wrong: {wrong[:3]}")


# Spare cell names (spare_cNN_<kind>_<k>, spare_cNN_tie, spare_cNN_flop)
SPARE_NAME = re.compile(r"spare_(c\d+)_(?:(tie|flop)|([a-z0-9]+)_\d+)")
SPARE_KINDS = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "hold")


class Spares:
    """The spare cells by cluster, each flop's clock from the netlist, and which cells an ECO has used.

    A logic spare is free while each of its inputs is on its cluster's tie net
    and its output drives nothing. A spare flop is free while its D is on the
    tie net. Pins that the DEF leaves off every net are not seen.
    """

    def __init__(self, design, pin_net, scan):
        self.kind = {}
        self.cluster = {}
        for name in design["components"]:
            match = SPARE_NAME.fullmatch(name)
            if match:
                self.cluster[name] = match.group(1)
                self.kind[name] = match.group(2) or match.group(3)
        self.clusters = {}
        for name, cluster in sorted(self.cluster.items()):
            self.clusters.setdefault(cluster, []).append(name)

        pins = {name: [] for name in self.kind}
        for net, members in design["nets"].items():
            for comp, pin in members:
                if comp in pins:
                    pins[comp].append((pin, net))
        self.tie_net = {cluster: pin_net.get((f"spare_{cluster}_tie", "L")) for cluster in self.clusters}

        self.used = set()
        for name, kind in self.kind.items():
            tie = self.tie_net[self.cluster[name]]
            if kind == "tie":
                continue
            if kind == "flop":
                free = tie is not None and pin_net.get((name, "D")) == tie
            else:
                inputs = [net for pin, net in pins[name] if pin not in OUTPUT_PINS]
                outputs = [net for pin, net in pins[name] if pin in OUTPUT_PINS]
                free = (tie is not None and inputs and all(net == tie for net in inputs)
                        and all(len(design["nets"][net]) == 1 for net in outputs))
            if not free:
                self.used.add(name)

        self.flops = sorted(name for name, kind in self.kind.items() if kind == "flop")
        self.logic = sorted(name for name, kind in self.kind.items() if kind not in ("flop", "tie"))
        self.clocks = {flop: scan.clock_trace(flop) for flop in self.flops}
