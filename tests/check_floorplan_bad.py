#!/usr/bin/env python3
"""Runs tests/check_floorplan.py on the deliberate bad inputs of tests/cases/floorplan_bad.json.

    python3 tests/check_floorplan_bad.py build/chest/placed.def build/chest/bad
    python3 tests/check_floorplan_bad.py --final build/chest/final.def build/chest/floorplan_bad_final
"""

import json
import os
import re
import subprocess
import sys

from def_reader import knot_box, lef_sizes, settings

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_floorplan.py")


def rename_fill(text, case):
    conf = settings()
    width, height = lef_sizes(conf["lefs"].split())[case["fill"]]
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    box = knot_box(conf) if case.get("region") == "knot" else None
    pattern = re.compile(r"^(    - \S+ )" + re.escape(case["fill"]) + r"( .*?\( (-?\d+) (-?\d+) \) \S+ ;)$", re.M)
    count = 0

    def swap(match):
        nonlocal count
        x = int(match.group(3)) / units + width / 2
        y = int(match.group(4)) / units + height / 2
        if box and not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
            return match.group(0)
        count += 1
        return match.group(1) + case["master"] + match.group(2)

    return pattern.sub(swap, text), count


def edit(text, case):
    if "fill" in case:
        text, count = rename_fill(text, case)
    elif "component" in case:
        pattern = re.compile(r"^(    - " + re.escape(case["component"]) + r"\S* \S+ .*?\( -?\d+ -?\d+ \) )(\S+)( ;)$", re.M)
        text, count = pattern.subn(lambda m: m.group(1) + case["orient"] + m.group(3), text)
    else:
        die = [int(n) for n in re.search(r"^DIEAREA (.*);", text, re.M).group(1).replace("(", " ").replace(")", " ").split()]
        top = max(die[1::2])
        block = re.compile(r"(    - " + re.escape(case["pin"]) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )", re.S)
        text, count = block.subn(lambda m: f"{m.group(1)}{min(die[0::2]) + 20000} {top - 100}{m.group(4)}", text, count=1)
    if count == 0:
        sys.exit(f"bad case {case['name']}: nothing to edit")
    return text, count


def failures(path):
    run = subprocess.run([sys.executable, CHECK, path], capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    return run.returncode, lines


# Each case edits a copy of the DEF, and the check must exit 1 and fail on the
# expected item. A copy shows nothing when the unmodified DEF already fails
# that item, so such a case counts as failed too.
def main():
    args = sys.argv[1:]
    final = args[:1] == ["--final"]
    args = args[final:]
    if len(args) != 2:
        sys.exit(__doc__)
    source, folder = args
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(HERE, "cases", "floorplan_bad.json")) as stream:
        cases = [case for case in json.load(stream)["cases"] if final or not case.get("final")]
    with open(source) as stream:
        text = stream.read()

    code, before = failures(source)
    print(f"unmodified DEF: check exit {code}")
    for line in before:
        print("    " + line[:160])
    failing = {line[5:].split(":")[0] for line in before}

    passed = failed = 0
    for case in cases:
        path = os.path.join(folder, case["name"] + ".def")
        copy, count = edit(text, case)
        with open(path, "w") as stream:
            stream.write(copy)
        code, lines = failures(path)
        shown = case["fails"] not in failing
        caught = shown and code == 1 and any(line.startswith(f"FAIL {case['fails']}:") for line in lines)
        print(f"{'PASS' if caught else 'FAIL'} {case['name']}: {count} edits, check exit {code}, "
              f"expected FAIL {case['fails']}" + ("" if shown else ", which the unmodified DEF already fails"))
        for line in lines:
            print("    " + line[:160])
        passed += caught
        failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
