#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two chain stages swapped, a bad
input for the scan shift check."""

import argparse
import re
import sys
from pathlib import Path


def stage_name(chains_file, chain, stage):
    current = None
    flops = []
    for line in Path(chains_file).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            current = int(words[1])
        elif current == chain and len(words) == 1 and not line.startswith("#"):
            flops.append(words[0])
    if stage >= len(flops):
        sys.exit(f"chain {chain} has {len(flops)} stages, no stage {stage}")
    return flops[stage]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--swap", nargs=2, required=True, metavar="CHAIN:STAGE")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    found = []
    for item in args.swap:
        chain, stage = (int(word) for word in item.split(":"))
        name = stage_name(args.chains, chain, stage)
        instance = re.compile(r"^\s*SDF\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
        match = instance.search(text)
        pin = match and re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not pin:
            sys.exit(f"no scan flop {name} with an SI pin in {args.netlist}")
        start = match.start(1) + pin.start(1)
        found.append((start, start + len(pin.group(1)), pin.group(1), name))

    (first, second) = sorted(found)
    if first[0] == second[0]:
        sys.exit("both stages are the same flop")
    text = text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:]
    Path(args.output).write_text(text)
    print(f"swapped the scan inputs of {found[0][3]} ({found[0][2]}) and {found[1][3]} ({found[1][2]})")


if __name__ == "__main__":
    main()
