#!/usr/bin/env python3
"""Splice the wiring of rerouted nets from a routing session's DEF into the patched DEF."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*- ", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpliceError(Exception):
    pass


def section(text, name):
    """Start and end offsets of a section's body, and its header line."""
    head = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not head or not end or end.start() < head.end():
        raise SpliceError(f"no {name} section")
    return head, end.start()


def statements(body):
    """Each statement of a section by its name, in order."""
    starts = [match.start() for match in STATEMENT.finditer(body)]
    found = {}
    order = []
    for index, start in enumerate(starts):
        stop = starts[index + 1] if index + 1 < len(starts) else len(body)
        text = body[start:stop]
        name = text.split()[1]
        if name in found:
            raise SpliceError(f"{name} is listed twice")
        found[name] = text
        order.append(name)
    return found, order


def connections(statement):
    head = statement.split("+", 1)[0]
    return sorted(PIN.findall(head))


def splice(patched, routed, names):
    nets_head, nets_end = section(patched, "NETS")
    patched_nets, order = statements(patched[nets_head.end():nets_end])
    routed_head, routed_end = section(routed, "NETS")
    routed_nets, _ = statements(routed[routed_head.end():routed_end])

    for name in names:
        if name not in patched_nets or name not in routed_nets:
            raise SpliceError(f"net {name} is missing from a DEF")
        if "+ ROUTED" in patched_nets[name]:
            raise SpliceError(f"net {name} still has wiring in the patched DEF")
        if "+ ROUTED" not in routed_nets[name]:
            raise SpliceError(f"net {name} has no wiring in the routed DEF")
        if connections(patched_nets[name]) != connections(routed_nets[name]):
            raise SpliceError(f"net {name} connects other pins in the routed DEF")
        patched_nets[name] = routed_nets[name]
    nets = "".join(patched_nets[name] for name in order)

    # Vias that the router made for the new wiring.
    added = []
    if not re.search(r"^VIAS \d+ ;", routed, re.M):
        text = patched[:nets_head.start()] + nets_head.group(0) + nets + patched[nets_end:]
        return text, added
    vias_head, vias_end = section(patched, "VIAS")
    patched_vias, via_order = statements(patched[vias_head.end():vias_end])
    routed_vias_head, routed_vias_end = section(routed, "VIAS")
    routed_vias, routed_via_order = statements(routed[routed_vias_head.end():routed_vias_end])
    for name in routed_via_order:
        if name not in patched_vias:
            added.append(name)
            via_order.append(name)
            patched_vias[name] = routed_vias[name]
        elif patched_vias[name] != routed_vias[name]:
            raise SpliceError(f"via {name} differs between the DEFs")
    vias = "".join(patched_vias[name] for name in via_order)

    text = (patched[:vias_head.start()] + f"VIAS {len(via_order)} ;\n" + vias
            + patched[vias_end:nets_head.start()] + nets_head.group(0) + nets + patched[nets_end:])
    return text, added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="file of the changed nets, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as lines:
        names = [line.strip() for line in lines if line.strip()]
    if not names:
        print(f"FAIL {args.nets} lists no net")
        return 1
    try:
        with open(args.patched) as file:
            patched = file.read()
        with open(args.routed) as file:
            routed = file.read()
        text, added = splice(patched, routed, names)
    except (OSError, SpliceError) as error:
        print(f"FAIL splice: {error}")
        return 1
    with open(args.output, "w") as file:
        file.write(text)
    print(f"splice: wiring of {len(names)} nets taken from {args.routed}, {len(added)} vias added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
