#!/usr/bin/env python3
"""Checks the hand-off views of the block against its final netlist, its outline and each other.

    python3 tests/check_handoff.py build/chest/handoff [--read build/chest/handoff_lef_read.txt]

--read names the router's report of the abstract as it read it back
(make handoff-lef-read).
"""

import argparse
import os
import re
import sys
import tempfile

from def_reader import settings

HERE = os.path.dirname(os.path.abspath(__file__))
TOP = "chest"
VIEWS = ["chest.gds", "chest.lef", "chest_ss.lib", "chest_ff.lib", "chest.v", "chest.spef", "chest.sdc"]
CORNERS = {"chest_ss.lib": "ss", "chest_ff.lib": "ff"}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
PHYSICAL_CELLS = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s", re.M)

# Outline from the level's settings: the bounding box's side and the inner
# corner of the L, in um, and how far along the notch edges the estimate pins
# reach
OUTLINE = settings()
DIE = OUTLINE["die_width"]
CORNER = OUTLINE["corner_x"]
EST_REACH = OUTLINE["est_reach"]
L_AREA = DIE * DIE - (DIE - CORNER) ** 2
L_CORNERS = {(0.0, 0.0), (DIE, 0.0), (DIE, CORNER), (CORNER, CORNER), (CORNER, DIE), (0.0, DIE)}
NEAR = 0.0005

# The kit's technology LEF, read by KLayout with the overlap layer added, as
# the chip's own must have it
KIT_TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
OVERLAP_LAYER = os.path.join(HERE, "cases", "overlap_layer.lef")

# Ports held by case analysis in mode func, which the models time as constants
CASE_HELD = {"scan_en", "scan_mode"}
RESETS = {"rst_n": "clk", "hrst_n": "hclk"}
CLOCKS = ("clk", "hclk")

# Point at which the clock-to-output delays are compared: an ideal clock edge
# and the load that the constraints put on every output
CLOCK_TRANSITION = 0.0
OUTPUT_LOAD = 5.0


def port_clock(port):
    if port.startswith("ahb_") or port in ("scan_in[15]", "scan_out[15]", "hrst_n"):
        return "hclk"
    return "clk"


# Edge and layer of each signal pin (floorplan document, pins)
def pin_place(port):
    if port.startswith("pil_"):
        return "west", "M4"
    match = re.fullmatch(r"est_data\[(\d+)\]", port)
    if match and int(match.group(1)) >= 64:
        return "notch west", "M4"
    if port.startswith("est_"):
        return "notch south", "M5"
    return "south", "M5"


def on_edge(edge, rect):
    x0, y0, x1, y1 = rect
    if edge == "west":
        return abs(x0) < NEAR
    if edge == "south":
        return abs(y0) < NEAR
    if edge == "notch west":
        return abs(x1 - CORNER) < NEAR and y0 > CORNER - NEAR and y1 < CORNER + EST_REACH + NEAR
    if edge == "notch south":
        return abs(y1 - CORNER) < NEAR and x0 > CORNER - NEAR and x1 < CORNER + EST_REACH + NEAR
    return False


# Outline: rectangles against the L
def in_notch(rect):
    x0, y0, x1, y1 = rect
    return x1 > CORNER + NEAR and y1 > CORNER + NEAR and x0 < DIE - NEAR and y0 < DIE - NEAR


def union_area(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for low, high in zip(ys, ys[1:]):
            if any(r[0] <= left and right <= r[2] and r[1] <= low and high <= r[3] for r in rects):
                area += (right - left) * (high - low)
    return area


def polygon_area(points):
    twice = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return abs(twice) / 2


# Why a set of rectangles or polygons is not the L, or None
def outline_fault(shapes):
    rects = []
    for kind, values in shapes:
        points = list(zip(values[0::2], values[1::2]))
        if kind == "POLYGON":
            if {(round(x, 4), round(y, 4)) for x, y in points} != L_CORNERS or len(points) != 6:
                return f"polygon {values} is not the L"
            if abs(polygon_area(points) - L_AREA) > 1e-3:
                return f"polygon of {polygon_area(points):.3f} um2, the L has {L_AREA:.3f}"
            continue
        rects.append(values)
    if not rects:
        return None
    outside = [rect for rect in rects if in_notch(rect) or min(rect) < -NEAR or max(rect) > DIE + NEAR]
    if outside:
        return f"{len(outside)} rectangles outside the L, first {outside[0]}"
    area = union_area(rects)
    if abs(area - L_AREA) > 1e-3:
        return f"rectangles cover {area:.3f} um2 of the L's {L_AREA:.3f}"
    return None


# LEF: the macros with their size, class, pins and obstructions
def lef_shapes(words, at):
    shapes = []
    layer = None
    while words[at] != "END":
        word = words[at]
        end = words.index(";", at)
        if word == "LAYER":
            layer = words[at + 1]
        elif word in ("RECT", "POLYGON"):
            values = [float(value) for value in words[at + 1:end] if re.fullmatch(r"-?[\d.]+", value)]
            shapes.append((layer, word, values))
        at = end + 1
    return shapes, at + 1


def parse_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    words = re.findall(r"[^\s;]+|;", text)
    macros = {}
    at = 0
    while at < len(words):
        if words[at] != "MACRO":
            at += 1
            continue
        name = words[at + 1]
        macro = {"size": None, "class": None, "foreign": None, "pins": {}, "obs": [], "statements": []}
        macros[name] = macro
        at += 2
        while not (words[at] == "END" and words[at + 1] == name):
            word = words[at]
            if word == "PIN":
                pin_name = words[at + 1]
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][pin_name] = pin
                at += 2
                while not (words[at] == "END" and words[at + 1] == pin_name):
                    if words[at] == "PORT":
                        shapes, at = lef_shapes(words, at + 1)
                        pin["shapes"] += shapes
                        continue
                    end = words.index(";", at)
                    if words[at] in ("USE", "DIRECTION"):
                        pin[words[at].lower()] = words[at + 1]
                    at = end + 1
                at += 2
            elif word == "OBS":
                macro["obs"], at = lef_shapes(words, at + 1)
            else:
                end = words.index(";", at)
                macro["statements"].append(" ".join(words[at:end]))
                if word == "SIZE":
                    macro["size"] = (float(words[at + 1]), float(words[at + 3]))
                elif word in ("CLASS", "FOREIGN"):
                    macro[word.lower()] = words[at + 1]
                at = end + 1
        at += 2
    return macros


def rect_of(kind, values):
    if kind == "RECT":
        return tuple(values)
    return (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))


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
        raise ValueError(f"time unit {unit}")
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
    cell = cells[0] if cells else None
    pins = {}
    for pin in cell.find("pin") if cell else []:
        pins[pin.args[0]] = pin
    for bus in cell.find("bus") if cell else []:
        for pin in bus.find("pin"):
            pins[pin.args[0]] = pin
        for bit in buses.get(bus.attrs.get("bus_type", ""), []):
            pins.setdefault(f"{bus.args[0]}[{bit}]", bus)
    return {"name": library.args[0] if library.args else "", "cell": cell, "pins": pins,
            "templates": templates, "scale": scale}


def arcs(pin, clock, kind):
    return [timing for timing in pin.find("timing")
            if timing.attrs.get("related_pin") == clock and timing.attrs.get("timing_type") == kind
            and "sdf_cond" not in timing.attrs]


# Late clock-to-output arcs of a pin: rising_edge groups from its clock without
# the sdf_cond that marks the early ones
def clock_arcs(pin, clock="clk"):
    return arcs(pin, clock, "rising_edge")


def largest(groups, names, model):
    values = []
    for timing in groups:
        for name in names:
            for table in timing.find(name):
                value = table_value(table, model["templates"])
                if value is not None:
                    values.append(value * model["scale"])
    return max(values) if values else None


def clock_to_output(pin, model):
    return largest(clock_arcs(pin), ("cell_rise", "cell_fall"), model)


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


# Netlist: ports of the top module with their direction, the nets that some
# pin reads or drives, and the outputs that a tie cell drives through buffers
def parse_netlist(path):
    text = open(path).read()
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        raise ValueError(f"no module {TOP}")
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
    connected = set()
    drivers = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+\S+\s*\((.*?)\);", body, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            connected.add(net)
            if pin in ("Y", "L", "H"):
                drivers[net] = (cell, dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections)).get("A"))
    constant = set()
    for port, direction in ports.items():
        net = port
        for _ in range(4):
            cell, source = drivers.get(net, ("", None))
            if cell.startswith("TIE"):
                constant.add(port)
                break
            if not re.match(r"(BUF|HB|INV)", cell) or source is None:
                break
            net = source
    return ports, body, connected, constant


# GDS: structures defined and referenced, record by record
def gds_structures(path):
    with open(path, "rb") as stream:
        data = stream.read()
    if data[:4] != b"\x00\x06\x00\x02":
        raise ValueError("no GDSII header record")
    defined, referenced = set(), set()
    at = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        kind = data[at + 2]
        if length < 4:
            raise ValueError(f"record of {length} bytes at byte {at}")
        if kind in (0x06, 0x12):
            name = data[at + 4:at + length].rstrip(b"\0").decode("ascii", "replace")
            (defined if kind == 0x06 else referenced).add(name)
        elif kind == 0x04:
            return defined, referenced
        at += length
    raise ValueError("no end of library record")


# The abstract as KLayout reads it with the overlap layer declared: the
# outline of the macro's cell
def klayout_outline(path):
    import klayout.db as db

    kit = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_TECH_LEF)
    with open(kit) as stream:
        tech = stream.read()
    at = tech.find("\nVIA ")
    if at < 0:
        raise ValueError(f"no via in {kit}")
    with open(OVERLAP_LAYER) as stream:
        overlap = stream.read()
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "tech.lef")
        with open(copy, "w") as stream:
            stream.write(tech[:at + 1] + overlap + tech[at + 1:])
        layout = db.Layout()
        options = db.LoadLayoutOptions()
        options.lefdef_config.lef_files = [copy]
        layout.read(os.path.abspath(path), options)
    cell = layout.cell(TOP)
    if cell is None:
        raise ValueError(f"no cell {TOP}")
    shapes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            for shape in cell.shapes(index).each():
                polygon = shape.polygon
                shapes.append(("POLYGON", [value * layout.dbu for point in polygon.each_point_hull()
                                          for value in (point.x, point.y)]))
    return shapes


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--read", help="the router's report of the abstract read back")
    args = parser.parse_args()
    folder = args.folder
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
    ports, connected, constant = {}, set(), set()
    if present["chest.v"]:
        try:
            ports, body, connected, constant = parse_netlist(os.path.join(folder, "chest.v"))
        except (OSError, ValueError) as error:
            fault("chest.v", str(error))
        else:
            if not ports:
                fault("chest.v", f"module {TOP} has no ports")
            physical = len(PHYSICAL_CELLS.findall(body))
            if physical:
                fault("chest.v", f"{physical} fillers or taps in the netlist")
    unread = sorted(port for port, direction in ports.items() if direction == "input" and port not in connected)
    if ports:
        print(f"chest.v: {len(ports)} ports, unread inputs {', '.join(unread) or 'none'}, "
              f"constant outputs {', '.join(sorted(constant)) or 'none'}")

    # Abstract: macro, outline, obstructions, pins by edge and layer
    if present["chest.lef"]:
        macro = parse_lef(os.path.join(folder, "chest.lef")).get(TOP)
        if not macro:
            fault("chest.lef", f"no macro {TOP}")
        else:
            if macro["class"] != "BLOCK" or macro["foreign"] != TOP:
                fault("chest.lef", f"class {macro['class']}, foreign {macro['foreign']}, expected BLOCK and {TOP}")
            if macro["size"] != (DIE, DIE):
                fault("chest.lef", f"size {macro['size']}, expected the bounding box {DIE:g} by {DIE:g}")
            overlap = [(kind, values) for layer, kind, values in macro["obs"] if layer == "OVERLAP"]
            if not overlap:
                fault("chest.lef", "no outline on the OVERLAP layer, so the chip reads a rectangle")
            elif outline_fault(overlap):
                fault("chest.lef", f"outline on OVERLAP: {outline_fault(overlap)}")
            intruding = {}
            for layer, kind, values in macro["obs"]:
                if layer != "OVERLAP" and in_notch(rect_of(kind, values)):
                    intruding[layer] = intruding.get(layer, 0) + 1
            if intruding:
                fault("chest.lef", f"obstructions reach into the notch on {', '.join(sorted(intruding))} "
                                   f"({sum(intruding.values())} shapes)")

            pins = macro["pins"]
            for port in sorted(set(ports) - set(pins)):
                fault("chest.lef", f"no pin {port}")
            if ports:
                for port in sorted(set(pins) - set(ports) - {"VDD", "VSS"}):
                    fault("chest.lef", f"pin {port} is no port of the netlist")
            for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
                pin = pins.get(supply)
                layers = {layer for layer, _, _ in pin["shapes"]} if pin else set()
                if not pin:
                    fault("chest.lef", f"no supply pin {supply}")
                elif pin["use"] != use or layers != SUPPLY_LAYERS:
                    fault("chest.lef", f"{supply} is {pin['use']} on {sorted(layers)}, expected {use} on M8 and M9")
            misplaced = []
            for name, pin in sorted(pins.items()):
                if any(in_notch(rect_of(kind, values)) for _, kind, values in pin["shapes"]):
                    fault("chest.lef", f"pin {name} reaches into the notch")
                if name in ("VDD", "VSS"):
                    continue
                edge, layer = pin_place(name)
                if not any(shape_layer == layer and on_edge(edge, rect_of(kind, values))
                           for shape_layer, kind, values in pin["shapes"]):
                    found = [(shape_layer, rect_of(kind, values)) for shape_layer, kind, values in pin["shapes"]]
                    misplaced.append(f"{name} on {found}, expected the {edge} edge on {layer}")
            if misplaced:
                fault("chest.lef", f"{len(misplaced)} pins off their edge or layer, first {misplaced[0]}")
            notch_pins = sum(1 for name in pins if name != "VDD" and pin_place(name)[0].startswith("notch"))
            if not misplaced and overlap and not outline_fault(overlap):
                print(f"chest.lef: the L on OVERLAP ({L_AREA:,.2f} um2), {len(pins)} pins, "
                      f"{notch_pins} of them on the notch edges within {EST_REACH:g} um of the inner corner")

        # The same abstract as KLayout reads it
        try:
            outline = klayout_outline(os.path.join(folder, "chest.lef"))
        except ImportError:
            fault("chest.lef", "KLayout's Python module is missing, so its reading is not checked")
        except (OSError, ValueError, RuntimeError) as error:
            fault("chest.lef", f"KLayout could not read it: {error}")
        else:
            if not outline or outline_fault(outline):
                fault("chest.lef", f"KLayout reads the outline as {outline}, not the L")
            else:
                print("chest.lef: KLayout reads the L as the outline")

    # The same abstract as the router read it
    if args.read:
        try:
            lines = [line.split() for line in open(args.read)]
        except OSError as error:
            fault("chest.lef", f"no report of the router's reading: {error}")
        else:
            macro = [line for line in lines if line[:1] == ["macro"]]
            boxes = [("RECT", [int(value) / 1000 for value in line[1:5]]) for line in lines if line[:1] == ["overlap"]]
            size = (DIE * 1000, DIE * 1000)
            if not macro or macro[0][1] != TOP or tuple(float(value) for value in macro[0][2:4]) != size:
                fault("chest.lef", f"the router read the macro as {macro[:1]}, not {TOP} of {DIE:g} by {DIE:g} um")
            elif not boxes or outline_fault(boxes):
                fault("chest.lef", f"the router read the overlap layer as {boxes}, not the L")
            else:
                print(f"chest.lef: the router reads the L as {len(boxes)} rectangles on the overlap layer")

    # Timing models
    models = {}
    for view, corner in CORNERS.items():
        if not present[view]:
            continue
        try:
            model = liberty_view(os.path.join(folder, view))
        except (OSError, ValueError, IndexError, KeyError) as error:
            fault(view, f"unreadable: {error}")
            continue
        if model["name"] != f"{TOP}_{corner}":
            fault(view, f"library {model['name']}, expected {TOP}_{corner}")
        cell = model["cell"]
        if cell is None:
            fault(view, f"no cell {TOP}")
            continue
        models[view] = model
        pins = model["pins"]

        area = float(cell.attrs.get("area", "nan"))
        if not abs(area - L_AREA) < 0.01:
            fault(view, f"area {area} um2, expected the L's {L_AREA:.2f}")
        supplies = {group.args[0]: group.attrs.get("pg_type") for group in cell.find("pg_pin")}
        for supply, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if supplies.get(supply) != kind:
                fault(view, f"no power pin {supply} of type {kind}")

        periods = {}
        for clock in CLOCKS:
            pin = pins.get(clock)
            if pin is None or pin.attrs.get("clock") != "true":
                fault(view, f"{clock} is no clock pin")
                continue
            period = largest(arcs(pin, clock, "minimum_period"), ("rise_constraint",), model)
            if period is None:
                fault(view, f"no minimum period on {clock}")
            periods[clock] = period
        model["periods"] = periods

        for port in sorted(set(ports) - set(pins)):
            fault(view, f"no pin {port}")

        # Every read input checked against its clock: setup and hold, and
        # setup alone on the resets, whose hold is false in the constraints
        missing = {}
        for port, direction in sorted(ports.items()):
            if port not in pins or port in CLOCKS or port in CASE_HELD:
                continue
            pin = pins[port]
            if direction == "input":
                if port in unread:
                    continue
                clock = RESETS.get(port, port_clock(port))
                kinds = ("setup_rising",) if port in RESETS else ("setup_rising", "hold_rising")
                for kind in kinds:
                    if not arcs(pin, clock, kind):
                        missing.setdefault((kind, clock, port.split("_")[0]), []).append(port)
            elif port not in constant and not clock_arcs(pin, port_clock(port)):
                missing.setdefault(("clock-to-output", port_clock(port), port.split("_")[0]), []).append(port)
        for (kind, clock, group), names in sorted(missing.items()):
            fault(view, f"{len(names)} {group}_ ports without a {kind} arc against {clock}, first {names[0]}")

        holds = {}
        for port in sorted(ports):
            if port.startswith("ahb_") and ports[port] == "input" and port not in unread and port in pins:
                value = largest(arcs(pins[port], "hclk", "hold_rising"), ("rise_constraint", "fall_constraint"), model)
                if value is not None:
                    holds[port] = value
        model["holds"] = holds
        if holds:
            worst = max(holds, key=holds.get)
            print(f"{view}: minimum period clk {periods.get('clk') or 0:.1f} ps, hclk {periods.get('hclk') or 0:.1f} ps; "
                  f"hold at {len(holds)} AHB inputs up to {holds[worst]:.1f} ps ({worst}) at ideal edges")

        outputs = sorted(port for port, direction in ports.items() if port.startswith("est_") and direction == "output")
        driven = [port for port in outputs if port in pins and clock_arcs(pins[port])
                  and not follows_clock_transition(pins[port], model["templates"])]
        if driven:
            fault(view, f"clock-to-output of {len(driven)} est_ outputs does not follow the clock pin's transition "
                        f"from an ideal edge, as with a clock driver folded in, first {driven[0]}")
        model["delays"] = {port: clock_to_output(pins[port], model)
                           for port in outputs if port in pins and clock_arcs(pins[port])}

    # Corners: the slow model must be slower on every estimate output, each
    # model must carry its own corner's minimum periods, and the hold
    # requirements must differ
    if len(models) == 2:
        slow, fast = models["chest_ss.lib"], models["chest_ff.lib"]
        common = sorted(set(slow["delays"]) & set(fast["delays"]))
        same = [port for port in common if slow["delays"][port] is None or fast["delays"][port] is None
                or slow["delays"][port] <= fast["delays"][port]]
        if same:
            port = same[0]
            fault("chest_ff.lib", f"clock-to-output of {len(same)} est_ outputs not below the slow model's, "
                                  f"as from one corner (first {port}: SS {slow['delays'][port] or 0:.1f} ps, "
                                  f"FF {fast['delays'][port] or 0:.1f} ps)")
        elif common:
            port = "est_data[0]" if "est_data[0]" in common else common[0]
            print(f"clock-to-output of {port} at {OUTPUT_LOAD:g} fF: SS {slow['delays'][port]:.1f} ps, "
                  f"FF {fast['delays'][port]:.1f} ps")
        for clock in CLOCKS:
            low, high = fast["periods"].get(clock), slow["periods"].get(clock)
            if low is not None and high is not None and not low < high:
                fault("chest_ff.lib", f"minimum period of {clock} {low:.1f} ps, not below the slow model's {high:.1f} ps")
        if slow["holds"] and slow["holds"] == fast["holds"]:
            fault("chest_ff.lib", "hold requirements at the AHB inputs equal the slow model's")

    # Parasitics, constraints and layout
    if present["chest.spef"]:
        with open(os.path.join(folder, "chest.spef")) as stream:
            head = stream.read(4096)
        if not re.search(rf'^\*DESIGN\s+"?{TOP}"?\s*$', head, re.M):
            fault("chest.spef", f"no *DESIGN {TOP} in the header")
    if present["chest.sdc"]:
        text = open(os.path.join(folder, "chest.sdc")).read()
        if not re.search(rf"^current_design {TOP}\s*$", text, re.M):
            fault("chest.sdc", f"no current_design {TOP}")
        for clock in CLOCKS:
            if not re.search(rf"^create_clock -name {clock}\b", text, re.M):
                fault("chest.sdc", f"no clock {clock}")
        if not re.search(r"^set_case_analysis 0 \[get_ports \{?scan_en\}?\]", text, re.M):
            fault("chest.sdc", "scan_en not held at 0 (mode func)")
    if present["chest.gds"]:
        try:
            defined, referenced = gds_structures(os.path.join(folder, "chest.gds"))
        except (OSError, ValueError) as error:
            fault("chest.gds", str(error))
        else:
            tops = sorted(defined - referenced)
            if tops != [TOP]:
                fault("chest.gds", f"top cell {', '.join(tops) or 'none'}, expected {TOP} alone")
            else:
                print(f"chest.gds: top cell {TOP} over {len(defined) - 1} other structures")

    for line in faults:
        print(line)
    print(f"handoff: {len(VIEWS)} views, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
