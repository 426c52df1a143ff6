#!/usr/bin/env python3
"""Runs tests/compare_lef.py on an abstract and on bad copies of it, which must fail.

    python3 tests/compare_lef_bad.py build/chest_compact/handoff/chest.lef build/chest_error_irq/handoff/chest.lef \
        build/chest_compact/lef_bad --moved 6
"""

import argparse
import os
import re
import subprocess
import sys

from check_handoff_bad import pin_block, relayer_pin

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "compare_lef.py")
FURTHER_PIN = "pil_valid"
SWAPPED_PINS = ("est_data[0]", "est_data[1]")
RELAYERED_PIN = "est_data[127]"


# A pin's shapes moved by a further step along y (its west edge)
def move_pin(text, name, dy):
    def move(match):
        values = [float(value) for value in match.group(2).split()]
        values = [value + (dy if index % 2 else 0.0) for index, value in enumerate(values)]
        return match.group(1) + " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in values) + match.group(3)

    def edit(match):
        return re.sub(r"^(\s+RECT\s+)(.*?)( ;)$", move, match.group(0), flags=re.M)
    return pin_block(name).subn(edit, text, count=1)


def swap_pins(text, first, second):
    blocks = [pin_block(name).search(text) for name in (first, second)]
    if not all(blocks):
        return text, 0
    low, high = sorted(blocks, key=lambda block: block.start())
    text = text[:low.start()] + high.group(0) + text[low.end():high.start()] + low.group(0) + text[high.end():]
    return text, 1


def run_check(new, old, moved):
    command = [sys.executable, CHECK, new, old]
    if moved is not None:
        command += ["--moved", moved]
    run = subprocess.run(command, capture_output=True, text=True)
    return run.returncode, run.stdout.splitlines() + run.stderr.splitlines()


# The abstract must pass; each bad copy must exit 1 with the expected fault
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("new")
    parser.add_argument("old")
    parser.add_argument("folder")
    parser.add_argument("--moved", help="the shift in um that compare_lef.py is given")
    args = parser.parse_args()
    passed = failed = 0

    code, lines = run_check(args.new, args.old, args.moved)
    clean = code == 0
    print(f"{'PASS' if clean else 'FAIL'} abstract: compare exit {code}")
    for line in lines:
        print("    " + line[:200])
    passed += clean
    failed += not clean

    with open(args.new) as stream:
        lef = stream.read()
    differ = "FAIL 1 pins differ after the move" if args.moved else "FAIL 1 pins differ"
    further = "FAIL 1 pins moved otherwise than their edge" if args.moved else "FAIL 1 pins differ"
    cases = [
        ("pin_moved_further", move_pin(lef, FURTHER_PIN, -0.096), further),
        ("pins_swapped", swap_pins(lef, *SWAPPED_PINS), "FAIL pin list differs"),
        ("pin_other_layer", relayer_pin(lef, RELAYERED_PIN, "M6"), differ),
    ]

    os.makedirs(args.folder, exist_ok=True)
    for name, (content, edits), expected in cases:
        if not edits:
            print(f"FAIL {name}: nothing to edit in {args.new}")
            failed += 1
            continue
        path = os.path.join(args.folder, f"{name}.lef")
        with open(path, "w") as stream:
            stream.write(content)
        code, lines = run_check(path, args.old, args.moved)
        caught = code == 1 and any(line.startswith(expected) for line in lines)
        print(f"{'PASS' if caught else 'FAIL'} {name}: compare exit {code}, expected {expected}")
        for line in lines:
            if line.startswith("FAIL") or not caught:
                print("    " + line[:200])
        passed += caught
        failed += not caught

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
