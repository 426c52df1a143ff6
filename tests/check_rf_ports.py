#!/usr/bin/env python3
"""Counts the register file's live read and write ports in a flat gate-level netlist.

    python3 tests/check_rf_ports.py build/chest/synth/synth.v [--instance u_rf]
"""

import argparse
import ast
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(HERE, "..", "rtl", "chest_pkg.sv")

MIN_READS = 6
MIN_WRITES = 5

# Output pins of the kit's cells and the SRAM macros, every other pin is an input
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}

# Scan pins carry no function, so a chain through a select flop does not make it used
SCAN_PINS = {"SE", "SI"}

ROWS = ("read_select", "read_bypass", "write_select", "write_data")

TOKEN = re.compile(r"""
    //[^\n]* | /\*.*?\*/
  | \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | \d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ]
  | \d+
  | \S
""", re.X | re.S)

CONSTANT = {"0": "'0", "1": "'1"}


class NetlistError(Exception):
    pass


def package_parameters(path):
    """Integer parameters of the package, evaluated in order."""
    with open(path) as stream:
        text = stream.read()
    values = {}
    for name, expression in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = expression.replace("$clog2", "clog2")
        try:
            values[name] = evaluate(ast.parse(expression.strip(), mode="eval").body, values)
        except (KeyError, ValueError, SyntaxError):
            continue
    return values


def evaluate(node, names):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.BinOp):
        left = evaluate(node.left, names)
        right = evaluate(node.right, names)
        operations = {ast.Add: left + right, ast.Sub: left - right, ast.Mult: left * right}
        if type(node.op) in operations:
            return operations[type(node.op)]
    if isinstance(node, ast.Call) and getattr(node.func, "id", "") == "clog2" and len(node.args) == 1:
        return max(0, math.ceil(math.log2(evaluate(node.args[0], names))))
    raise ValueError(ast.dump(node))


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.outputs = []
        self.cells = []
        self.assigns = []


class Parser:
    def __init__(self, text):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.at = 0

    def peek(self, ahead=0):
        index = self.at + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' (token {self.at})")
        self.at += 1
        return token

    def skip_attributes(self):
        while self.peek() == "(" and self.peek(1) == "*":
            while not (self.take() == "*" and self.peek() == ")"):
                pass
            self.take(")")

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = []
        while self.peek() is not None:
            self.skip_attributes()
            token = self.take()
            if token == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(name_of(self.take()))
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, ansi=True)
                else:
                    self.take()
            self.take(")")
        self.take(";")

        while True:
            self.skip_attributes()
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                self.assignments(module)
            elif token in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                self.instances(module)

    def declaration(self, module, ansi=False):
        kind = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = (msb, lsb)
        while True:
            name = name_of(self.take())
            if bits is not None:
                module.ranges[name] = bits
            if kind == "output":
                module.outputs.append(name)
            if self.peek() == "=":
                self.take()
                module.assigns.append((whole_bits(module, name), self.expression(module)))
            if self.peek() != ",":
                break
            self.take()
            if ansi and self.peek() in ("input", "output", "inout"):
                return
        if not ansi:
            self.take(";")

    def assignments(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instances(self, module):
        cell = name_of(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_balanced("(", ")")
        while True:
            name = name_of(self.take())
            if self.peek() == "[":
                raise NetlistError(f"instance array {name} is not read")
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take()
                    continue
                if self.peek() != ".":
                    raise NetlistError(f"{cell} {name}: connections by position are not read")
                self.take(".")
                pin = name_of(self.take())
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            module.cells.append((cell, name, pins))
            if self.take() == ";":
                return

    def expression(self, module):
        """The bits of a connection or assignment, most significant first."""
        token = self.take()
        if token == "{":
            if self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                part = self.expression(module)
                self.take("}")
                self.take("}")
                return part * count
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if "'" in token:
            return literal_bits(token)
        if token.isdigit():
            return literal_bits(f"32'd{token}")
        name = name_of(token)
        if self.peek() != "[":
            return whole_bits(module, name)
        self.take()
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return [f"{name}[{i}]" for i in span(high, low)]


def whole_bits(module, name):
    if name in module.ranges:
        return [f"{name}[{i}]" for i in span(*module.ranges[name])]
    return [name]


def name_of(token):
    return token[1:] if token.startswith("\\") else token


def span(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


def literal_bits(token):
    token = token.replace(" ", "").replace("_", "")
    if token.startswith("'") and len(token) == 2:
        return [CONSTANT.get(token[1], "'x")]
    size, rest = token.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:]
    width = int(size) if size else 32
    if any(c in "xXzZ?" for c in digits):
        return ["'x"] * width
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [CONSTANT[b] for b in format(value, "b").zfill(width)[-width:]]


def top_module(modules):
    if not modules:
        raise NetlistError("no module found")
    defined = {m.name for m in modules}
    used = {cell for m in modules for cell, _, _ in m.cells if cell in defined}
    if used:
        raise NetlistError(f"hierarchical netlist (instances of {sorted(used)[0]}), only flat netlists are read")
    if len(modules) > 1:
        raise NetlistError(f"{len(modules)} modules, expected one flat module")
    return modules[0]


# Connectivity

class Design:
    def __init__(self, module):
        self.module = module
        cells = list(module.cells)
        for number, (left, right) in enumerate(module.assigns):
            if len(left) != len(right):
                right = (["'0"] * len(left) + right)[-len(left):]
            for bit, (target, source) in enumerate(zip(left, right)):
                cells.append(("assign", f"assign {number} {bit}", {"A": [source], "Y": [target]}))
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for index, (_, _, pins) in enumerate(cells):
            for pin, bits in pins.items():
                for bit in bits:
                    if pin in OUTPUT_PINS:
                        self.driver[bit] = index
                    else:
                        self.loads.setdefault(bit, []).append((index, pin))
        self.constant = self.constant_nets()
        self.live = self.live_nets()

    def outputs(self, index):
        return [b for pin, bits in self.cells[index][2].items() if pin in OUTPUT_PINS for b in bits]

    def constant_nets(self):
        """Nets that hold one value in function mode: literals, tie cells and logic fed only by them."""
        ignored = OUTPUT_PINS | CLOCK_PINS | SCAN_PINS
        constant = {"'0", "'1", "'x"}
        waiting = []
        work = []
        for index, (_, _, pins) in enumerate(self.cells):
            inputs = sum(1 for pin, bits in pins.items() if pin not in ignored for b in bits if b not in constant)
            waiting.append(inputs)
            if inputs == 0:
                work += self.outputs(index)
        while work:
            net = work.pop()
            if net in constant:
                continue
            constant.add(net)
            for index, pin in self.loads.get(net, []):
                if pin in ignored:
                    continue
                waiting[index] -= 1
                if waiting[index] == 0:
                    work += self.outputs(index)
        return constant

    def live_nets(self):
        """Nets whose value reaches a register, clock gate, macro or output of the block."""
        live = set()
        work = [b for name in self.module.outputs for b in whole_bits(self.module, name)]
        for _, _, pins in self.cells:
            if CLOCK_PINS & set(pins):
                work += [b for pin, bits in pins.items() if pin not in OUTPUT_PINS | {"SI"} for b in bits]
        while work:
            net = work.pop()
            if net in live:
                continue
            live.add(net)
            if net not in self.driver:
                continue
            pins = self.cells[self.driver[net]][2]
            if CLOCK_PINS & set(pins):
                continue
            work += [b for pin, bits in pins.items() if pin not in OUTPUT_PINS for b in bits]
        return live

    def flop_state(self, pins):
        """'tied' when the D input is constant, 'driving' when an output reaches logic, else 'unused'."""
        if "D" not in pins or not [p for p in pins if p in ("Q", "QN")]:
            raise NetlistError(f"register without D and Q or QN: {sorted(pins)}")
        if all(b in self.constant for b in pins["D"]):
            return "tied"
        outputs = [b for pin in ("Q", "QN") for b in pins.get(pin, [])]
        return "driving" if any(b in self.live for b in outputs) else "unused"


# Register file

def register_file(design, instance, geometry):
    prefix = re.escape(instance + ".") if instance else ""
    row = re.compile(rf"^{prefix}({'|'.join(ROWS)})(?:_reg)?\[(\d+)\](?:\[(\d+)\])?(?:\$.*|_reg.*)?$")
    entry = re.compile(rf"^{prefix}g_entry\[(\d+)\]\.")
    width = {"read_select": geometry["RF_ENTRIES"], "read_bypass": geometry["RF_WRITES"],
             "write_select": geometry["RF_ENTRIES"], "write_data": 32}
    count = {"read_select": geometry["RF_READS"], "read_bypass": geometry["RF_READS"],
             "write_select": geometry["RF_WRITES"], "write_data": geometry["RF_WRITES"]}

    entries = set()
    flops = {kind: {} for kind in ROWS}
    for cell, name, pins in design.module.cells:
        found = entry.match(name)
        if found:
            entries.add(int(found.group(1)))
            continue
        found = row.match(name)
        if not found or not CLOCK_PINS & set(pins):
            continue
        kind = found.group(1)
        if found.group(3) is None:
            port, element = divmod(int(found.group(2)), width[kind])
        else:
            port, element = int(found.group(2)), int(found.group(3))
        if port >= count[kind] or element >= width[kind]:
            raise NetlistError(f"{name} lies outside {count[kind]} x {width[kind]} of the package")
        flops[kind].setdefault(port, []).append(design.flop_state(pins))

    where = f"under {instance}" if instance else "at the top"
    if not entries or not flops["write_data"]:
        raise NetlistError(f"no register file {where}: no entry storage or write data registers")
    if len(entries) != geometry["RF_ENTRIES"] or max(entries) >= geometry["RF_ENTRIES"]:
        raise NetlistError(f"{len(entries)} entries {where}, the package has {geometry['RF_ENTRIES']}")
    return flops


# A port counts once one of its select flops has a D input that is not tied
# and an output that reaches logic. A write port also needs such a data flop.
# Bypass selects are listed but never make a read port on their own.
def port_rows(flops, geometry):
    rows = []
    for kind, ports, extra in (("read", geometry["RF_READS"], "read_bypass"),
                               ("write", geometry["RF_WRITES"], "write_data")):
        for port in range(ports):
            states = flops[f"{kind}_select"].get(port, [])
            others = flops[extra].get(port, [])
            driving = states.count("driving")
            extra_driving = others.count("driving")
            present = driving > 0 and (kind == "read" or extra_driving > 0)
            rows.append((kind, port, len(states), states.count("tied"), driving, extra_driving, present))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--instance", default="u_rf", help="hierarchical name of the register file, '' for the top")
    parser.add_argument("--package", default=PACKAGE)
    args = parser.parse_args()

    try:
        geometry = package_parameters(args.package)
        missing = [n for n in ("RF_ENTRIES", "RF_READS", "RF_WRITES") if n not in geometry]
        if missing:
            raise NetlistError(f"{args.package} lacks {', '.join(missing)}")
        with open(args.netlist) as stream:
            module = top_module(Parser(stream.read()).modules())
        design = Design(module)
        flops = register_file(design, args.instance, geometry)
    except (OSError, NetlistError, ValueError) as error:
        print(f"FAIL cannot read the register file of {args.netlist}: {error}")
        return 2

    print(f"{args.netlist}: module {module.name}, register file {args.instance or '(top)'}, "
          f"{geometry['RF_ENTRIES']} entries")
    rows = port_rows(flops, geometry)
    print(f"{'port':<9}{'select flops':>13}{'tied':>6}{'driving':>9}{'driven':>8}{'bypass/data':>13}  present")
    for kind, port, total, tied, driving, extra, present in rows:
        print(f"{kind + ' ' + str(port):<9}{total:>13}{tied:>6}{driving:>9}{'yes' if driving else 'no':>8}"
              f"{extra:>13}  {'yes' if present else 'no'}")

    reads = sum(1 for row in rows if row[0] == "read" and row[6])
    writes = sum(1 for row in rows if row[0] == "write" and row[6])
    passed = reads >= MIN_READS and writes >= MIN_WRITES
    print(f"{'PASS' if passed else 'FAIL'} {reads} read ports (at least {MIN_READS}), "
          f"{writes} write ports (at least {MIN_WRITES})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
