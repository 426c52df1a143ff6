#!/usr/bin/env python3
"""Runs tests/check_handoff.py on the hand-off views and on bad copies of them.

    python3 tests/check_handoff_bad.py build/chest/handoff build/chest/handoff_bad
"""

import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
VIEWS = ["chest.gds", "chest.lef", "chest_ss.lib", "chest_ff.lib", "chest.v", "chest.spef", "chest.sdc"]
DROPPED_PORT = "est_data[5]"

# The fixed clock driver of the folded model: its output transition picks the
# row, and its delay is added to every value
DRIVER_TRANSITION = 40.0
DRIVER_DELAY = 25.0


def drop_port(text):
    block = re.compile(r"^  PIN " + re.escape(DROPPED_PORT) + r"\n.*?^  END " + re.escape(DROPPED_PORT) + r"\n",
                       re.M | re.S)
    return block.subn("", text, count=1)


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


def run_check(folder):
    run = subprocess.run([sys.executable, os.path.join(HERE, "check_handoff.py"), folder],
                         capture_output=True, text=True)
    return run.returncode, run.stdout.splitlines()


def bad_copy(good, folder, view, text):
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in VIEWS:
        if name != view:
            os.symlink(os.path.abspath(os.path.join(good, name)), os.path.join(folder, name))
    with open(os.path.join(folder, view), "w") as stream:
        stream.write(text)


# The good views must pass; each bad copy must exit 1 with the expected fault
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    good, folder = sys.argv[1], sys.argv[2]
    passed = failed = 0

    code, lines = run_check(good)
    clean = code == 0
    print(f"{'PASS' if clean else 'FAIL'} good views: check exit {code}")
    for line in lines:
        print("    " + line[:200])
    passed += clean
    failed += not clean

    def read(name):
        with open(os.path.join(good, name)) as stream:
            return stream.read()

    lef, count = drop_port(read("chest.lef"))
    folded, folds = fold_clock_driver(read("chest_ss.lib"))
    cases = [
        ("lef_without_port", "chest.lef", lef, count, f"FAIL chest.lef: no pin {DROPPED_PORT}"),
        ("fast_from_slow", "chest_ff.lib", read("chest_ss.lib"), 1, "FAIL chest_ff.lib: clock-to-output"),
        ("slow_through_driver", "chest_ss.lib", folded, folds, "FAIL chest_ss.lib: clock-to-output"),
    ]
    for name, view, text, edits, expected in cases:
        if not edits:
            print(f"FAIL {name}: nothing to edit in {view}")
            failed += 1
            continue
        case = os.path.join(folder, name)
        bad_copy(good, case, view, text)
        code, lines = run_check(case)
        caught = code == 1 and any(line.startswith(expected) for line in lines)
        print(f"{'PASS' if caught else 'FAIL'} {name}: check exit {code}, expected {expected}")
        for line in lines:
            if line.startswith("FAIL"):
                print("    " + line[:200])
        passed += caught
        failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
