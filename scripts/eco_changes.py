#!/usr/bin/env python3
"""Instances and nets that an ECO changed between two routed layouts, by cause."""

import argparse
import re
import sys

from cell_classes import NAME_PATTERNS
from layout_files import LayoutError, read_def

REPLACEMENT_PREFIX = "eco_replace_"
FILLER = re.compile(r"^(FILLER|DECAP)")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ROLE_PATTERNS = dict(NAME_PATTERNS)

CAUSES = (
    ("banned_swap", "banned swaps (resized from a banned cell)"),
    ("replacement", "replacements (banned cell removed, its new cells added)"),
    ("timing", "timing repair (setup, slew and load buffers, other resizes)"),
    ("hold", "hold repair (new hold buffers)"),
    ("other", "other"),
)


class ChangeError(Exception):
    pass


def read_banned(path):
    banned = set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            name = line.rstrip("\n").split("\t")[0].strip()
            if line.startswith("#") or not line.strip() or (number == 1 and name == "cell"):
                continue
            if not name or " " in name:
                raise ChangeError(f"{path}:{number}: unread line {line.strip()[:80]}")
            banned.add(name)
    if not banned:
        raise ChangeError(f"{path}: no banned cells")
    return banned


def read_wiring(path):
    """Each net's routed wiring as a sorted list of segments, with the statement counts."""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise ChangeError(f"{path}: no NETS section")
    declared = int(match.group(1))
    wiring = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ChangeError(f"{path}: unread net statement {statement.strip()[:80]}")
        segments = []
        for part in re.split(r"\s\+\s", " ".join(words))[1:]:
            keyword = part.split()[0]
            if keyword in WIRING:
                segments.extend(f"{keyword} {segment.strip()}" for segment in re.split(r"\sNEW\s", part[len(keyword):]))
        wiring[words[1].replace("\\", "")] = sorted(segments)
    if len(wiring) != declared:
        raise ChangeError(f"{path}: NETS declares {declared} statements, {len(wiring)} were read")
    counts = {}
    for section in ("COMPONENTS", "PINS"):
        match = re.search(rf"^{section}\s+(\d+)\s*;", text, re.M)
        counts[section] = int(match.group(1)) if match else None
    return wiring, counts


def read_layout(path):
    design = read_def(path)
    wiring, counts = read_wiring(path)
    for section, found in (("COMPONENTS", design.components), ("PINS", design.pins)):
        if counts[section] != len(found):
            raise ChangeError(f"{path}: {section} declares {counts[section]} statements, {len(found)} were read")
    cells = {name: component for name, component in design.components.items()
             if not FILLER.match(component.master)}
    fillers = {name: component for name, component in design.components.items()
               if FILLER.match(component.master)}
    return cells, fillers, wiring


def named(role, name):
    return ROLE_PATTERNS[role].fullmatch(name) is not None


def compare(start, final, banned):
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    both = set(start) & set(final)
    resized = sorted(name for name in both if start[name].master != final[name].master)
    moved = sorted(name for name in both if (start[name].x, start[name].y, start[name].orient)
                   != (final[name].x, final[name].y, final[name].orient))

    causes = {cause: [] for cause, _ in CAUSES}
    for name in resized:
        causes["banned_swap" if start[name].master in banned else "timing"].append(name)
    for name in moved:
        if name not in resized:
            causes["other"].append(name)

    # A replacement cell is named after the removed instance, with or
    # without a suffix, and goes to the longest removed name that fits.
    removed_banned = {name for name in removed if start[name].master in banned}
    replaced = {}
    for name in added:
        if not name.startswith(REPLACEMENT_PREFIX):
            continue
        rest = name[len(REPLACEMENT_PREFIX):]
        owners = [old for old in removed_banned if rest == old or rest.startswith(old + "_")]
        if owners:
            replaced[name] = max(owners, key=len)
    for name in removed:
        causes["replacement" if name in removed_banned else "other"].append(name)
    for name in added:
        if name in replaced:
            causes["replacement"].append(name)
        elif named("hold", name):
            causes["hold"].append(name)
        elif named("repair", name):
            causes["timing"].append(name)
        else:
            causes["other"].append(name)

    return {
        "added": added, "removed": removed, "resized": resized, "moved": moved,
        "causes": causes, "replaced": replaced, "removed_banned": sorted(removed_banned),
        "banned_left": sorted(name for name, cell in final.items() if cell.master in banned),
    }


def compare_nets(start, final):
    common = set(start) & set(final)
    return {
        "rerouted": sorted(name for name in common if start[name] != final[name]),
        "added": sorted(set(final) - set(start)),
        "removed": sorted(set(start) - set(final)),
    }


def report(changes, nets, fillers_changed, start_path, final_path):
    changed = len(changes["added"]) + len(changes["removed"]) + len(set(changes["resized"]) | set(changes["moved"]))
    both = len(set(changes["resized"]) & set(changes["moved"]))
    causes = changes["causes"]
    lines = [
        f"Changes from {start_path} to {final_path}",
        "",
        f"{'Instances':62} {'Count':>7}",
        f"{'added':62} {len(changes['added']):7d}",
        f"{'removed':62} {len(changes['removed']):7d}",
        f"{'resized':62} {len(changes['resized']):7d}",
        f"{'moved':62} {len(changes['moved']):7d}",
        f"{'  of these also resized':62} {both:7d}",
        f"{'changed instances':62} {changed:7d}",
        "",
        f"{'By cause':62} {'Count':>7}",
    ]
    for cause, label in CAUSES:
        lines.append(f"{label:62} {len(causes[cause]):7d}")
        if cause == "replacement":
            lines.append(f"{'  banned cells removed':62} {len(changes['removed_banned']):7d}")
            lines.append(f"{'  cells added':62} {len(changes['replaced']):7d}")
        if cause == "other":
            moved_only = [name for name in causes["other"] if name in changes["moved"]]
            removed = [name for name in causes["other"] if name in changes["removed"]]
            added = [name for name in causes["other"] if name in changes["added"]]
            lines.append(f"{'  moved only':62} {len(moved_only):7d}")
            lines.append(f"{'  removed, not banned':62} {len(removed):7d}")
            lines.append(f"{'  added under another name':62} {len(added):7d}")
    lines += [
        "",
        f"{'Nets':62} {'Count':>7}",
        f"{'rerouted':62} {len(nets['rerouted']):7d}",
        f"{'added':62} {len(nets['added']):7d}",
        f"{'removed':62} {len(nets['removed']):7d}",
        "",
        f"Banned cells left in the final layout: {len(changes['banned_left'])}.",
        f"Filler cells added, removed or moved (not counted above): {fillers_changed}.",
    ]
    unmatched = [name for name in changes["added"]
                 if name.startswith(REPLACEMENT_PREFIX) and name not in changes["replaced"]]
    for name in unmatched:
        lines.append(f"Replacement cell {name} names no removed banned instance.")
    return "\n".join(lines), changed


def rst_table(changes, nets, changed):
    entries = [("Change", "Count")]
    entries += [(label, len(changes[key])) for key, label in
                (("added", "instances added"), ("removed", "instances removed"),
                 ("resized", "instances resized"), ("moved", "instances moved"))]
    entries.append(("changed instances", changed))
    entries += [(label, len(changes["causes"][cause])) for cause, label in CAUSES]
    entries += [("nets rerouted", len(nets["rerouted"])), ("nets added", len(nets["added"])),
                ("nets removed", len(nets["removed"]))]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for label, count in entries:
        lines.append(f"   * - {label}")
        lines.append(f"     - {count:,}" if isinstance(count, int) else f"     - {count}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def", help="frozen routed layout")
    parser.add_argument("final_def", help="routed layout after the ECO")
    parser.add_argument("--banned", required=True,
                        help="banned cells, tab-separated, cell name first, after a header line")
    parser.add_argument("--rst", help="write the counts as a list-table to this file")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
        start_cells, start_fillers, start_wiring = read_layout(args.start_def)
        final_cells, final_fillers, final_wiring = read_layout(args.final_def)
    except (OSError, UnicodeDecodeError, LayoutError, ChangeError) as error:
        sys.exit(f"eco_changes: {error}")

    changes = compare(start_cells, final_cells, banned)
    nets = compare_nets(start_wiring, final_wiring)
    fillers_changed = len(set(start_fillers) ^ set(final_fillers)) + sum(
        1 for name in set(start_fillers) & set(final_fillers)
        if (start_fillers[name].x, start_fillers[name].y, start_fillers[name].master)
        != (final_fillers[name].x, final_fillers[name].y, final_fillers[name].master))
    text, changed = report(changes, nets, fillers_changed, args.start_def, args.final_def)
    print(text)
    if args.rst:
        with open(args.rst, "w") as output:
            output.write(rst_table(changes, nets, changed))


if __name__ == "__main__":
    main()
