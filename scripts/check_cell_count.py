#!/usr/bin/env python3
"""Placed standard cells of a layout against the planned count and the locked ceiling."""

import argparse
import sys
import tomllib

from layout_files import LayoutError, cell_kind, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="limits file whose 'cells' is the ceiling")
    parser.add_argument("--plan", type=int, default=26000, help="planned synthesized cells")
    args = parser.parse_args()

    try:
        with open(args.limits, "rb") as file:
            ceiling = tomllib.load(file)["cells"]
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, KeyError, LayoutError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"FAIL cell count: cannot run: {error!r}")

    count = 0
    for component in design.components.values():
        if component.master not in masters:
            sys.exit(f"FAIL cell count: no LEF for {component.master}")
        if not component.placed:
            sys.exit(f"FAIL cell count: {component.name} is not placed")
        if cell_kind(masters[component.master]) == "standard":
            count += 1

    deviation = 100.0 * (count - args.plan) / args.plan
    figure = f"{count} placed cells, {deviation:+.1f} % against the planned {args.plan} synthesized cells, ceiling {ceiling}"
    if count > ceiling:
        sys.exit(f"FAIL cell count: {figure}")
    print(f"PASS cell count: {figure}")


if __name__ == "__main__":
    main()
