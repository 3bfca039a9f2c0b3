#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a layout."""

import argparse
import sys

from layout_files import LayoutError, cell_kind, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--suffix", default="_ASAP7_75t_SL")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, LayoutError) as error:
        sys.exit(f"FAIL SLVT share: cannot run: {error!r}")

    cells = 0
    slvt = 0
    for component in design.components.values():
        if component.master not in masters:
            sys.exit(f"FAIL SLVT share: no LEF for {component.master}")
        if cell_kind(masters[component.master]) != "standard":
            continue
        cells += 1
        slvt += component.master.endswith(args.suffix)
    if cells == 0:
        sys.exit("FAIL SLVT share: no standard cell")

    share = 100.0 * slvt / cells
    figure = f"{slvt} of {cells} cells SLVT, {share:.1f} % (limit {args.limit:.0f} %)"
    if share > args.limit:
        sys.exit(f"FAIL SLVT share: {figure}")
    print(f"PASS SLVT share: {figure}")


if __name__ == "__main__":
    main()
