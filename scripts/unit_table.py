#!/usr/bin/env python3
"""Cells, flops and area of each unit of the plan, against the flat synthesized netlist."""

import argparse
import re
import sys

from layout_files import LayoutError, read_lef
from wrapper_instances import INSTANCE, base, read_modules, walk

# Units of the plan. Wrappers, synchronizers, counters and the CRC count in
# the unit that holds them.
UNITS = (
    "llb_rx_lane", "llb_deskew_fifo", "llb_deskew",
    "llb_rx_path", "llb_rx_gearbox", "llb_rx_frame", "llb_rx_buffer", "llb_isp_out",
    "llb_tx_path", "llb_cam_in", "llb_tx_frame", "llb_link_ctrl", "llb_replay", "llb_tx_mux",
    "llb_tx_gearbox", "llb_tx_lane_fifo", "llb_tx_lane_out",
    "llb_regs", "llb_ring_node",
)
FIELDS = ("cells", "flops", "area", "macros", "macro_area")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class TableError(Exception):
    pass


def read_counts(path):
    counts = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.rstrip("\n").split("\t")
            if len(words) != 1 + len(FIELDS):
                raise TableError(f"{path}:{number}: unread line {line.strip()[:80]}")
            try:
                values = [int(words[1]), int(words[2]), float(words[3]), int(words[4]), float(words[5])]
            except ValueError:
                raise TableError(f"{path}:{number}: unread figures {line.strip()[:80]}")
            instance = "" if words[0] == "-" else words[0].replace("/", ".")
            if instance in counts:
                raise TableError(f"{path}:{number}: {words[0]} listed twice")
            counts[instance] = dict(zip(FIELDS, values))
    if not counts:
        raise TableError(f"{path}: no counts")
    return counts


def count_flat(path, masters):
    totals = dict.fromkeys(FIELDS, 0)
    totals["area"] = totals["macro_area"] = 0.0
    modules = 0
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module"):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if not match:
                continue
            master = match.group(1)
            if master not in masters:
                raise TableError(f"{path}: no LEF for {master}")
            area = masters[master].width * masters[master].height
            if masters[master].kind.startswith("BLOCK"):
                totals["macros"] += 1
                totals["macro_area"] += area
                continue
            totals["cells"] += 1
            totals["area"] += area
            if FLOP.match(master):
                totals["flops"] += 1
    if modules != 1 or not totals["cells"]:
        raise TableError(f"{path}: not one flat module with cells")
    return totals


def unit_rows(counts, modules, top):
    instances = []
    walk(modules, top, "", {base(module) for module in modules}, instances)
    known = {path: module for module, path in instances}
    units = [(module, path) for module, path in instances if module in UNITS]
    for module in UNITS:
        if not any(kind == module for kind, _ in units):
            raise TableError(f"no instance of {module} under {top}")

    rows = {path: dict.fromkeys(FIELDS, 0) for _, path in units}
    rows[""] = dict.fromkeys(FIELDS, 0)
    for instance, figures in counts.items():
        if instance and instance not in known:
            raise TableError(f"instance {instance} of the report is not in the hierarchy")
        owner = ""
        for _, path in units:
            if (instance == path or instance.startswith(path + ".")) and len(path) > len(owner):
                owner = path
        for field in FIELDS:
            rows[owner][field] += figures[field]
    units.sort(key=lambda unit: (UNITS.index(unit[0]), unit[1]))
    order = [("", top)] + [(path, module) for module, path in units]
    return [(path, module, rows[path]) for path, module in order]


def total(rows):
    return {field: sum(figures[field] for _, _, figures in rows) for field in FIELDS}


def text_table(rows, summed, flat, flat_path):
    lines = [f"{'Instance':40} {'Unit':18} {'Cells':>7} {'Flops':>6} {'Area um2':>9} {'Macros':>6}"]
    for path, module, figures in rows:
        lines.append(f"{path or '(top level)':40} {module:18} {figures['cells']:7d} {figures['flops']:6d} "
                     f"{figures['area']:9.1f} {figures['macros']:6d}")
    lines.append(f"{'total':40} {'':18} {summed['cells']:7d} {summed['flops']:6d} "
                 f"{summed['area']:9.1f} {summed['macros']:6d}")
    lines.append(f"{'flat netlist':40} {'':18} {flat['cells']:7d} {flat['flops']:6d} "
                 f"{flat['area']:9.1f} {flat['macros']:6d}")
    lines.append("")
    lines.append(f"Flat netlist {flat_path}: {flat['cells']} standard cells and {flat['macros']} macros, "
                 f"{flat['cells'] + flat['macros']} in all.")
    difference = summed["cells"] - flat["cells"]
    lines.append(f"By unit {summed['cells']} standard cells, {difference:+d} ({100.0 * difference / flat['cells']:+.2f} %) "
                 f"against the flat netlist; flops {summed['flops'] - flat['flops']:+d}, "
                 f"cell area {summed['area'] - flat['area']:+.1f} um2.")
    lines.append(f"Macro area {summed['macro_area']:.1f} um2 by Liberty, {flat['macro_area']:.1f} um2 by LEF.")
    return "\n".join(lines)


def rst_table(rows, summed):
    lines = [".. list-table::", "   :header-rows: 1", ""]

    def row(cells):
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])

    row(["Instance", "Unit", "Cells", "Flops", "Area (um2)", "Macros"])
    for path, module, figures in rows:
        name = f"``{path}``" if path else "top level"
        row([name, f"``{module}``", f"{figures['cells']:,}", f"{figures['flops']:,}",
             f"{figures['area']:,.1f}", str(figures["macros"])])
    row(["total", "", f"{summed['cells']:,}", f"{summed['flops']:,}", f"{summed['area']:,.1f}",
         str(summed["macros"])])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("counts", help="cells, flops and area by instance, from the synthesis by unit")
    parser.add_argument("--hierarchy", required=True, help="elaborated netlist with the hierarchy kept")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat", required=True, help="flat synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rst", help="write the table as a list-table to this file")
    args = parser.parse_args()

    try:
        counts = read_counts(args.counts)
        modules = read_modules(args.hierarchy)
        if args.top not in modules:
            raise TableError(f"no module {args.top} in {args.hierarchy}")
        rows = unit_rows(counts, modules, args.top)
        flat = count_flat(args.flat, read_lef(args.lef))
    except (OSError, LayoutError, TableError) as error:
        sys.exit(f"unit_table: {error}")

    summed = total(rows)
    print(text_table(rows, summed, flat, args.flat))
    if args.rst:
        with open(args.rst, "w") as output:
            output.write(rst_table(rows, summed))


if __name__ == "__main__":
    main()
