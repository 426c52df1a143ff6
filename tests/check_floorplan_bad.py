#!/usr/bin/env python3
"""Runs tests/check_floorplan.py on the deliberate bad inputs of tests/cases/floorplan_bad.json.

    python3 tests/check_floorplan_bad.py build/chest/placed.def build/chest/bad
"""

import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def edit(text, case):
    if "component" in case:
        pattern = re.compile(r"^(    - " + re.escape(case["component"]) + r"\S* \S+ .*?\( -?\d+ -?\d+ \) )(\S+)( ;)$", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + case["orient"] + m.group(3), text)
    else:
        die = [int(n) for n in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
        top = max(die[1::2])
        block = re.compile(r"(    - " + re.escape(case["pin"]) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )", re.S)
        text, count = block.subn(lambda m: f"{m.group(1)}{min(die[0::2]) + 20000} {top - 100}{m.group(4)}", text, count=1)
    if count == 0:
        sys.exit(f"bad case {case['name']}: nothing to edit")
    return text


# Each case edits a copy of the placed DEF; the check must exit 1 and fail
# on the expected item
def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    placed, folder = sys.argv[1], sys.argv[2]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(HERE, "cases", "floorplan_bad.json")) as stream:
        cases = json.load(stream)["cases"]
    with open(placed) as stream:
        text = stream.read()
    passed = failed = 0
    for case in cases:
        path = os.path.join(folder, case["name"] + ".def")
        with open(path, "w") as stream:
            stream.write(edit(text, case))
        run = subprocess.run([sys.executable, os.path.join(HERE, "check_floorplan.py"), path],
                             capture_output=True, text=True)
        caught = run.returncode == 1 and f"FAIL {case['fails']}:" in run.stdout
        print(f"{'PASS' if caught else 'FAIL'} {case['name']}: check exit {run.returncode}, "
              f"expected FAIL {case['fails']}")
        for line in run.stdout.splitlines():
            if line.startswith("FAIL"):
                print("    " + line[:160])
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
