#!/usr/bin/env python3
"""Order of the signal pins along each die edge, against a released layout."""

import argparse
import os
import re
import sys

EDGES = ("south", "north", "west", "east")
SUPPLY_USES = ("POWER", "GROUND")

# DEF orientations, as transforms of a shape point about the pin origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
IGNORED = ("NET", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PORT")


class PinError(Exception):
    pass


def read_points(words, start, count, where):
    points = []
    index = start
    for _ in range(count):
        if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
            raise PinError(f"{where}: expected a point at '{' '.join(words[index:index + 4])}'")
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise PinError(f"{where}: unread point '{' '.join(words[index:index + 4])}'") from None
        index += 4
    return points, index


def read_pin(statement, where):
    """Name, supply flag, shape points and placement of one PINS statement."""
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise PinError(f"{where}: unread pin statement '{statement.strip()[:80]}'")
    pin = {"name": words[1].replace("\\", ""), "supply": False, "shapes": [], "placements": []}
    where = f"{where}: pin {pin['name']}"

    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise PinError(f"{where}: unread words '{' '.join(words[index:index + 6])}'")
        keyword = words[index + 1]
        index += 2
        end = next((i for i in range(index, len(words)) if words[i] == "+"), len(words))

        if keyword in ("PLACED", "FIXED", "COVER"):
            points, index = read_points(words, index, 1, where)
            if index >= end or words[index] not in ORIENTATIONS:
                raise PinError(f"{where}: no orientation after {keyword}")
            pin["placements"].append((points[0], words[index]))
            index += 1
        elif keyword == "LAYER":
            index += 1
            while index < end and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = read_points(words, index, 2, where)
            pin["shapes"].append(points)
        elif keyword == "POLYGON":
            index += 1
            while index < end and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            count = (end - index) // 4
            points, index = read_points(words, index, count, where)
            if count < 3:
                raise PinError(f"{where}: a polygon of {count} points")
            pin["shapes"].append(points)
        elif keyword == "SPECIAL":
            pin["supply"] = True
        elif keyword == "USE":
            if index < end and words[index] in SUPPLY_USES:
                pin["supply"] = True
            index = end
        elif keyword in IGNORED or keyword.startswith("ANTENNA"):
            index = end
        else:
            raise PinError(f"{where}: unread keyword {keyword}")

        if index != end:
            raise PinError(f"{where}: unread words '{' '.join(words[index:end])}' after {keyword}")
    return pin


def read_pins(path):
    """The die rectangle and the PINS statements of a DEF, in database units."""
    die = None
    statements = []
    declared = None
    with open(path) as layout:
        for line in layout:
            if declared is None:
                if line.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise PinError(f"{path}: DIEAREA is not a rectangle of two points")
                    (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in points)
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                match = re.match(r"^PINS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    text = []
            elif line.startswith("END PINS"):
                statements = [part for part in "".join(text).split(";") if part.strip()]
                break
            else:
                text.append(line)
        else:
            raise PinError(f"{path}: no PINS section" if declared is None else f"{path}: PINS has no end")
    if die is None:
        raise PinError(f"{path}: no DIEAREA before the PINS section")
    if len(statements) != declared:
        raise PinError(f"{path}: PINS declares {declared} statements, {len(statements)} were read")
    pins = [read_pin(statement, path) for statement in statements]
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin name occurs twice")
    return die, pins


def place(pin, die):
    """The edge of one placed pin and its position along it, or a problem."""
    if len(pin["placements"]) != 1:
        return None, None, f"{pin['name']} has {len(pin['placements'])} placements, not one"
    (origin_x, origin_y), orientation = pin["placements"][0]
    transform = ORIENTATIONS[orientation]
    points = [transform(x, y) for shape in pin["shapes"] for x, y in shape] or [(0, 0)]
    x0 = origin_x + min(x for x, _ in points)
    x1 = origin_x + max(x for x, _ in points)
    y0 = origin_y + min(y for _, y in points)
    y1 = origin_y + max(y for _, y in points)

    touches = [edge for edge, on in (("south", y0 == die[1]), ("north", y1 == die[3]),
                                     ("west", x0 == die[0]), ("east", x1 == die[2])) if on]
    if not touches:
        return None, None, f"{pin['name']} lies on no die edge"
    if len(touches) > 1:
        return None, None, f"{pin['name']} lies on the {' and '.join(touches)} die edges"
    edge = touches[0]
    position = x0 + x1 if edge in ("south", "north") else y0 + y1
    return edge, position, None


def edge_order(path):
    """Signal pins in order along each edge, the supply pins left out, and the problems found."""
    die, pins = read_pins(path)
    placed = {edge: [] for edge in EDGES}
    names = set()
    problems = []
    supplies = 0
    for pin in pins:
        if pin["supply"]:
            supplies += 1
            continue
        names.add(pin["name"])
        edge, position, problem = place(pin, die)
        if problem:
            problems.append(problem)
        else:
            placed[edge].append((position, pin["name"]))

    order = {}
    for edge in EDGES:
        ranked = sorted(placed[edge])
        for (first, a), (second, b) in zip(ranked, ranked[1:]):
            if first == second:
                problems.append(f"{a} and {b} share one position on the {edge} edge")
        order[edge] = [name for _, name in ranked]
    return order, names, problems, supplies


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, problems, figure):
        if problems:
            self.failures += 1
            print(f"FAIL {name}: {figure}")
            for problem in problems[:10]:
                print(f"  {problem}")
            if len(problems) > 10:
                print(f"  and {len(problems) - 10} more")
        else:
            print(f"PASS {name}: {figure}")


def compare(report, order, names, reference, reference_names):
    edge_of = {name: edge for edge in EDGES for name in order[edge]}
    reference_edge = {name: edge for edge in EDGES for name in reference[edge]}

    problems = [f"{name} is missing" for name in sorted(reference_names - names)]
    problems += [f"{name} is not in the reference" for name in sorted(names - reference_names)]
    report.item("pin set", problems, f"{len(names)} signal pins, {len(reference_names)} in the reference")

    for edge in EDGES:
        problems = [f"{name} moved to the {edge_of[name]} edge" for name in reference[edge]
                    if edge_of.get(name, edge) != edge]
        problems += [f"{name} came from the {reference_edge[name]} edge" for name in order[edge]
                     if reference_edge.get(name, edge) != edge]
        common = {name for name in order[edge] if reference_edge.get(name) == edge}
        sequence = [name for name in order[edge] if name in common]
        expected = [name for name in reference[edge] if name in common]
        moved = sum(1 for a, b in zip(sequence, expected) if a != b)
        if moved:
            index = next(i for i, (a, b) in enumerate(zip(sequence, expected)) if a != b)
            problems.insert(0, f"{sequence[index]} before {expected[index]}, the reference has {expected[index]} first "
                               f"(place {index + 1} of {len(common)})")
        report.item(f"pin order {edge}", problems,
                    f"{len(order[edge])} pins, {moved} of {len(common)} shared pins out of place")


def pin_shapes(pin):
    """The absolute shape rectangles of one placed pin, in database units."""
    if len(pin["placements"]) != 1:
        return None
    (origin_x, origin_y), orientation = pin["placements"][0]
    transform = ORIENTATIONS[orientation]
    shapes = []
    for shape in pin["shapes"]:
        points = [transform(x, y) for x, y in shape]
        shapes.append((origin_x + min(x for x, _ in points), origin_y + min(y for _, y in points),
                       origin_x + max(x for x, _ in points), origin_y + max(y for _, y in points)))
    return sorted(shapes)


def compare_positions(report, path, reference_path):
    die, pins = read_pins(path)
    reference_die, reference_pins = read_pins(reference_path)
    report.item("die area", [] if die == reference_die else [f"{die} here, {reference_die} in the reference"],
                f"{die[2] - die[0]} x {die[3] - die[1]} database units")

    here = {pin["name"]: pin for pin in pins if not pin["supply"]}
    there = {pin["name"]: pin for pin in reference_pins if not pin["supply"]}
    problems = [f"{name} is missing" for name in sorted(set(there) - set(here))]
    problems += [f"{name} is not in the reference" for name in sorted(set(here) - set(there))]
    moved = 0
    for name in sorted(set(here) & set(there)):
        shapes = pin_shapes(here[name])
        expected = pin_shapes(there[name])
        if shapes is None or expected is None:
            problems.append(f"{name} has no single placement here or in the reference")
        elif not shapes or shapes != expected:
            moved += 1
            problems.append(f"{name} at {shapes}, the reference has {expected}")
    report.item("pin positions", problems,
                f"{len(here)} signal pins, {moved} of {len(set(here) & set(there))} shared pins away from "
                f"their reference shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check", help="compare a layout's pin order with the reference")
    check.add_argument("def_file")
    check.add_argument("--reference", required=True, help="the released layout")
    positions = commands.add_parser("positions", help="compare every pin's shapes with the reference")
    positions.add_argument("def_file")
    positions.add_argument("--reference", required=True, help="the layout whose slot is kept")
    write = commands.add_parser("order", help="write the reference order, one 'EDGE NAME' line a pin")
    write.add_argument("reference")
    write.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        if args.command == "positions":
            compare_positions(report, args.def_file, args.reference)
            if report.failures:
                print(f"FAIL pin positions: {report.failures} items failed against {args.reference}")
                sys.exit(1)
            print(f"PASS pin positions: every pin as in {args.reference}")
            return

        if args.command == "order":
            # An order file left from an earlier run must not outlive a failure.
            if os.path.exists(args.output):
                os.remove(args.output)
            order, _, problems, supplies = edge_order(args.reference)
            report.item("pin edges", problems, f"{args.reference}, {supplies} supply pins left out")
            if report.failures:
                sys.exit(f"FAIL pin order: no order written to {args.output}")
            with open(args.output + ".new", "w") as output:
                for edge in EDGES:
                    output.writelines(f"{edge} {name}\n" for name in order[edge])
            os.replace(args.output + ".new", args.output)
            counts = ", ".join(f"{len(order[edge])} {edge}" for edge in EDGES)
            print(f"PASS pin order: {counts} written to {args.output}")
            return

        reference, reference_names, reference_problems, reference_supplies = edge_order(args.reference)
        order, names, problems, supplies = edge_order(args.def_file)
    except (OSError, UnicodeDecodeError, PinError) as error:
        print(f"FAIL pin order: cannot run: {error}", file=sys.stderr)
        sys.exit(2)

    report.item("pin edges", [f"reference: {problem}" for problem in reference_problems] + problems,
                f"every signal pin on one edge at its own position, supply pins left out "
                f"({supplies} here, {reference_supplies} in the reference)")
    compare(report, order, names, reference, reference_names)
    if report.failures:
        print(f"FAIL pin order: {report.failures} items failed against {args.reference}")
        sys.exit(1)
    print(f"PASS pin order: the order along every edge of {args.reference}")


if __name__ == "__main__":
    main()
