#!/usr/bin/env python3
"""Fails on any instance of a cell that the kit update bans, in gate-level Verilog or DEF."""

import argparse
import re
import sys

from layout_files import LayoutError, read_def

SHOWN = 5


class NetlistError(Exception):
    pass


def read_banned(path):
    banned = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and fields[0] == "cell":
                continue
            if len(fields) < 2 or not fields[0] or not fields[1]:
                raise NetlistError(f"{path}:{number}: unread row {line.strip()!r}")
            banned[fields[0]] = fields[1]
    if not banned:
        raise NetlistError(f"{path}: no banned cell")
    return banned


# VERILOG
# Structural Verilog as the flow writes it: declarations, assigns and one
# instance per statement. Any other statement stops the check.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},;:.#=~&|^+\-])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg", "assign", "parameter",
                "localparam"}


def verilog_tokens(path):
    with open(path) as file:
        text = file.read()
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unread text {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            found.append((match.group(kind), line))
        line += match.group(kind).count("\n")
        position = match.end()
    return found


def read_verilog(path):
    items = verilog_tokens(path)
    instances = []
    modules = 0
    position = 0
    inside = False

    def statement_end(start):
        depth = 0
        for index in range(start, len(items)):
            word = items[index][0]
            if word in ("(", "[", "{"):
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            elif word == ";" and depth == 0:
                return index
        raise NetlistError(f"{path}:{items[start][1]}: statement without ';'")

    while position < len(items):
        word, line = items[position]
        if word == "module":
            if inside:
                raise NetlistError(f"{path}:{line}: module inside a module")
            inside = True
            modules += 1
            position = statement_end(position) + 1
            continue
        if word == "endmodule":
            if not inside:
                raise NetlistError(f"{path}:{line}: endmodule without module")
            inside = False
            position += 1
            continue
        if not inside:
            raise NetlistError(f"{path}:{line}: {word!r} outside a module")
        end = statement_end(position)
        if word in DECLARATIONS:
            position = end + 1
            continue
        statement = [item[0] for item in items[position:end]]
        cell = statement[0]
        rest = statement[1:]
        if rest[:2] == ["#", "("]:
            depth = 0
            for index, item in enumerate(rest[1:], 1):
                depth += item == "("
                depth -= item == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if (not re.match(r"^[A-Za-z_\\]", cell) or len(rest) < 3 or not re.match(r"^[A-Za-z_\\]", rest[0])
                or rest[1] != "(" or rest[-1] != ")"):
            raise NetlistError(f"{path}:{line}: unread statement {' '.join(statement)[:80]!r}")
        instances.append((rest[0], cell))
        position = end + 1
    if inside:
        raise NetlistError(f"{path}: last module has no endmodule")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return instances


# DEF
def read_components(path):
    try:
        design = read_def(path)
    except LayoutError as error:
        raise NetlistError(str(error))
    with open(path) as file:
        match = re.search(r"^COMPONENTS\s+(\d+)\s*;", file.read(), re.M)
    if int(match.group(1)) != len(design.components):
        raise NetlistError(f"{path}: {len(design.components)} components read of {match.group(1)}")
    return [(component.name, component.master) for component in design.components.values()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="Verilog (.v) or DEF (.def) files")
    parser.add_argument("--banned", required=True, help="banned_cells.tsv of the kit update")
    args = parser.parse_args()

    try:
        banned = read_banned(args.banned)
    except (OSError, NetlistError) as error:
        sys.exit(f"FAIL banned cells: cannot run: {error}")

    failed = False
    for path in args.netlists:
        try:
            if path.endswith(".v"):
                instances = read_verilog(path)
            elif path.endswith(".def"):
                instances = read_components(path)
            else:
                raise NetlistError(f"{path}: neither .v nor .def")
        except (OSError, NetlistError) as error:
            print(f"FAIL banned cells: cannot run: {error}")
            failed = True
            continue
        if not instances:
            print(f"FAIL banned cells: {path}: no instance")
            failed = True
            continue

        found = [(name, cell) for name, cell in instances if cell in banned]
        if not found:
            print(f"PASS banned cells: {path}: none of {len(banned)} banned cells among {len(instances)} instances")
            continue
        failed = True
        by_rule = {}
        by_cell = {}
        for name, cell in found:
            by_rule[banned[cell]] = by_rule.get(banned[cell], 0) + 1
            by_cell[cell] = by_cell.get(cell, 0) + 1
        print(f"FAIL banned cells: {path}: {len(found)} of {len(instances)} instances")
        for rule, count in sorted(by_rule.items()):
            print(f"  rule {rule}: {count}")
        for cell, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
            print(f"  cell {cell}: {count}")
        for name, cell in found[:SHOWN]:
            print(f"  instance {name} ({cell})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
