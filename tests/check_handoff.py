#!/usr/bin/env python3
"""Checks the hand-off views of the block against its final netlist and each other.

    python3 tests/check_handoff.py build/chest/handoff
"""

import os
import re
import sys

TOP = "chest"
VIEWS = ["chest.gds", "chest.lef", "chest_ss.lib", "chest_ff.lib", "chest.v", "chest.spef", "chest.sdc"]
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s", re.M)

# Point at which the clock-to-output delays are compared: an ideal clock edge
# and the load that the constraints put on every output
CLOCK_TRANSITION = 0.0
OUTPUT_LOAD = 5.0


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


# Liberty, read as nested groups with their simple and complex attributes
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)


def parse_liberty(path):
    words = tokens(open(path).read())
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            stack.pop()
            at += 1
            continue
        if word == ";":
            at += 1
            continue
        name = word
        at += 1
        if words[at] == ":":
            stack[-1].attrs[name] = words[at + 1].strip('"')
            at += 2
            continue
        if words[at] == "(":
            args = []
            at += 1
            while words[at] != ")":
                if words[at] != ",":
                    args.append(words[at].strip('"'))
                at += 1
            at += 1
            if at < len(words) and words[at] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
            continue
        raise ValueError(f"{path}: unexpected '{words[at]}' after '{name}'")
    return root.children[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


# A table's value at the comparison point, interpolated and held inside its axes
def table_value(table, templates):
    template = templates.get(table.args[0] if table.args else "scalar")
    variables = []
    axes = []
    for number in (1, 2, 3):
        key = f"index_{number}"
        if key in table.attrs:
            axes.append(numbers(table.attrs[key][0][0]))
        elif template and key in template["axes"]:
            axes.append(template["axes"][key])
        else:
            break
        variables.append(template["variables"].get(f"variable_{number}", "") if template else "")
    rows = [numbers(row) for row in table.attrs["values"][0]]
    point = []
    for variable in variables:
        if "transition" in variable:
            point.append(CLOCK_TRANSITION)
        elif "capacitance" in variable:
            point.append(OUTPUT_LOAD)
        else:
            return None
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0] if len(rows) == 1 else [row[0] for row in rows], point[0])
    if len(axes) == 2:
        column = [interpolate(axes[1], row, point[1]) for row in rows]
        return interpolate(axes[0], column, point[0])
    return None


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    at = min(max(at, axis[0]), axis[-1])
    for index in range(len(axis) - 1):
        if at <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (at - low) / (high - low) if high != low else 0.0
            return values[index] + share * (values[index + 1] - values[index])


def liberty_view(path):
    library = parse_liberty(path)
    unit = library.attrs.get("time_unit", "1ns")
    scale = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"{path}: time unit {unit}")
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = {
            "variables": {key: value for key, value in template.attrs.items() if key.startswith("variable_")},
            "axes": {key: numbers(value[0][0]) for key, value in template.attrs.items() if key.startswith("index_")},
        }
    buses = {}
    for bus_type in library.find("type"):
        low, high = sorted((int(bus_type.attrs["bit_from"]), int(bus_type.attrs["bit_to"])))
        buses[bus_type.args[0]] = range(low, high + 1)
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == TOP]
    if not cells:
        raise ValueError(f"{path}: no cell {TOP}")
    cell = cells[0]
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
        for bit in buses.get(bus.attrs.get("bus_type", ""), []):
            pins.setdefault(f"{bus.args[0]}[{bit}]", bus)
    return library.args[0], pins, templates, scale


# Late clock-to-output arcs of a pin: rising_edge groups from clk without the
# sdf_cond that marks the early ones
def clock_arcs(pin):
    return [timing for timing in pin.find("timing")
            if timing.attrs.get("related_pin") == "clk" and timing.attrs.get("timing_type") == "rising_edge"
            and "sdf_cond" not in timing.attrs]


def clock_to_output(pin, templates, scale):
    delays = []
    for timing in clock_arcs(pin):
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            value = table_value(table, templates)
            if value is not None:
                delays.append(value * scale)
    return max(delays) if delays else None


# The clock's edge rate must stay an axis of every clock-to-output table,
# starting at an ideal edge, so that the top's own clock transition sets the
# delay. A model written through a fixed clock driver has that transition
# folded in, and the driver's delay with it.
def follows_clock_transition(pin, templates):
    for timing in clock_arcs(pin):
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            template = templates.get(table.args[0] if table.args else "scalar")
            if not template:
                return False
            axis = [key[-1] for key, value in template["variables"].items() if value == "input_net_transition"]
            if not axis:
                return False
            index = table.attrs.get(f"index_{axis[0]}")
            steps = numbers(index[0][0]) if index else template["axes"].get(f"index_{axis[0]}", [])
            rows = [numbers(row) for row in table.attrs["values"][0]]
            if axis[0] == "1":
                first, last = rows[0][0], rows[-1][0]
            else:
                first, last = rows[0][0], rows[0][-1]
            if len(steps) < 2 or abs(steps[0]) > 1e-9 or not last > first:
                return False
    return True


# Ports of the top module, bit by bit, with their direction
def netlist_ports(path):
    text = open(path).read()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {TOP}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                low, high = sorted(int(bit) for bit in width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports, body


# LEF pins of the block: their use and the layers of their shapes
def lef_pins(path):
    pins = {}
    macro = None
    found = False
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            found = found or macro == TOP
        elif macro == TOP and words[0] == "PIN":
            name = words[1]
            pins[name] = {"use": "SIGNAL", "layers": set()}
        elif name and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif name and words[0] == "LAYER":
            pins[name]["layers"].add(words[1])
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
    return found, pins


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    faults = []

    def fault(view, text):
        faults.append(f"FAIL {view}: {text}")

    # Every view present
    present = {}
    for view in VIEWS:
        path = os.path.join(folder, view)
        present[view] = os.path.isfile(path) and os.path.getsize(path) > 0
        if not present[view]:
            fault(view, "missing" if not os.path.exists(path) else "empty")

    # Netlist: the reference for every port
    ports = {}
    if present["chest.v"]:
        try:
            ports, body = netlist_ports(os.path.join(folder, "chest.v"))
        except (OSError, ValueError) as error:
            fault("chest.v", str(error))
        else:
            if not ports:
                fault("chest.v", f"module {TOP} has no ports")
            physical = len(PHYSICAL_CELLS.findall(body))
            if physical:
                fault("chest.v", f"{physical} fillers or taps in the netlist")

    # Abstract
    if present["chest.lef"]:
        found, pins = lef_pins(os.path.join(folder, "chest.lef"))
        if not found:
            fault("chest.lef", f"no macro {TOP}")
        for port in sorted(set(ports) - set(pins)):
            fault("chest.lef", f"no pin {port}")
        if ports:
            for port in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
                fault("chest.lef", f"pin {port} is no port of the netlist")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            pin = pins.get(supply)
            if not pin:
                fault("chest.lef", f"no supply pin {supply}")
            elif pin["use"] != use or not SUPPLY_LAYERS <= pin["layers"]:
                fault("chest.lef", f"{supply} is {pin['use']} on {sorted(pin['layers'])}, expected {use} on M8 and M9")
        high = sorted(port for port in pins if port not in ("VDD", "VSS") and not pins[port]["layers"] <= SIGNAL_LAYERS)
        if high:
            fault("chest.lef", f"{len(high)} signal pins above M7, first {high[0]} on {sorted(pins[high[0]]['layers'])}")

    # Timing models
    delays = {}
    for view in ("chest_ss.lib", "chest_ff.lib"):
        if not present[view]:
            continue
        try:
            name, pins, templates, scale = liberty_view(os.path.join(folder, view))
        except (OSError, ValueError, IndexError, KeyError) as error:
            fault(view, f"unreadable: {error}")
            continue
        for port in sorted(set(ports) - set(pins)):
            fault(view, f"no pin {port}")
        outputs = sorted(port for port, direction in ports.items() if port.startswith("est_") and direction == "output")
        missing = [port for port in outputs if port in pins and not clock_arcs(pins[port])]
        if missing:
            fault(view, f"{len(missing)} est_ outputs without a clock-to-output arc from clk, first {missing[0]}")
        driven = [port for port in outputs if port in pins and clock_arcs(pins[port])
                  and not follows_clock_transition(pins[port], templates)]
        if driven:
            fault(view, f"clock-to-output of {len(driven)} est_ outputs does not follow the clock pin's transition "
                        f"from an ideal edge, as with a clock driver folded in, first {driven[0]}")
        delays[view] = {port: clock_to_output(pins[port], templates, scale)
                        for port in outputs if port in pins and clock_arcs(pins[port])}

    # Corners: the slow model must be slower on every estimate output
    if len(delays) == 2:
        slow, fast = delays["chest_ss.lib"], delays["chest_ff.lib"]
        common = sorted(set(slow) & set(fast))
        same = [port for port in common if slow[port] is None or fast[port] is None or slow[port] <= fast[port]]
        if same:
            port = same[0]
            fault("chest_ff.lib", f"clock-to-output of {len(same)} est_ outputs not below the slow model's, "
                                  f"as from one corner (first {port}: SS {slow[port] or 0:.1f} ps, "
                                  f"FF {fast[port] or 0:.1f} ps)")
        elif common:
            port = "est_data[0]" if "est_data[0]" in common else common[0]
            print(f"clock-to-output of {port} at {OUTPUT_LOAD:g} fF: SS {slow[port]:.1f} ps, FF {fast[port]:.1f} ps")

    # Parasitics, constraints and layout
    if present["chest.spef"]:
        with open(os.path.join(folder, "chest.spef")) as stream:
            head = stream.read(4096)
        if not re.search(rf'^\*DESIGN\s+"?{TOP}"?\s*$', head, re.M):
            fault("chest.spef", f"no *DESIGN {TOP} in the header")
    if present["chest.sdc"]:
        text = open(os.path.join(folder, "chest.sdc")).read()
        for clock in ("clk", "hclk"):
            if not re.search(rf"^create_clock -name {clock}\b", text, re.M):
                fault("chest.sdc", f"no clock {clock}")
        if not re.search(r"^set_case_analysis 0 \[get_ports \{?scan_en\}?\]", text, re.M):
            fault("chest.sdc", "scan_en not held at 0 (mode func)")
    if present["chest.gds"]:
        with open(os.path.join(folder, "chest.gds"), "rb") as stream:
            if stream.read(4) != b"\x00\x06\x00\x02":
                fault("chest.gds", "no GDSII header record")

    for line in faults:
        print(line)
    print(f"handoff: {len(VIEWS)} views, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
