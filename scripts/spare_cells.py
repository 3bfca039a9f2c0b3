#!/usr/bin/env python3
"""Spare cells of a layout: their list, their ties and their reach."""

import argparse
import math
import re
import sys
from collections import Counter

from layout_files import LayoutError, cell_kind, read_def, read_lef

SPARE = re.compile(r"(spare_\d+)_\w+")


class SpareError(Exception):
    pass


def read_clusters(path):
    """The cells of one cluster and each planned cluster's site."""
    cells = None
    sites = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cells":
                cells = Counter(words[1:])
            elif words[0] == "cluster" and len(words) == 4:
                sites[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise SpareError(f"{path}: unread line {line.strip()}")
    if not cells or not sites:
        raise SpareError(f"{path}: no cell list or no cluster")
    return cells, sites


def centre(component, master):
    if component.orient in ("E", "W", "FE", "FW"):
        return component.x + master.height / 2, component.y + master.width / 2
    return component.x + master.width / 2, component.y + master.height / 2


def short_name(master):
    return re.sub(r"_ASAP7_\w+$", "", master).lower()


def check(design, masters, cells, sites, high_gates, buffer_loads, reach):
    faults = []
    spares = {}
    for name, component in design.components.items():
        match = SPARE.fullmatch(name)
        if name.startswith("spare_") and not match:
            faults.append(f"{name}: a spare name without its cluster")
        elif match:
            spares[name] = (match.group(1), component)

    # COUNTS
    found = {}
    for name, (cluster, component) in spares.items():
        found.setdefault(cluster, Counter())[component.master] += 1
    for cluster in sorted(set(sites) | set(found)):
        if cluster not in sites:
            faults.append(f"{cluster}: a cluster that the spare step did not plan")
            continue
        have = found.get(cluster, Counter())
        for master in sorted(set(cells) | set(have)):
            if have[master] != cells[master]:
                faults.append(f"{cluster}: {have[master]} {master}, {cells[master]} planned")

    # TIES
    # Each spare input sits on a net of its own cluster's tie, which holds
    # nothing but that cluster's spares, or on the output of the spare buffer
    # paired with it. Other gate outputs stay open, and the flops keep their
    # clock and scan pins.
    load_of = {load: buffer for buffer, load in buffer_loads.items()}
    nets_of = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            nets_of[(owner, pin)] = net
    for name, (cluster, component) in sorted(spares.items()):
        master = masters[component.master]
        if not component.placed:
            faults.append(f"{name}: not placed")
        tie = master.name.startswith("TIE")
        flop = master.name.startswith(("SDF", "DFF"))
        for pin, (direction, _, _) in sorted(master.pins.items()):
            net = nets_of.get((name, pin))
            if tie or direction not in ("INPUT", "OUTPUT"):
                continue
            if flop and pin != "D":
                if net is None:
                    faults.append(f"{name}/{pin}: unconnected")
                continue
            if direction == "OUTPUT" and master.name in buffer_loads:
                expected = f"{cluster}_{short_name(master.name)}_out"
                others = [(owner, owner_pin) for owner, owner_pin in design.nets.get(net, []) if owner != name]
                if net != expected or not others or any(
                        owner not in spares or spares[owner][0] != cluster
                        or design.components[owner].master != buffer_loads[master.name] for owner, _ in others):
                    faults.append(f"{name}/{pin}: on {net or 'no net'}, not on {expected} to its paired "
                                  f"{buffer_loads[master.name]} alone")
                continue
            if direction == "OUTPUT":
                if net is not None and len(design.nets[net]) > 1:
                    faults.append(f"{name}/{pin}: drives net {net}")
                continue
            if master.name in load_of and not flop:
                expected = f"{cluster}_{short_name(load_of[master.name])}_out"
            else:
                level = "high" if master.name in high_gates and not flop else "low"
                expected = f"{cluster}_{level}"
            if net != expected:
                faults.append(f"{name}/{pin}: on {net or 'no net'}, not on {expected}")
    for cluster in sorted(sites):
        for level, pin in (("high", "H"), ("low", "L")):
            net = f"{cluster}_{level}"
            for owner, owner_pin in design.nets.get(net, []):
                if owner not in design.components:
                    faults.append(f"{net}: reaches {owner}/{owner_pin}, which is not a component")
                elif not owner.startswith(f"{cluster}_"):
                    faults.append(f"{net}: reaches {owner}/{owner_pin} outside its cluster")
                elif masters[design.components[owner].master].name.startswith("TIE") and owner_pin != pin:
                    faults.append(f"{net}: driven by {owner}/{owner_pin}")
            drivers = [owner for owner, owner_pin in design.nets.get(net, []) if owner_pin == pin
                       and owner in design.components
                       and masters[design.components[owner].master].name.startswith("TIE")]
            if len(drivers) != 1:
                faults.append(f"{net}: {len(drivers)} tie cells drive it")

    # REACH
    points = {}
    for name, (cluster, component) in spares.items():
        points.setdefault(cluster, []).append(centre(component, masters[component.master]))
    centres = {cluster: (sum(x for x, _ in xy) / len(xy), sum(y for _, y in xy) / len(xy))
               for cluster, xy in points.items()}
    farthest = (0.0, None, None)
    gates = 0
    for name, component in design.components.items():
        master = masters[component.master]
        if name in spares or cell_kind(master) != "standard":
            continue
        gates += 1
        x, y = centre(component, master)
        distance, cluster = min((math.hypot(x - cx, y - cy), key) for key, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, name, cluster)
    if farthest[1] is not None and farthest[0] > reach:
        faults.append(f"{farthest[1]}: {farthest[0]:.1f} um from the nearest cluster {farthest[2]}, "
                      f"over the {reach:.1f} um reach")
    return spares, centres, farthest, gates, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clusters", required=True, help="cluster list written by the spare step")
    parser.add_argument("--high-gates", nargs="*", default=[], help="gates whose inputs are tied high")
    parser.add_argument("--buffer-loads", nargs="*", default=[], metavar="BUFFER:LOAD",
                        help="spare buffers that drive the input of another spare")
    parser.add_argument("--reach", type=float, required=True, help="farthest allowed gate to cluster distance, um")
    parser.add_argument("-o", "--output", help="spare list to write")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        cells, sites = read_clusters(args.clusters)
        for component in design.components.values():
            if component.master not in masters:
                raise SpareError(f"no LEF for {component.master}")
        buffer_loads = dict(pair.split(":", 1) for pair in args.buffer_loads)
        spares, centres, farthest, gates, faults = check(design, masters, cells, sites, args.high_gates,
                                                         buffer_loads, args.reach)
    except (OSError, LayoutError, SpareError) as error:
        sys.exit(f"FAIL spare cells: cannot run: {error}")
    if not spares:
        sys.exit(f"FAIL spare cells: no spare cell in {args.def_file}")

    by_type = Counter(component.master for _, component in spares.values())
    standard = sum(1 for component in design.components.values()
                   if cell_kind(masters[component.master]) == "standard")
    for master, count in sorted(by_type.items()):
        print(f"SPARE {master:24} {count:5d}")
    print(f"SPARE {len(spares)} spare cells in {len(centres)} clusters, "
          f"{100.0 * len(spares) / standard:.2f} % of {standard} placed cells")
    if farthest[1] is not None:
        print(f"SPARE farthest of {gates} function gates: {farthest[1]}, {farthest[0]:.1f} um "
              f"from {farthest[2]} (reach {args.reach:.1f} um)")

    if args.output:
        with open(args.output, "w") as output:
            output.write(f"# written by scripts/spare_cells.py from {args.def_file}: "
                         "instance, cell, cluster, placement origin x and y in um\n")
            for name, (cluster, component) in sorted(spares.items()):
                output.write(f"{name} {component.master} {cluster} {component.x:.3f} {component.y:.3f}\n")

    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        sys.exit(f"FAIL spare cells: {len(faults)} faults in {args.def_file}")
    print(f"PASS spare cells: every planned cluster complete and tied, every function gate within reach")


if __name__ == "__main__":
    main()
