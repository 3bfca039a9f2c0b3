#!/usr/bin/env python3
"""Placed cells of a routed layout by role, with their area and the core utilization."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

from layout_files import LayoutError, cell_kind, core_box, read_def, read_lef

# ROLES BY NAME
# Names that the flow's stages and the router's repair give to the cells
# they add, tried in this order. A synthesized cell keeps its netlist
# name (_123_, or a register or instance path with a dot or a dollar sign),
# and a kit-update replacement keeps the removed cell's name behind a
# prefix. Clock gates come from the RTL and count as logic.
NAMED_ROLES = (
    ("spare", r"spare_\d+_\w+"),
    ("hold", r"hold\d+"),
    ("clock", r"clkbuf_\w+|macro_clock_\d+|clone_\d+_macro_clock_\d+|(core|phy|ring)_clk_root|macro_gate_\w+|macro_tap_\d+"),
    ("port", r"input\d+|output\d+|scan_out(_\d+|\[\d+\])_driver"),
    ("scan_enable", r"scan_en_tree_\d+_\d+_buffer"),
    ("repair", r"rebuffer\d+|load_slew\d+|max_cap\d+|max_length\d+|split\d+|wire\d+|remap\d+|clone_\d+_\S+"),
    ("logic", r"_\d+_|eco_replace_\S+|read_bank_\w+|\S*[.$]\S*"),
)
NAME_PATTERNS = [(role, re.compile(pattern)) for role, pattern in NAMED_ROLES]

ROLES = (
    ("logic", "logic (synthesized cells)"),
    ("clock", "clock tree"),
    ("port", "port buffers"),
    ("hold", "hold cells"),
    ("repair", "setup, slew and load repair"),
    ("scan_enable", "scan-enable tree"),
    ("tie", "tie cells"),
    ("spare", "spare cells (metal-only changes)"),
)
LOGIC_PARTS = (("flop", "flops"), ("clock_gate", "clock gates"))
SPARE_PARTS = (("spare_flop", "flops"), ("spare_tie", "tie cells"))
HOLD_SINKS = (("scan", "scan links (SI pin)"), ("macro", "macro inputs"), ("port", "output ports"),
              ("other", "other sinks"), ("several", "sinks of several kinds"))

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
THROUGH = re.compile(r"^(BUF|HB|INV)")


class ClassError(Exception):
    pass


def section_counts(path):
    counts = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", line)
            if match:
                counts[match.group(1)] = int(match.group(2))
    return counts


def role_of(name, master):
    if NAME_PATTERNS[0][1].fullmatch(name):
        return "spare"
    if master.name.startswith("TIE"):
        return "tie"
    for role, pattern in NAME_PATTERNS[1:]:
        if pattern.fullmatch(name):
            return role
    raise ClassError(f"no role for cell {name} ({master.name})")


def hold_sinks(design, masters, roles):
    """Kinds of sink pins reached from each hold cell through buffers and inverters."""
    output_net = {}
    loads = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                if design.pins[pin].direction == "OUTPUT":
                    loads.setdefault(net, []).append((owner, pin))
                continue
            direction = masters[design.components[owner].master].pins.get(pin, [""])[0]
            if direction == "OUTPUT":
                output_net[owner] = net
            elif direction == "INPUT":
                loads.setdefault(net, []).append((owner, pin))

    def sinks(name, seen):
        found = set()
        for owner, pin in loads.get(output_net.get(name), []):
            if owner == "PIN":
                found.add("port")
                continue
            master = masters[design.components[owner].master]
            if THROUGH.match(master.name):
                if owner not in seen:
                    seen.add(owner)
                    found |= sinks(owner, seen)
            elif cell_kind(master) == "macro":
                found.add("macro")
            elif master.name.startswith("SDF") and pin == "SI":
                found.add("scan")
            else:
                found.add("other")
        return found

    kinds = Counter()
    for name, role in roles.items():
        if role != "hold":
            continue
        found = sinks(name, {name})
        if len(found) > 1:
            kinds["several"] += 1
        else:
            kinds[found.pop() if found else "other"] += 1
    return kinds


def port_input_holds(design, masters, roles, patterns):
    """Hold cells in the forward cones of the input ports that match, up to registers and macros."""
    loads = {}
    outputs = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            direction = masters[design.components[owner].master].pins.get(pin, [""])[0]
            if direction == "INPUT":
                loads.setdefault(net, []).append(owner)
            elif direction == "OUTPUT":
                outputs.setdefault(owner, []).append(net)
    queue = [net for net, connections in design.nets.items()
             if any(owner == "PIN" and design.pins[pin].direction == "INPUT"
                    and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns) for owner, pin in connections)]
    if not queue:
        raise ClassError(f"no input port matches {' '.join(patterns)}")
    seen = set()
    found = 0
    while queue:
        for owner in loads.get(queue.pop(), []):
            master = masters[design.components[owner].master]
            if owner in seen or FLOP.match(master.name) or master.name.startswith("ICG") or cell_kind(master) == "macro":
                continue
            seen.add(owner)
            found += roles.get(owner) == "hold"
            queue.extend(outputs.get(owner, []))
    return found


def classify(design, masters):
    roles = {}
    cells = Counter()
    area = Counter()
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise ClassError(f"no LEF for {component.master}")
        if not component.placed:
            raise ClassError(f"{component.name} is not placed")
        kind = cell_kind(master)
        if kind == "filler":
            continue
        if kind in ("tap", "macro"):
            role = kind
        else:
            role = role_of(component.name, master)
            roles[component.name] = role
            if role == "logic" and FLOP.match(master.name):
                cells["flop"] += 1
                area["flop"] += master.width * master.height
            elif role == "logic" and master.name.startswith("ICG"):
                cells["clock_gate"] += 1
                area["clock_gate"] += master.width * master.height
            elif role == "spare" and FLOP.match(master.name):
                cells["spare_flop"] += 1
                area["spare_flop"] += master.width * master.height
            elif role == "spare" and master.name.startswith("TIE"):
                cells["spare_tie"] += 1
                area["spare_tie"] += master.width * master.height
        cells[role] += 1
        area[role] += master.width * master.height
    return roles, cells, area


def rows(cells, area, sinks, port_holds=None):
    table = []
    for role, label in ROLES:
        # Spare cells are shown only on the layouts that hold them.
        if role == "spare" and not cells[role]:
            continue
        table.append((label, cells[role], area[role]))
        if role == "spare":
            table.extend((f"  {part_label}", cells[part], area[part]) for part, part_label in SPARE_PARTS)
        if role == "logic":
            table.extend((f"  {part_label}", cells[part], area[part]) for part, part_label in LOGIC_PARTS)
        if role == "hold":
            table.extend((f"  {sink_label}", sinks[sink], None) for sink, sink_label in HOLD_SINKS)
            if port_holds is not None:
                table.append(("  on the named input paths", port_holds, None))
    standard = sum(cells[role] for role, _ in ROLES)
    standard_area = sum(area[role] for role, _ in ROLES)
    table.append(("standard cells without taps", standard, standard_area))
    table.append(("taps", cells["tap"], area["tap"]))
    table.append(("macros", cells["macro"], area["macro"]))
    return table


def text_table(table, core_area, path):
    lines = [f"{'Class':32} {'Cells':>8} {'Area um2':>10}"]
    for label, count, cell_area in table:
        shown = "" if cell_area is None else f"{cell_area:10.1f}"
        lines.append(f"{label:32} {count:8d} {shown:>10}")
    lines.append("")
    standard = next(cell_area for label, _, cell_area in table if label == "standard cells without taps")
    taps = next(cell_area for label, _, cell_area in table if label == "taps")
    macros = next(cell_area for label, _, cell_area in table if label == "macros")
    lines.append(f"Core {core_area:.1f} um2 from the rows of {path}.")
    lines.append(f"Utilization {100.0 * (standard + taps) / core_area:.2f} % by standard cells and taps, "
                 f"{100.0 * (standard + taps + macros) / core_area:.2f} % with the macros.")
    return "\n".join(lines)


def rst_table(table, core_area):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    entries = [("Class", "Cells", "Area (um2)")]
    parent = ""
    for label, count, cell_area in table:
        if label.startswith("  "):
            label = f"{parent}: {label.strip()}"
        else:
            parent = label.split(" (")[0]
        entries.append((label, f"{count:,}", "" if cell_area is None else f"{cell_area:,.1f}"))
    entries.append(("core", "", f"{core_area:,.1f}"))
    for entry in entries:
        lines.append(f"   * - {entry[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in entry[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rst", help="write the table as a list-table to this file")
    parser.add_argument("--port-inputs", nargs="+", metavar="PATTERN",
                        help="also count the hold cells on the paths from these input ports")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        headers = section_counts(args.def_file)
        found = {"COMPONENTS": len(design.components), "PINS": len(design.pins), "NETS": len(design.nets)}
        for section, count in found.items():
            if headers.get(section) != count:
                raise ClassError(f"{section} declares {headers.get(section)} statements, {count} were read")
        roles, cells, area = classify(design, masters)
        sinks = hold_sinks(design, masters, roles)
        port_holds = port_input_holds(design, masters, roles, args.port_inputs) if args.port_inputs else None
        left, bottom, right, top = core_box(design)
    except (OSError, LayoutError, ClassError) as error:
        sys.exit(f"cell_classes: {args.def_file}: {error}")

    table = rows(cells, area, sinks, port_holds)
    core_area = (right - left) * (top - bottom)
    print(text_table(table, core_area, args.def_file))
    if args.rst:
        with open(args.rst, "w") as output:
            output.write(rst_table(table, core_area))


if __name__ == "__main__":
    main()
