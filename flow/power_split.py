#!/usr/bin/env python3
"""Workload power by unit and class, from the sign-off's per-instance table and the final DEF."""

import argparse
import collections
import re

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "CON", "SN", "rd_out"}

UNIT_NAMES = {
    "u_tpose": "transpose banks",
    "u_seq": "sequencer",
    "u_rf": "register file",
    "g_lane": "lanes",
    "u_pdp": "PDP",
    "u_interp": "interpolation",
    "u_twiddle": "twiddles",
    "u_ingress": "ingress",
    "u_egress": "egress",
    "u_ahb": "AHB slave",
    "u_cdc": "crossing",
}


def unit_of_name(name):
    head = name.replace("\\", "").split(".")[0]
    head = re.sub(r"\[.*$", "", head)
    if "." not in name.replace("\\", ""):
        return None
    return UNIT_NAMES.get(head, "top")


def read_nets(path):
    """Pins of every net: {net: [(instance, pin)]}."""
    nets = {}
    inside = False
    text = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                text.append(line)
    for statement in "".join(text).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("def_file")
    args = parser.parse_args()

    power = {}
    cells = {}
    with open(args.instances) as stream:
        next(stream)
        for line in stream:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            cells[name] = cell
            power[name] = (float(internal), float(switching), float(leakage), float(total))

    nets = read_nets(args.def_file)
    clock_driver = {}
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        drivers = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst in cells]
        if len(drivers) != 1:
            continue
        driver = drivers[0]
        for inst, pin in pins:
            if inst != driver and inst in cells:
                loads[driver].append(inst)
                if pin in ("CLK", "clk") or (pin == "A" and inst.startswith("clkbuf_")):
                    clock_driver[inst] = driver

    def is_clock_cell(inst):
        cell = cells.get(inst, "")
        return bool(GATE.match(cell)) or inst.startswith("clkbuf_")

    # Units below each clock cell, down to registers and macros
    memo = {}

    def sink_units(inst):
        if inst in memo:
            return memo[inst]
        memo[inst] = set()
        units = set()
        for load in loads.get(inst, []):
            if is_clock_cell(load):
                units |= sink_units(load)
            elif REGISTER.match(cells[load]) or MACRO.match(cells[load]):
                units.add(unit_of_name(load) or "top")
        memo[inst] = units
        return units

    # A cell that synthesis named without its unit belongs to the unit of the
    # named cells that it drives, the nearest ones found forward, by majority
    logic_memo = {}

    def driven_unit(inst):
        if inst in logic_memo:
            return logic_memo[inst]
        seen = {inst}
        frontier = [inst]
        found = collections.Counter()
        while frontier and not found and len(seen) < 2000:
            following = []
            for cell in frontier:
                for load in loads.get(cell, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = unit_of_name(load)
                    if unit:
                        found[unit] += 1
                    else:
                        following.append(load)
            frontier = following
        logic_memo[inst] = found.most_common(1)[0][0] if found else "ports"
        return logic_memo[inst]

    def unit_of(inst):
        unit = unit_of_name(inst)
        if unit:
            return unit
        if is_clock_cell(inst):
            units = sink_units(inst)
            return next(iter(units)) if len(units) == 1 else "clock trunk"
        return driven_unit(inst)

    def class_of(inst):
        cell = cells[inst]
        if MACRO.match(cell):
            return "macro"
        if is_clock_cell(inst):
            return "clock"
        if REGISTER.match(cell):
            return "register"
        return "logic"

    classes = ["macro", "register", "clock", "logic"]
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    ungated = collections.defaultdict(lambda: [0, 0.0])
    gated = collections.defaultdict(lambda: [0, 0.0])
    for inst, (internal, switching, leakage, total) in power.items():
        if PHYSICAL.match(cells[inst]):
            continue
        unit = unit_of(inst)
        kind = class_of(inst)
        table[unit][kind] += total * 1e3
        table[unit]["leakage"] += leakage * 1e3
        if kind == "register":
            driver = clock_driver.get(inst, "")
            while driver.startswith("clkbuf_"):
                driver = clock_driver.get(driver, "")
            entry = gated[unit] if GATE.match(cells.get(driver, "")) else ungated[unit]
            entry[0] += 1
            entry[1] += total * 1e3

    print("Power by unit and class, mW (leakage included in each class)")
    print(f"{'unit':<18}" + "".join(f"{c:>10}" for c in classes) + f"{'total':>10}{'leakage':>10}")
    totals = collections.defaultdict(float)
    for unit in sorted(table, key=lambda u: -sum(table[u][c] for c in classes)):
        row = table[unit]
        print(f"{unit:<18}" + "".join(f"{row[c]:10.3f}" for c in classes)
              + f"{sum(row[c] for c in classes):10.3f}{row['leakage']:10.3f}")
        for c in classes + ["leakage"]:
            totals[c] += row[c]
    print(f"{'all':<18}" + "".join(f"{totals[c]:10.3f}" for c in classes)
          + f"{sum(totals[c] for c in classes):10.3f}{totals['leakage']:10.3f}")

    print("\nRegisters behind a clock gate and straight on the tree, count and mW")
    print(f"{'unit':<18}{'gated':>8}{'mW':>9}{'ungated':>9}{'mW':>9}")
    for unit in sorted(set(gated) | set(ungated)):
        print(f"{unit:<18}{gated[unit][0]:8d}{gated[unit][1]:9.3f}{ungated[unit][0]:9d}{ungated[unit][1]:9.3f}")

    print("\nClock tree by branch, mW: buffers and gates whose sinks lie in one unit")
    branches = collections.defaultdict(lambda: [0, 0, 0.0])
    for inst in power:
        if is_clock_cell(inst):
            entry = branches[unit_of(inst)]
            entry[0 if GATE.match(cells[inst]) else 1] += 1
            entry[2] += power[inst][3] * 1e3
    print(f"{'branch':<18}{'gates':>7}{'buffers':>9}{'mW':>9}")
    for unit in sorted(branches, key=lambda u: -branches[u][2]):
        gates, buffers, milliwatts = branches[unit]
        print(f"{unit:<18}{gates:7d}{buffers:9d}{milliwatts:9.3f}")


if __name__ == "__main__":
    main()
