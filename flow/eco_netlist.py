#!/usr/bin/env python3
"""Functional ECO: what a patched netlist changes in a routed block.

The base and the patched synthesized netlists are simulated side by side on
random words, with each register's stored value, each input port and each
SRAM output bit as a shared variable. A register whose next state differs,
an output port whose value differs, and a register that only the patched
netlist has is an endpoint of the change. The patched netlist's cones behind
those endpoints, down to registers and ports, are written as a Tcl change
list for flow/eco_noise.tcl. Synthesis restructures far more than the RTL
changed, so the cones are compared by function and not by structure; a
random simulation can only miss a change, which the equivalence checks of
the final netlist then find.
"""

import argparse
import glob
import gzip
import hashlib
import os
import re
from collections import defaultdict

WORDS = 16384
MASK = (1 << WORDS) - 1
OUTPUT_PINS = {"Y", "QN", "SN", "CON", "GCLK", "rd_out", "L", "H"}


def is_flop(master):
    return master.startswith("DFFHQN") or master.startswith("SDFH")


def is_gate(master):
    return master.startswith("ICG")


def is_macro(master):
    return master.startswith("fakeram")


def register_name(cell):
    # the synthesized name carries the flop type after '$', which may differ
    # between two runs for one RTL register
    return cell.split("$")[0].lstrip("\\")


def db_name(cell):
    """An instance name as the layout database holds it."""
    return cell.lstrip("\\").replace("[", "\\[").replace("]", "\\]")


def random_word(name):
    digest = hashlib.sha256(name.encode()).digest()
    word = 0
    while word.bit_length() < WORDS:
        word = (word << 256) | int.from_bytes(digest, "big")
        digest = hashlib.sha256(digest).digest()
    return word & MASK


def cell_functions(libraries):
    """Output pin functions of the kit's cells, as Python expressions."""
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, cell, "eval")
    return functions


def bus_bits(declaration):
    match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
    if not match:
        return [declaration.strip()]
    high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path, functions):
        self.functions = functions
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.cells = {}
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            head = statement.split(" ", 1)[0]
            if head in ("input", "output"):
                bits = bus_bits(statement.split(" ", 1)[1])
                (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head in ("", "wire", "module", "endmodule"):
                continue
            match = re.match(r"(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if not match:
                continue
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
                net = net.replace(" ", "")
                if net.startswith("{"):
                    bits = net.strip("{}").split(",")
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells[name] = (master, pins)

        self.driver = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        self.flops = {}
        for name, (master, pins) in self.cells.items():
            if is_flop(master):
                self.flops[register_name(name)] = name
        self.values = {}

    def value(self, net):
        """The net's value on the random words, computed on demand."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = None
            pending = []
            if re.fullmatch(r"1'[bh]0", current):
                result = 0
            elif re.fullmatch(r"1'[bh]1", current):
                result = MASK
            elif current not in self.driver:
                result = random_word("undriven " + current)
            elif self.driver[current][0] == "port":
                result = random_word("port " + current)
            else:
                name, pin = self.driver[current]
                master, pins = self.cells[name]
                if is_flop(master):
                    result = ~random_word("reg " + register_name(name)) & MASK
                elif is_macro(master):
                    result = random_word(f"sram {name} {pin}")
                elif is_gate(master):
                    result = random_word("gate " + current)
                elif master.startswith("TIELO"):
                    result = 0
                elif master.startswith("TIEHI"):
                    result = MASK
                else:
                    inputs = {p: n for p, n in pins.items() if p not in OUTPUT_PINS}
                    pending = [n for n in inputs.values() if n not in self.values]
                    if not pending:
                        scope = {p: self.values[n] for p, n in inputs.items()}
                        result = eval(self.functions[master][pin], {}, scope) & MASK
            if result is not None:
                self.values[current] = result
                stack.pop()
            else:
                stack.extend(pending)
        return self.values[net]

    def gate_of(self, flop):
        master, pins = self.cells[flop]
        source = self.driver.get(pins.get("CLK"))
        if source and source[0] != "port" and is_gate(self.cells[source[0]][0]):
            return source[0]
        return None

    def enable(self, flop):
        """The enable of a register's clock gate, all ones for an ungated one."""
        gate = self.gate_of(flop)
        if gate is None:
            return MASK
        return self.value(self.cells[gate][1]["ENA"])

    def next_state(self, register):
        """A register's next state, with its clock gate's enable folded in."""
        flop = self.flops[register]
        data = self.value(self.cells[flop][1]["D"])
        enable = self.enable(flop)
        held = random_word("reg " + register)
        return (enable & data) | (~enable & held & MASK)

    def clock_root(self, flop):
        """The clock port behind a register, through its gate."""
        net = self.cells[flop][1]["CLK"]
        gate = self.gate_of(flop)
        if gate is not None:
            net = self.cells[gate][1]["CLK"]
        return net

    def cone(self, net, cells):
        """Combinational cells behind a net, up to registers, gates, SRAMs and ports."""
        stack = [net]
        while stack:
            source = self.driver.get(stack.pop())
            if source is None or source[0] == "port":
                continue
            name = source[0]
            master, pins = self.cells[name]
            if is_flop(master) or is_gate(master) or is_macro(master) or name in cells:
                continue
            cells.add(name)
            stack.extend(n for p, n in pins.items() if p not in OUTPUT_PINS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("changes", help="Tcl change list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = []
    for group in ("AO", "OA", "SIMPLE", "INVBUF"):
        libraries += sorted(glob.glob(f"{kit}/asap7sc7p5t_{group}_*VT_SS_nldm_*.lib*"))
    functions = cell_functions(libraries)

    base = Netlist(args.base, functions)
    patched = Netlist(args.patched, functions)

    # Endpoints of the change
    new_registers = sorted(set(patched.flops) - set(base.flops))
    lost_registers = sorted(set(base.flops) - set(patched.flops))
    changed_registers = []
    for register in sorted(set(patched.flops) & set(base.flops)):
        if base.next_state(register) != patched.next_state(register):
            changed_registers.append(register)
    changed_outputs = [port for port in patched.outputs
                       if port in base.outputs and base.value(port) != patched.value(port)]
    changed_srams = []
    for name, (master, pins) in patched.cells.items():
        if is_macro(master):
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and not pin.startswith("rd_out") and pin != "clk":
                    if base.value(base.cells[name][1][pin]) != patched.value(net):
                        changed_srams.append((name, pin))
    if lost_registers or changed_srams:
        raise SystemExit(f"eco_netlist: the patch removes registers {lost_registers[:5]} or changes "
                         f"SRAM inputs {changed_srams[:5]}, which this ECO does not handle")

    # Clock gates of the new registers: a gate that also clocks base
    # registers is the base's, otherwise it comes in with its enable
    new_gates = {}
    joined = {}
    for register in new_registers:
        flop = patched.flops[register]
        gate = patched.gate_of(flop)
        if gate is None:
            continue
        neighbours = sorted(register_name(cell) for cell, pin in patched.loads[patched.cells[gate][1]["GCLK"]]
                            if is_flop(patched.cells[cell][0]) and register_name(cell) in base.flops)
        if neighbours:
            base_flop = base.flops[neighbours[0]]
            if base.gate_of(base_flop) is None or base.enable(base_flop) != patched.enable(flop):
                raise SystemExit(f"eco_netlist: {register} joins a gate whose enable differs in the base")
            joined[register] = neighbours[0]
        else:
            new_gates[gate] = patched.cells[gate]

    # Cones behind every new or changed input
    cone_cells = set()
    for register in new_registers + changed_registers:
        patched.cone(patched.cells[patched.flops[register]][1]["D"], cone_cells)
    for gate in new_gates:
        patched.cone(patched.cells[gate][1]["ENA"], cone_cells)
    for port in changed_outputs:
        patched.cone(port, cone_cells)

    # Change list: nets are named by what drives them in the base, or are new
    names = {}
    for index, cell in enumerate(sorted(cone_cells | set(new_gates))):
        names[cell] = f"{args.prefix}{index}"
    new_flops = {patched.flops[r]: r for r in new_registers}

    def net_ref(net):
        if re.fullmatch(r"1'[bh]0", net):
            return "const 0"
        if re.fullmatch(r"1'[bh]1", net):
            return "const 1"
        source = patched.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_netlist: undriven net {net} in a cone")
        if source[0] == "port":
            return f"port {net}"
        name, pin = source
        master = patched.cells[name][0]
        if name in names:
            return f"new {names[name]}_{pin}"
        if name in new_flops:
            return f"new {{{db_name(name)}_QN}}"
        if is_flop(master):
            return f"reg {{{db_name(base.flops[register_name(name)])}}}"
        if master.startswith("TIELO"):
            return "const 0"
        if master.startswith("TIEHI"):
            return "const 1"
        raise SystemExit(f"eco_netlist: a cone reaches {name} ({master}), which has no place in the base")

    lines = ["# Written by flow/eco_netlist.py from", f"#   {args.base}", f"#   {args.patched}"]
    lines.append("set eco_cells {")
    for cell in sorted(names, key=lambda c: names[c]):
        master, pins = patched.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                connections.append(f"{pin} {{new {names[cell]}_{pin}}}")
            elif cell in new_gates and pin == "CLK":
                connections.append(f"{pin} {{clock {net}}}")
            elif cell in new_gates and pin == "SE":
                connections.append(f"{pin} {{port scan_en}}")
            else:
                connections.append(f"{pin} {{{net_ref(net)}}}")
        lines.append(f"  {{{names[cell]} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")

    lines.append("set eco_registers {")
    for register in new_registers:
        flop = patched.flops[register]
        master, pins = patched.cells[flop]
        gate = patched.gate_of(flop)
        if register in joined:
            clock = f"with {{{db_name(base.flops[joined[register]])}}}"
        elif gate is not None:
            clock = f"gate {names[gate]}_GCLK"
        else:
            clock = f"clock {pins['CLK']}"
        lines.append(f"  {{{{{db_name(flop)}}} {master} {{{net_ref(pins['D'])}}} {{{clock}}}}}")
    lines.append("}")

    lines.append("set eco_rewired {")
    for register in changed_registers:
        flop = patched.flops[register]
        base_flop = base.flops[register]
        if base.enable(base_flop) != patched.enable(flop):
            raise SystemExit(f"eco_netlist: the enable of {register} changes, which this ECO does not handle")
        lines.append(f"  {{D {{{db_name(base_flop)}}} {{{net_ref(patched.cells[flop][1]['D'])}}}}}")
    for port in changed_outputs:
        lines.append(f"  {{port {{{port}}} {{{net_ref(port) if port in patched.driver else ''}}}}}")
    lines.append("}")
    with open(args.changes, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as report:
        report.write(f"registers: base {len(base.flops)}, patched {len(patched.flops)}\n")
        report.write(f"new registers {len(new_registers)}, changed registers {len(changed_registers)}, "
                     f"changed outputs {len(changed_outputs)}\n")
        report.write(f"cone cells {len(cone_cells)}, new clock gates {len(new_gates)}, "
                     f"registers on base gates {len(joined)}\n")
        for register in new_registers:
            report.write(f"new register: {register} clock {patched.clock_root(patched.flops[register])}\n")
        for register in changed_registers:
            report.write(f"changed register: {register}\n")
        for port in changed_outputs:
            report.write(f"changed output: {port}\n")
    print(f"eco_netlist: {len(new_registers)} new and {len(changed_registers)} changed registers, "
          f"{len(changed_outputs)} changed outputs, {len(cone_cells)} cone cells, {len(new_gates)} new gates")


if __name__ == "__main__":
    main()
