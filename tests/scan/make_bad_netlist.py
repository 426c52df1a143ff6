#!/usr/bin/env python3
"""Broken copies of the placed netlist that the scan shift test must fail on."""

import argparse
import os
import re
import shutil
import sys

from gen_scan_bench import INSTANCE, Netlist, plain_name, read_chains


def swap_inputs(text, first, second):
    """Exchange the loads of scan_in[first] and scan_in[second]."""
    ports = {str(first): str(second), str(second): str(first)}
    pattern = re.compile(rf"\bscan_in\[({first}|{second})\]")
    counts = {str(first): 0, str(second): 0}

    def exchange(match):
        counts[match.group(1)] += 1
        return f"scan_in[{ports[match.group(1)]}]"

    text = pattern.sub(exchange, text)
    for index, count in counts.items():
        if not count:
            sys.exit(f"scan_in[{index}] has no load in the netlist")
    return text


def cut_input(text, flop):
    """Tie the SI pin of one flop to 0."""
    for match in INSTANCE.finditer(text):
        if plain_name(match.group(2)) != flop:
            continue
        body = match.group(0)
        cut, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", body)
        if count != 1:
            sys.exit(f"{flop} has {count} SI pins")
        return text[:match.start()] + cut + text[match.end():]
    sys.exit(f"{flop} is not in the netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the copies and their expected failures")
    parser.add_argument("--swap", type=int, nargs=2, default=[3, 5], help="chains whose scan_in pins are exchanged")
    parser.add_argument("--cut", type=int, default=7, help="chain cut in its middle flop")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    first, second = args.swap
    for index in (first, second, args.cut):
        if not 0 <= index < len(chains):
            sys.exit(f"there is no chain {index}")
    if first == second:
        sys.exit("the swap needs two different chains")
    # The default pair has one length and one parity, so only the patterns tell them apart
    if chains[first]["length"] != chains[second]["length"]:
        print(f"note: chains {first} and {second} differ in length")

    with open(args.netlist) as stream:
        text = stream.read()
    os.makedirs(args.out, exist_ok=True)
    shutil.copyfile(args.chains, os.path.join(args.out, "scan_chains.txt"))

    with open(os.path.join(args.out, "swap.v"), "w") as stream:
        stream.write(swap_inputs(text, first, second))
    with open(os.path.join(args.out, "swap.expect"), "w") as stream:
        stream.write(f"{min(first, second)} {max(first, second)}\n")
    print(f"swap.v: scan_in[{first}] and scan_in[{second}] exchanged")

    flops, _, start = Netlist(args.netlist).trace(args.cut)
    if start != args.cut or not flops:
        sys.exit(f"chain {args.cut} does not trace back to scan_in[{args.cut}]")
    middle = len(flops) // 2
    with open(os.path.join(args.out, "cut.v"), "w") as stream:
        stream.write(cut_input(text, flops[middle]))
    with open(os.path.join(args.out, "cut.expect"), "w") as stream:
        stream.write(f"{args.cut}\n")
    print(f"cut.v: SI of {flops[middle]}, flop {middle + 1} of {len(flops)} in chain {args.cut}, tied to 0")


if __name__ == "__main__":
    main()
