#!/usr/bin/env python3
"""Changes of a metal-only revision against its base layout: spares used, connections, nets rerouted."""

import argparse
import re
import sys

from layout_files import LayoutError, read_def

STATEMENT = re.compile(r"^\s*- ", re.M)


def read_spares(path):
    spares = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#") or (number == 1 and words[0] == "name"):
                continue
            if len(words) < 3:
                raise LayoutError(f"{path}:{number}: unread line {line.strip()[:80]}")
            spares[words[0].replace("\\", "")] = (words[1], words[2])
    if not spares:
        raise LayoutError(f"{path}: no spare cell")
    return spares


def wiring(path):
    """Each regular net's wiring as written, without its connections."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path}: no NETS section")
    body = match.group(1)
    starts = [found.start() for found in STATEMENT.finditer(body)]
    nets = {}
    for index, start in enumerate(starts):
        statement = body[start:starts[index + 1] if index + 1 < len(starts) else len(body)]
        name = statement.split()[1].replace("\\", "")
        parts = statement.split("+", 1)
        nets[name] = " ".join(parts[1].split()) if len(parts) > 1 else ""
    return nets


def pin_nets(design):
    found = {}
    for net, pins in design.nets.items():
        for pin in pins:
            found[pin] = net
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the base layout")
    parser.add_argument("final", help="DEF of the revision")
    parser.add_argument("--spares", required=True, help="spare list: name, type, cluster, x, y")
    args = parser.parse_args()

    try:
        start = read_def(args.start)
        final = read_def(args.final)
        spares = read_spares(args.spares)
        start_wiring = wiring(args.start)
        final_wiring = wiring(args.final)
    except (OSError, LayoutError) as error:
        print(f"FAIL metal changes: {error}")
        return 1

    # INSTANCES
    faults = []
    added = sorted(set(final.components) - set(start.components))
    removed = sorted(set(start.components) - set(final.components))
    resized = []
    moved = []
    for name in sorted(set(start.components) & set(final.components)):
        before = start.components[name]
        after = final.components[name]
        if before.master != after.master:
            resized.append(name)
        if (before.x, before.y, before.orient) != (after.x, after.y, after.orient):
            moved.append(name)
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)}")
        for name in names[:10]:
            print(f"  {name}")
        if names:
            faults.append(f"{len(names)} cells {label}")

    # CONNECTIONS
    before = pin_nets(start)
    after = pin_nets(final)
    changes = []
    for pin in sorted(set(before) | set(after)):
        if before.get(pin) != after.get(pin):
            changes.append((pin, before.get(pin, "open"), after.get(pin, "open")))
    used = sorted({owner for (owner, _), _, _ in changes if owner in spares})
    print(f"spares used: {len(used)}")
    for name in used:
        kind, cluster = spares[name]
        print(f"  {name} {kind} cluster {cluster}")
    print(f"connections changed: {len(changes)}")
    for (owner, pin), old, new in changes:
        print(f"  {owner}/{pin} {old} -> {new}")
    outside = sorted({owner for (owner, _), _, _ in changes if owner not in spares})
    if len(outside) > 1:
        faults.append(f"connections of {len(outside)} cells outside the spares changed, such as {outside[:3]}")

    # NETS
    nets_added = sorted(set(final_wiring) - set(start_wiring))
    nets_removed = sorted(set(start_wiring) - set(final_wiring))
    rerouted = sorted(name for name in set(start_wiring) & set(final_wiring)
                      if start_wiring[name] != final_wiring[name])
    changed_nets = {net for _, old, new in changes for net in (old, new) if net != "open"}
    print(f"nets added: {len(nets_added)}")
    for name in nets_added:
        print(f"  {name}")
    print(f"nets rerouted: {len(rerouted)} of {len(changed_nets)} changed nets")
    for name in rerouted:
        print(f"  {name}")
    if nets_removed:
        faults.append(f"{len(nets_removed)} nets removed")
    unchanged = sorted(set(rerouted) - changed_nets)
    if unchanged:
        faults.append(f"{len(unchanged)} nets rerouted without a changed connection, such as {unchanged[:3]}")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    print(f"PASS metal changes: {len(used)} spares, {len(changes)} connections, "
          f"{len(rerouted) + len(nets_added)} nets routed, no instance added, removed, resized or moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
