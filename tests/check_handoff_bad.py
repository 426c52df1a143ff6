#!/usr/bin/env python3
"""Runs tests/check_handoff.py on the hand-off views and on bad copies of them.

    python3 tests/check_handoff_bad.py build/chest/handoff build/chest/handoff_bad [--read REPORT]
"""

import argparse
import os
import re
import shutil
import subprocess
import sys

from check_handoff import CORNER, DIE

HERE = os.path.dirname(os.path.abspath(__file__))
VIEWS = ["chest.gds", "chest.lef", "chest_ss.lib", "chest_ff.lib", "chest.v", "chest.spef", "chest.sdc"]
DROPPED_PORT = "est_data[5]"

# The fixed clock driver of the folded model: its output transition picks the
# row, and its delay is added to every value
DRIVER_TRANSITION = 40.0
DRIVER_DELAY = 25.0


def pin_block(name):
    return re.compile(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", re.M | re.S)


def drop_port(text):
    return pin_block(DROPPED_PORT).subn("", text, count=1)


# A pin's shapes moved to another layer, or along x off its edge
def relayer_pin(text, name, layer):
    return pin_block(name).subn(lambda match: re.sub(r"LAYER \w+ ;", f"LAYER {layer} ;", match.group(0)),
                                text, count=1)


def shift_pin(text, name, step):
    def shift(match):
        values = [float(value) for value in match.group(2).split()]
        values = [values[0] + step, values[1], values[2] + step, values[3]]
        return match.group(1) + " ".join(f"{value:g}" for value in values) + match.group(3)

    def edit(match):
        return re.sub(r"^(\s+RECT\s+)(.*?)( ;)$", shift, match.group(0), flags=re.M)
    return pin_block(name).subn(edit, text, count=1)


# Clock-to-output tables of the estimate outputs reduced to one row, as a
# writer that counts a fixed clock driver into every arc leaves them
def fold_clock_driver(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\) \{(.*?)\}", text, re.S):
        variables = dict(re.findall(r"(variable_\d) : (\w+);", body))
        axes = dict(re.findall(r'(index_\d)\("([^"]*)"\)', body))
        templates[name] = (variables, axes)
    table = re.compile(r'(cell_(?:rise|fall))\((\w+)\) \{\s*values\(((?:\s*"[^"]*",?\s*\\?)+)\);\s*\}', re.S)

    def fold(match):
        variables, axes = templates[match.group(2)]
        if variables.get("variable_1") != "input_net_transition" or "index_2" not in axes:
            return match.group(0)
        steps = [float(value) for value in axes["index_1"].split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        row = rows[min(range(len(steps)), key=lambda index: abs(steps[index] - DRIVER_TRANSITION))]
        values = ",".join(f"{value + DRIVER_DELAY:.2f}" for value in row)
        return f'{match.group(1)}(folded_load) {{\n index_1("{axes["index_2"]}");\n values("{values}");\n        }}'

    count = 0
    parts = re.split(r'(?=^    pin\(")', text, flags=re.M)
    for index, part in enumerate(parts):
        if part.startswith('    pin("est_'):
            parts[index], folds = table.subn(fold, part)
            count += folds
    template = ("  lu_table_template(folded_load) {\n    variable_1 : total_output_net_capacitance;\n"
                '    index_1("1,2");\n  }\n')
    text = "".join(parts).replace("  lu_table_template(", template + "  lu_table_template(", 1)
    return text, count


# Timing groups of one type taken out of the AHB inputs
def drop_ahb_holds(text):
    group = re.compile(r"^      timing\(\) \{\n        related_pin : \"hclk\";\n        timing_type : hold_rising;\n"
                       r".*?^      \}\n", re.M | re.S)
    count = 0
    parts = re.split(r'(?=^    pin\(")', text, flags=re.M)
    for index, part in enumerate(parts):
        if part.startswith('    pin("ahb_'):
            parts[index], drops = group.subn("", part)
            count += drops
    return "".join(parts), count


# The fast model's clk period replaced by the slow one's
def slow_period(fast, slow):
    period = re.compile(r'(^    pin\("clk"\) \{.*?timing_type : minimum_period;\n\s+rise_constraint\(scalar\) \{\n'
                        r'\s+values\(")([0-9.]+)', re.M | re.S)
    found = period.search(slow)
    if not found:
        return fast, 0
    return period.subn(lambda match: match.group(1) + found.group(2), fast, count=1)


def drop_supplies(text):
    return re.subn(r"^    pg_pin\(\"\w+\"\) \{\n.*?^    \}\n", "", text, flags=re.M | re.S)


def rename_gds_top(data):
    record = b"\x00\x0a\x06\x06chest\x00"
    count = data.count(record)
    return data.replace(record, b"\x00\x0a\x06\x06chesx\x00"), count


def run_check(folder, report):
    command = [sys.executable, os.path.join(HERE, "check_handoff.py"), folder]
    if report:
        command += ["--read", report]
    run = subprocess.run(command, capture_output=True, text=True)
    return run.returncode, run.stdout.splitlines() + run.stderr.splitlines()


# A copy of the good views with one of them replaced, or left out when its
# content is None
def bad_copy(good, folder, view, content):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in VIEWS:
        if name != view:
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(folder, name))
    if content is None:
        return
    with open(os.path.join(folder, view), "wb" if isinstance(content, bytes) else "w") as stream:
        stream.write(content)


# The good views must pass; each bad copy must exit 1 with the expected fault
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("good")
    parser.add_argument("folder")
    parser.add_argument("--read", help="the router's report of the abstract read back")
    args = parser.parse_args()
    good, folder = args.good, args.folder
    passed = failed = 0

    code, lines = run_check(good, args.read)
    clean = code == 0
    print(f"{'PASS' if clean else 'FAIL'} good views: check exit {code}")
    for line in lines:
        print("    " + line[:200])
    passed += clean
    failed += not clean

    def read(name):
        with open(os.path.join(good, name)) as stream:
            return stream.read()

    lef = read("chest.lef")
    slow = read("chest_ss.lib")
    fast = read("chest_ff.lib")
    netlist = read("chest.v")
    sdc = read("chest.sdc")
    with open(os.path.join(good, "chest.gds"), "rb") as stream:
        gds = stream.read()

    def sub(pattern, replacement, text, flags=re.M):
        return re.subn(pattern, replacement, text, count=1, flags=flags)

    overlap = re.compile(r"^    LAYER OVERLAP ;\n\s+POLYGON [^;]*;\n", re.M)
    notch = f"    LAYER OVERLAP ;\n      POLYGON\\g<1>;\n    LAYER M4 ;\n     RECT  {CORNER:g} {CORNER:g} {DIE:g} {DIE:g} ;\n"
    cases = [
        ("spef_missing", "chest.spef", (None, 1), "FAIL chest.spef: missing"),
        ("lef_without_port", "chest.lef", drop_port(lef), f"FAIL chest.lef: no pin {DROPPED_PORT}"),
        ("lef_other_macro", "chest.lef", sub(r"^MACRO chest$", "MACRO chest_block", lef.replace("END chest\n", "END chest_block\n")),
         "FAIL chest.lef: no macro chest"),
        ("lef_rectangle", "chest.lef", overlap.subn("", lef, count=1), "FAIL chest.lef: no outline on the OVERLAP layer"),
        ("lef_notch_obstructed", "chest.lef", sub(r"^    LAYER OVERLAP ;\n\s+POLYGON([^;]*);\n", notch, lef),
         "FAIL chest.lef: obstructions reach into the notch"),
        ("lef_pin_layer", "chest.lef", relayer_pin(lef, "est_data[127]", "M6"), "FAIL chest.lef: 1 pins off their edge"),
        ("lef_pin_off_edge", "chest.lef", shift_pin(lef, "pil_valid", 1.0), "FAIL chest.lef: 1 pins off their edge"),
        ("lef_supply_on_m7", "chest.lef", relayer_pin(lef, "VDD", "M7"), "FAIL chest.lef: VDD is POWER on ['M7']"),
        ("ss_without_ahb_hold", "chest_ss.lib", drop_ahb_holds(slow), "FAIL chest_ss.lib: 44 ahb_ ports without a hold_rising"),
        ("fast_from_slow", "chest_ff.lib", (slow, 1), "FAIL chest_ff.lib: clock-to-output"),
        ("fast_period_of_slow", "chest_ff.lib", slow_period(fast, slow), "FAIL chest_ff.lib: minimum period of clk"),
        ("slow_through_driver", "chest_ss.lib", fold_clock_driver(slow), "FAIL chest_ss.lib: clock-to-output"),
        ("fast_without_supplies", "chest_ff.lib", drop_supplies(fast), "FAIL chest_ff.lib: no power pin VDD"),
        ("slow_cell_area", "chest_ss.lib", sub(r"^    area : [0-9.]+;", "    area : 14699.510;", slow),
         "FAIL chest_ss.lib: area"),
        ("fast_other_cell", "chest_ff.lib", sub(r'^  cell \("chest"\)', '  cell ("chest_ff")', fast),
         "FAIL chest_ff.lib: no cell chest"),
        ("slow_clock_not_clock", "chest_ss.lib",
         sub(r'(^    pin\("hclk"\) \{\n      direction : input;\n)      clock : true;\n', r"\g<1>", slow),
         "FAIL chest_ss.lib: hclk is no clock pin"),
        ("netlist_other_module", "chest.v", sub(r"^module chest ", "module chest_top ", netlist), "FAIL chest.v: no module chest"),
        ("spef_other_design", "chest.spef", sub(r'^\*DESIGN "?chest"?', '*DESIGN "chest_top"', read("chest.spef")),
         "FAIL chest.spef: no *DESIGN chest"),
        ("sdc_without_hclk", "chest.sdc", sub(r"^create_clock -name hclk .*\n", "", sdc), "FAIL chest.sdc: no clock hclk"),
        ("sdc_other_design", "chest.sdc", sub(r"^current_design chest$", "current_design chest_top", sdc),
         "FAIL chest.sdc: no current_design chest"),
        ("gds_other_top", "chest.gds", rename_gds_top(gds), "FAIL chest.gds: top cell chesx"),
    ]

    # The router's reading of a rectangle, checked against the good views
    bad_report = None
    if args.read and os.path.isfile(args.read):
        with open(args.read) as stream:
            report = stream.read()
        bad_report = os.path.join(folder, "router_rectangle.txt")
        os.makedirs(folder, exist_ok=True)
        with open(bad_report, "w") as stream:
            stream.write(re.sub(r"(^overlap .*\n)+", f"overlap 0 0 {DIE * 1000:.0f} {DIE * 1000:.0f}\n", report, flags=re.M))
    cases.append(("router_reads_rectangle", None, (None, 1 if bad_report else 0), "FAIL chest.lef: the router read"))

    for name, view, (content, edits), expected in cases:
        if not edits:
            print(f"FAIL {name}: nothing to edit in {view or 'the router report'}")
            failed += 1
            continue
        if view is None:
            code, lines = run_check(good, bad_report)
        else:
            case = os.path.join(folder, name)
            bad_copy(good, case, view, content)
            code, lines = run_check(case, args.read)
        caught = code == 1 and any(line.startswith(expected) for line in lines)
        print(f"{'PASS' if caught else 'FAIL'} {name}: check exit {code}, expected {expected}")
        for line in lines:
            if line.startswith("FAIL") or not caught:
                print("    " + line[:200])
        passed += caught
        failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
