#!/usr/bin/env python3
"""Outline and starting utilization of a floorplan."""

import argparse
import sys

from layout_files import LayoutError, cell_kind, core_box, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the floorplan, before taps and placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--utilization", type=float, default=54.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="in percentage points")
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.05)
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen die in um, which must match exactly")
    parser.add_argument("--final", action="store_true",
                        help="a final layout: report its utilization, hold only the outline")
    parser.add_argument("--min-utilization", type=float, metavar="PCT",
                        help="lowest starting utilization in percent, in place of the target and tolerance")
    parser.add_argument("--aspect-range", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help="die width over height, in place of the aspect and its tolerance")
    args = parser.parse_args()
    if args.final and args.min_utilization is not None:
        parser.error("--min-utilization holds a floorplan, and a final layout holds no starting utilization")

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        left, bottom, right, top = core_box(design)
    except (OSError, LayoutError) as error:
        sys.exit(f"FAIL outline: cannot run: {error!r}")

    area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            sys.exit(f"FAIL outline: no LEF for {component.master}")
        if cell_kind(master) in ("standard", "macro"):
            area += master.width * master.height

    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    aspect = die_width / die_height
    utilization = 100.0 * area / ((right - left) * (top - bottom))

    failures = []
    if args.aspect_range:
        if not args.aspect_range[0] <= aspect <= args.aspect_range[1]:
            failures.append(f"aspect {aspect:.3f}, outside {args.aspect_range[0]} to {args.aspect_range[1]}")
    elif abs(aspect - args.aspect) > args.aspect_tolerance:
        failures.append(f"aspect {aspect:.3f}, not {args.aspect} +- {args.aspect_tolerance}")
    if args.die and (abs(die_width - args.die[0]) > 0.0005 or abs(die_height - args.die[1]) > 0.0005):
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um, not the frozen {args.die[0]:.3f} x {args.die[1]:.3f}")
    if args.min_utilization is not None:
        if utilization < args.min_utilization:
            failures.append(f"utilization {utilization:.2f} %, under {args.min_utilization} %")
    elif not args.final and abs(utilization - args.utilization) > args.tolerance:
        failures.append(f"utilization {utilization:.2f} %, not {args.utilization} +- {args.tolerance}")

    figure = (f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.3f}, "
              f"core {right - left:.3f} x {top - bottom:.3f} um, utilization {utilization:.2f} %")
    if failures:
        sys.exit(f"FAIL outline: {figure}: " + "; ".join(failures))
    print(f"PASS outline: {figure}")


if __name__ == "__main__":
    main()
