#!/usr/bin/env python3
"""Runs tests/check_targets.py on the deliberate bad inputs of tests/cases/targets_bad.json.

    python3 tests/check_targets_bad.py build/chest/final.def build/chest/bad

A layout with spare cells also gets a copy with one spare flop taken off its chain.
"""

import json
import os
import re
import subprocess
import sys

from def_reader import PHYSICAL_ONLY, Scan, Spares, lef_sizes, pin_nets, read_def, settings

HERE = os.path.dirname(os.path.abspath(__file__))
FLAVOURS = ("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")
SPARE_CASES = [
    {"name": "spare_off_chain", "drop": "spare flop", "fails": "scan flops"},
]


class Final:
    """The final DEF as text and as read by the checks."""

    def __init__(self, path):
        self.conf = settings()
        self.sizes = lef_sizes(self.conf["lefs"].split())
        self.design = read_def(path)
        self.pin_net = pin_nets(self.design)
        self.scan = Scan(self.design, self.pin_net)
        with open(path) as stream:
            self.text = stream.read()
        components = self.design["components"]
        self.cells = {name: master for name, (master, _) in components.items()
                      if not master.startswith(PHYSICAL_ONLY + ("fakeram",))}

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def flop(self, place):
        return self.scan.chains[place["chain"]][place["position"]]


def section(text, name):
    """Start of the count line and start of the END line of a DEF section."""
    head = re.search(rf"^{name} \d+ ;$", text, re.M)
    return head.start(), text.index(f"\nEND {name}\n", head.end()) + 1


def add_hold_buffers(final, case):
    """Enough extra hold buffers, placed in rows from the core's southwest corner, to pass the share."""
    share = case["share"] / 100
    master = case["add"]
    size = final.area(master)
    total = sum(final.area(m) for m in final.cells.values())
    hold = sum(final.area(m) for n, m in final.cells.items() if n.startswith("hold"))
    count = int((share * total - hold) / (size * (1 - share))) + 1

    units = final.design["units"]
    margin = final.conf["core_margin"]
    width, height = final.sizes[master]
    per_row = int((final.conf["die_width"] - 2 * margin) / width)
    lines = []
    for index in range(count):
        x = round((margin + (index % per_row) * width) * units)
        y = round((margin + (index // per_row) * height) * units)
        lines.append(f"    - {case['prefix']}{index} {master} + SOURCE TIMING + PLACED ( {x} {y} ) N ;\n")

    text = final.text
    start, end = section(text, "COMPONENTS")
    declared = int(text[start:end].split(None, 2)[1])
    head = f"COMPONENTS {declared + count} ;"
    return text[:start] + head + text[text.index("\n", start):end] + "".join(lines) + text[end:], \
        f"{count} {master} added"


def swap_flavour(final, case):
    """Logic cells in name order moved to the SLVT twin of their master until the share is passed."""
    wanted = case["share"] / 100 * len(final.cells)
    suffix = "_ASAP7_75t_" + case["flavour"]
    slvt = sum(master.endswith(suffix) for master in final.cells.values())
    swaps = {}
    for name in sorted(final.cells):
        if slvt > wanted:
            break
        master = final.cells[name]
        for flavour in FLAVOURS:
            twin = master[:-len(flavour)] + suffix
            if master.endswith(flavour) and flavour != suffix and twin in final.sizes:
                swaps[name] = (master, twin)
                slvt += 1
                break

    text = final.text
    start, end = section(text, "COMPONENTS")
    lines = text[start:end].split("\n")
    changed = 0
    for index, line in enumerate(lines):
        words = line.split(None, 3)
        if len(words) > 2 and words[0] == "-" and words[1] in swaps:
            master, twin = swaps[words[1]]
            lines[index] = line.replace(f" {master} ", f" {twin} ", 1)
            changed += 1
    if changed != len(swaps):
        sys.exit(f"bad case {case['name']}: {changed} of {len(swaps)} masters swapped")
    return text[:start] + "\n".join(lines) + text[end:], f"{changed} cells swapped to {case['flavour']}"


def move_pin(final, case):
    """One flop's pin taken off its net and put on another flop's net."""
    flop = final.flop(case["move"])
    pin = case["move"]["pin"]
    source = final.pin_net[(flop, pin)]
    target = final.pin_net[(final.flop(case["to"]), case["to"]["pin"])]
    if source == target:
        sys.exit(f"bad case {case['name']}: {flop} {pin} is already on {target}")

    text = final.text
    start, end = section(text, "NETS")
    nets = text[start:end]
    nets, removed = re.subn(r" \( " + re.escape(flop) + " " + pin + r" \)", "", nets, count=1)
    nets, added = re.subn(r"^(    - " + re.escape(target) + " )", lambda m: f"{m.group(1)}( {flop} {pin} ) ",
                          nets, count=1, flags=re.M)
    if removed != 1 or added != 1:
        sys.exit(f"bad case {case['name']}: {flop} {pin} not moved to {target}")
    return text[:start] + nets + text[end:], f"{flop} {pin} moved from {source} to {target}"


def move_member(nets, comp, pin, target):
    """One (comp pin) taken off whatever net has it and put on the target net."""
    nets, removed = re.subn(r" \( " + re.escape(comp) + " " + pin + r" \)", "", nets, count=1)
    nets, added = re.subn(r"^(    - " + re.escape(target) + " )", lambda m: f"{m.group(1)}( {comp} {pin} ) ",
                          nets, count=1, flags=re.M)
    return nets, removed == 1 and added == 1


def drop_spare_flop(final, case):
    """A spare flop with flops on both sides taken off its chain.

    The predecessor's QN net goes on to the successor's SI, and the spare's SI
    moves to its own tie net.
    """
    scan = final.scan
    spares = Spares(final.design, final.pin_net, scan)
    net = final.pin_net
    chosen = None
    for index, chain in scan.chains.items():
        for position, flop in enumerate(chain[1:-1], 1):
            before, after = chain[position - 1], chain[position + 1]
            if (flop in spares.flops and net.get((before, "QN")) == net.get((flop, "SI"))
                    and net.get((flop, "QN")) == net.get((after, "SI"))):
                chosen = (index, position, before, flop, after)
                break
        if chosen:
            break
    if chosen is None:
        sys.exit(f"bad case {case['name']}: no spare flop between two flops with direct links")
    index, position, before, flop, after = chosen
    tie = spares.tie_net[spares.cluster[flop]]

    text = final.text
    start, end = section(text, "NETS")
    nets, moved = move_member(text[start:end], after, "SI", net[(before, "QN")])
    nets, tied = move_member(nets, flop, "SI", tie)
    if not (moved and tied):
        sys.exit(f"bad case {case['name']}: {flop} not taken off chain {index}")
    return text[:start] + nets + text[end:], \
        f"{flop} taken off chain {index} at {position}, {before} QN on to {after} SI, its SI on {tie}"


def edit(final, case):
    if "drop" in case:
        return drop_spare_flop(final, case)
    if "add" in case:
        return add_hold_buffers(final, case)
    if "flavour" in case:
        return swap_flavour(final, case)
    return move_pin(final, case)


def run_check(path):
    run = subprocess.run([sys.executable, os.path.join(HERE, "check_targets.py"), path], capture_output=True, text=True)
    return run.returncode, run.stdout


# The check must pass each expected item on the final DEF itself, then exit 1
# and fail that item on the case's copy
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, folder = sys.argv[1], sys.argv[2]
    with open(os.path.join(HERE, "cases", "targets_bad.json")) as stream:
        cases = json.load(stream)["cases"]
    final = Final(path)
    if any(name.startswith("spare_c") for name in final.scan.flops):
        cases += SPARE_CASES
    else:
        print(f"no spare flops in the DEF, so {', '.join(case['name'] for case in SPARE_CASES)} left out")
    _, clean = run_check(path)
    os.makedirs(folder, exist_ok=True)

    passed = failed = 0
    for case in cases:
        text, change = edit(final, case)
        copy = os.path.join(folder, case["name"] + ".def")
        with open(copy, "w") as stream:
            stream.write(text)
        code, output = run_check(copy)
        ready = f"PASS {case['fails']}:" in clean
        caught = ready and code == 1 and f"FAIL {case['fails']}:" in output
        print(f"{'PASS' if caught else 'FAIL'} {case['name']}: {change}; check exit {code}, expected FAIL {case['fails']}"
              + ("" if ready else ", which already fails on the final DEF"))
        for line in output.splitlines():
            if line.startswith("FAIL"):
                print("    " + line[:160])

        # Copies are large, so keep only the ones the check missed
        if caught:
            os.remove(copy)
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.argv[1:] = [os.path.abspath(arg) for arg in sys.argv[1:]]
    os.chdir(os.path.join(HERE, ".."))
    sys.exit(main())
