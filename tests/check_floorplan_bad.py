#!/usr/bin/env python3
"""Runs tests/check_floorplan.py on the deliberate bad inputs of tests/cases/floorplan_bad.json.

    python3 tests/check_floorplan_bad.py build/chest/placed.def build/chest/bad
    python3 tests/check_floorplan_bad.py --final [--spares] build/chest/final.def build/chest/floorplan_bad_final
    python3 tests/check_floorplan_bad.py --spares-only build/chest_fast/final.def build/chest_fast/spares_bad

The check runs at the placed stage, or at the final one with --final, which
also adds the cases marked final. Spare cases run when the DEF has spare cells
or --spares is given, which is passed on to the check. With --spares-only, the
spare cases alone run against tests/check_spares.py.
"""

import json
import os
import re
import subprocess
import sys

from def_reader import Scan, Spares, ahb_cells, footprints, knot_box, lef_sizes, nearest, pin_nets, read_def, settings

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "check_floorplan.py")
SPARE_CHECK = os.path.join(HERE, "check_spares.py")

# Spare cases, made only from a DEF with spares
SPARE_CASES = [
    {"name": "spare_in_knot", "spare": "nand2", "fails": "spare keep-out"},
    {"name": "cluster_without_hold", "remove": "hold", "fails": "spare clusters"},
    {"name": "ahb_spare_flops_north", "north": 60, "reach": 30, "fails": "spares by the AHB slave"},
]


def rename_fill(text, case):
    conf = settings()
    width, height = lef_sizes(conf["lefs"].split())[case["fill"]]
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    inside = case.get("region") == "knot"
    box = knot_box(conf) if "region" in case else None
    pattern = re.compile(r"^(    - \S+ )" + re.escape(case["fill"]) + r"( .*?\( (-?\d+) (-?\d+) \) \S+ ;)$", re.M)
    count = 0

    def swap(match):
        nonlocal count
        x = int(match.group(3)) / units + width / 2
        y = int(match.group(4)) / units + height / 2
        if box and (box[0] <= x <= box[2] and box[1] <= y <= box[3]) != inside:
            return match.group(0)
        count += 1
        return match.group(1) + case["master"] + match.group(2)

    return pattern.sub(swap, text), count


def component_line(name, tail=""):
    return re.compile(r"^(    - " + re.escape(name) + tail + r" \S+ .*?\( )(-?\d+) (-?\d+)( \) \S+ ;)$", re.M)


def first_spare(text, kind):
    match = re.search(r"^    - (spare_c\d+_" + re.escape(kind) + r"_\d+) ", text, re.M)
    return match.group(1) if match else None


def spare_to_knot(text, case):
    """One spare of the case's kind placed at the middle of the knot's region."""
    name = first_spare(text, case["spare"])
    if name is None:
        return text, 0
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    x0, y0, x1, y1 = knot_box(settings())
    x, y = round((x0 + x1) / 2 * units), round((y0 + y1) / 2 * units)
    return component_line(name).subn(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", text, count=1)


def remove_spare(text, case):
    """One spare of the case's kind taken out of the components and off its nets."""
    name = first_spare(text, case["remove"])
    if name is None:
        return text, 0
    text, count = re.subn(r"^    - " + re.escape(name) + r" .*\n", "", text, count=1, flags=re.M)
    text = re.sub(r"^COMPONENTS (\d+) ;$", lambda m: f"COMPONENTS {int(m.group(1)) - count} ;", text, count=1, flags=re.M)
    text, pins = re.subn(r" \( " + re.escape(name) + r" \S+ \)", "", text)
    return text, count + pins


def shift_ahb_flops(text, case, source):
    """The free hclk spare flops near the AHB slave, as the check finds them, moved north."""
    conf = settings()
    design = read_def(source)
    pin_net = pin_nets(design)
    spares = Spares(design, pin_net, Scan(design, pin_net))
    boxes = footprints(design["components"], lef_sizes(conf["lefs"].split()))
    reach = nearest(boxes, spares.flops, ahb_cells(design["components"], boxes))
    flops = [flop for flop in spares.flops
             if spares.clocks[flop][0] == "hclk" and reach[flop] <= case["reach"] and flop not in spares.used]
    shift = round(case["north"] * design["units"])
    count = 0
    for flop in flops:
        text, moved = component_line(flop).subn(
            lambda m: f"{m.group(1)}{m.group(2)} {int(m.group(3)) + shift}{m.group(4)}", text, count=1)
        count += moved
    return text, count


def edit(text, case, source):
    if "fill" in case:
        text, count = rename_fill(text, case)
    elif "spare" in case:
        text, count = spare_to_knot(text, case)
    elif "remove" in case:
        text, count = remove_spare(text, case)
    elif "north" in case:
        text, count = shift_ahb_flops(text, case, source)
    elif "move" in case:
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        dx, dy = (round(step * units) for step in case["move"])
        text, count = component_line(case["component"], r"\S*").subn(
            lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", text)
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


def failures(path, options):
    check = CHECK
    if "--spares-only" in options:
        check = SPARE_CHECK
        options = []
    run = subprocess.run([sys.executable, check, *options, path], capture_output=True, text=True)
    lines = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    return run.returncode, lines


# Each case edits a copy of the DEF, and the check must exit 1 and fail on the
# expected item. A copy shows nothing when the unmodified DEF already fails
# that item, so such a case counts as failed too.
def main():
    args = sys.argv[1:]
    final = "--final" in args
    only_spares = "--spares-only" in args
    with_spares = "--spares" in args
    options = ["--spares-only"] if only_spares else ["--final" if final else "--placed"] + ["--spares"] * with_spares
    args = [arg for arg in args if arg not in ("--final", "--spares", "--spares-only")]
    if len(args) != 2:
        sys.exit(__doc__)
    source, folder = args
    os.makedirs(folder, exist_ok=True)
    with open(source) as stream:
        text = stream.read()
    spares = with_spares or only_spares or re.search(r"^    - spare_c\d+_", text, re.M) is not None
    with open(os.path.join(HERE, "cases", "floorplan_bad.json")) as stream:
        cases = [case for case in json.load(stream)["cases"] if final or not case.get("final")]
    if only_spares:
        cases = list(SPARE_CASES)
    elif spares:
        cases += SPARE_CASES

    code, before = failures(source, options)
    print(f"unmodified DEF: check exit {code}")
    for line in before:
        print("    " + line[:160])
    failing = {line[5:].split(":")[0] for line in before}

    passed = failed = 0
    for case in cases:
        path = os.path.join(folder, case["name"] + ".def")
        copy, count = edit(text, case, source)
        with open(path, "w") as stream:
            stream.write(copy)
        code, lines = failures(path, options)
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
