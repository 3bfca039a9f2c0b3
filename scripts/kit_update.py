#!/usr/bin/env python3
"""Applies the kit update to the installed ASAP7 kit: banned cells, their replacements and the new wire capacitance."""

import argparse
import gzip
import itertools
import json
import os
import re
import sys

KIT = "/opt/orfs/flow/platforms/asap7"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMBINATIONAL_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA")
CAPACITANCE_SCALE = {2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08}
RULE_WEAKEST = "weakest_aoi_oai"
RULE_SLVT = "slvt_sequential"


class KitError(Exception):
    pass


# LIBERTY
# Only cell, pin, direction and function are kept. Groups are tracked by
# their braces, which never stand inside the kit's strings.
GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = {}
    stack = []
    cell = None
    pin = None
    with opener(path, "rt") as text:
        for number, line in enumerate(text, 1):
            opening = line.count("{")
            closing = line.count("}")
            if opening:
                match = GROUP.match(line)
                if not match:
                    raise KitError(f"{path}:{number}: unread group {line.strip()[:60]}")
                kind, name = match.group(1), match.group(2).strip().strip('"')
                if kind == "cell":
                    cell = cells.setdefault(name, {"pins": {}, "functions": {}, "library": path})
                elif kind == "pin" and len(stack) == 2 and cell is not None:
                    pin = name
                    cell["pins"][pin] = ""
                stack.append(kind)
                if closing:
                    raise KitError(f"{path}:{number}: group opened and closed on one line")
                continue
            if closing:
                for _ in range(closing):
                    kind = stack.pop()
                    if kind == "pin":
                        pin = None
                    elif kind == "cell":
                        cell = None
                continue
            if pin is None or len(stack) != 3 or stack[-1] != "pin":
                continue
            match = ATTRIBUTE.match(line)
            if not match:
                continue
            key, value = match.groups()
            if key == "direction":
                cell["pins"][pin] = value.strip()
            elif key == "function":
                cell["functions"][pin] = value.strip()
    if stack:
        raise KitError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise KitError(f"{path}: no cell")
    return cells


def liberty_file(group, flavour, corner="SS"):
    folder = os.path.join(KIT, "lib", "NLDM")
    pattern = re.compile(rf"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner}_nldm_\w+\.lib(\.gz)?$")
    found = sorted(name for name in os.listdir(folder) if pattern.match(name))
    if len(found) != 1:
        raise KitError(f"expected one {group} {flavour} {corner} Liberty file, found {found}")
    return os.path.join(folder, found[0])


def multibit_files(flavour, corner="SS"):
    folder = os.path.join(KIT, "lib", "NLDM")
    pattern = re.compile(rf"asap7sc7p5t_DFF\w+_{FLAVOURS[flavour]}_{corner}_nldm_FAKE\.lib$")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if pattern.match(name))


# BOOLEAN FUNCTIONS
# A function is a truth table held in an integer: bit k is the value for
# the input assignment k, where input i takes bit i of k. Operators and
# their order follow Liberty: ' and ! bind first, then ^, then * & and a
# blank, then + |.
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def tokens(expression):
    position = 0
    found = []
    expression = expression.strip()
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            raise KitError(f"unread function {expression!r} at {position}")
        found.append(match.group(1))
        position = match.end()
    return found


def variable_table(index, count):
    return sum(1 << row for row in range(1 << count) if row >> index & 1)


def evaluate(expression, inputs):
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            return full & ~primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise KitError(f"unbalanced {expression!r}")
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token in inputs:
            value = variable_table(inputs.index(token), count)
        else:
            raise KitError(f"{expression!r}: {token!r} is no input")
        while peek() == "'":
            take()
            value = full & ~value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value |= conjunction()
        return value

    value = disjunction()
    if position != len(items):
        raise KitError(f"trailing text in {expression!r}")
    return value


def depends_on(table, index, count):
    return any((table >> row & 1) != (table >> (row | 1 << index) & 1)
               for row in range(1 << count) if not row >> index & 1)


def positive_unate(table, count):
    return all((table >> row & 1) <= (table >> (row | 1 << index) & 1)
               for index in range(count) for row in range(1 << count) if not row >> index & 1)


# READ-ONCE FORMULAS
# A positive function is read-once when its variables split into groups
# that no prime implicant crosses (an OR) or that no prime clause crosses
# (an AND), down to single variables. A tree is ("var", name) or
# (operator, [children]).
def minimal_sets(sets):
    return [item for item in sets if not any(other < item for other in sets)]


def prime_implicants(table, count):
    ones = [frozenset(i for i in range(count) if row >> i & 1)
            for row in range(1 << count) if table >> row & 1]
    return minimal_sets(set(ones))


def transversals(sets, variables):
    hitting = []
    for size in range(1, len(variables) + 1):
        for chosen in itertools.combinations(sorted(variables), size):
            chosen = frozenset(chosen)
            if all(chosen & item for item in sets) and not any(found <= chosen for found in hitting):
                hitting.append(chosen)
    return hitting


def components(sets, variables):
    parent = {variable: variable for variable in variables}

    def root(variable):
        while parent[variable] != variable:
            variable = parent[variable]
        return variable

    for item in sets:
        first, *rest = sorted(item)
        for other in rest:
            parent[root(other)] = root(first)
    groups = {}
    for variable in variables:
        groups.setdefault(root(variable), set()).add(variable)
    return [frozenset(group) for group in groups.values()]


def decompose(implicants, variables, names):
    if len(variables) == 1:
        return ("var", names[next(iter(variables))])
    parts = components(implicants, variables)
    if len(parts) > 1:
        return ("or", [decompose([item for item in implicants if item <= part], part, names)
                       for part in sorted(parts, key=min)])
    clauses = transversals(implicants, variables)
    parts = components(clauses, variables)
    if len(parts) > 1:
        children = []
        for part in sorted(parts, key=min):
            projected = minimal_sets({item & part for item in implicants})
            children.append(decompose(projected, part, names))
        return ("and", children)
    return None


def tree_table(tree, inputs):
    count = len(inputs)
    if tree[0] == "var":
        return variable_table(inputs.index(tree[1]), count)
    tables = [tree_table(child, inputs) for child in tree[1]]
    value = tables[0]
    for table in tables[1:]:
        value = value & table if tree[0] == "and" else value | table
    return value


def shape(tree):
    if tree[0] == "var":
        return "x"
    return tree[0] + "(" + ",".join(sorted(shape(child) for child in tree[1])) + ")"


def operators(tree):
    if tree[0] == "var":
        return set()
    return {tree[0]}.union(*(operators(child) for child in tree[1]))


def formula(tree):
    if tree[0] == "var":
        return tree[1]
    joined = (" & " if tree[0] == "and" else " | ").join(formula(child) for child in tree[1])
    return "(" + joined + ")"


def leaf_map(banned_tree, other_tree, mapping=None):
    """Pins of other_tree mapped onto those of banned_tree, by equal shape."""
    mapping = {} if mapping is None else mapping
    if banned_tree[0] == "var":
        mapping[other_tree[1]] = banned_tree[1]
        return mapping
    left = sorted(banned_tree[1], key=shape)
    right = sorted(other_tree[1], key=shape)
    for first, second in zip(left, right):
        leaf_map(first, second, mapping)
    return mapping


# CELL CLASSES
DRIVE = re.compile(r"^(?P<base>.*?)x(?P<whole>\d*)(?:p(?P<part>\d+))?(?P<tail>[A-Za-z]*)$")


def split_name(name):
    match = re.match(r"^(.*)_ASAP7_75t_(R|L|SL)$", name)
    if not match:
        raise KitError(f"{name}: no ASAP7 flavour suffix")
    return match.group(1), match.group(2)


def drive(name):
    stem, _ = split_name(name)
    match = DRIVE.match(stem)
    if not match or not (match.group("whole") or match.group("part")):
        raise KitError(f"{name}: no drive in the name")
    whole = match.group("whole") or "0"
    part = match.group("part") or "0"
    return float(f"{whole}.{part}")


def family(name):
    stem, _ = split_name(name)
    match = DRIVE.match(stem)
    return match.group("base") + match.group("tail")


def classify(name, cell):
    """Polarity and read-once tree of a one-output cell, or None."""
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(outputs) != 1 or outputs[0] not in cell["functions"] or not inputs or len(inputs) > 9:
        return None
    output = outputs[0]
    count = len(inputs)
    full = (1 << (1 << count)) - 1
    table = evaluate(cell["functions"][output], inputs)
    if not all(depends_on(table, index, count) for index in range(count)):
        return None
    for polarity, positive in (("positive", table), ("negative", full & ~table)):
        if positive_unate(positive, count):
            tree = decompose(prime_implicants(positive, count), frozenset(range(count)), inputs)
            if tree is None or tree_table(tree, inputs) != positive:
                return None
            return {"polarity": polarity, "tree": tree, "inputs": inputs, "output": output,
                    "table": table, "shape": shape(tree)}
    return None


def choose(cells):
    """The weakest cell of x1 or more, else the strongest below x1."""
    strong = [name for name in cells if drive(name) >= 1]
    if strong:
        return min(strong, key=drive)
    return max(cells, key=drive)


# PROOF
def prove(banned, template, library):
    """Enumerates every input value of the banned cell through the template."""
    inputs = banned["inputs"]
    count = len(inputs)
    nets = {pin: variable_table(index, count) for index, pin in enumerate(inputs)}
    pending = list(template["cells"])
    while pending:
        ready = [item for item in pending
                 if all(net in nets for pin, net in item["pins"].items()
                        if library[item["cell"]]["class"]["output"] != pin)]
        if not ready:
            raise KitError(f"template loops or reads an undriven net: {template}")
        for item in ready:
            cell_class = library[item["cell"]]["class"]
            local = [item["pins"][pin] for pin in cell_class["inputs"]]
            value = 0
            for row in range(1 << count):
                assignment = sum((nets[net] >> row & 1) << index for index, net in enumerate(local))
                value |= (cell_class["table"] >> assignment & 1) << row
            nets[item["pins"][cell_class["output"]]] = value
            pending.remove(item)
    output = banned["output"]
    if output not in nets:
        raise KitError(f"template does not drive {output}")
    return nets[output] == banned["table"]


# TEMPLATE FORMAT
# replacements.json maps each banned combinational cell to one entry:
#   {"resize": CELL}: swap the master, pins unchanged;
#   {"template": {"cells": [{"cell": CELL, "pins": {PIN: NET}}, ...],
#                 "nets": [NET, ...]}}
# In a template a net named as a pin of the banned cell is the net on that
# pin, and the names under "nets" are new nets that the ECO creates.
def gate_cells(library, flavour, operator, polarity, arity):
    wanted = operator + "(" + ",".join(["x"] * arity) + ")"
    return [name for name, entry in library.items()
            if entry["flavour"] == flavour and not entry["banned"] and entry["class"]
            and entry["class"]["polarity"] == polarity and entry["class"]["shape"] == wanted]


def build_tree_template(banned, library, flavour):
    cells = []
    nets = []

    def gate(tree, polarity, output):
        children = tree[1]
        candidates = []
        arity = len(children)
        while arity >= 2 and not candidates:
            candidates = gate_cells(library, flavour, tree[0], polarity, arity)
            if not candidates:
                arity -= 1
        if not candidates:
            raise KitError(f"no {tree[0]} gate in {flavour} for {banned['name']}")
        if arity < len(children):
            inner = (tree[0], children[arity - 1:])
            children = children[:arity - 1] + [inner]
        name = choose(candidates)
        cell_class = library[name]["class"]
        pins = {cell_class["output"]: output}
        for pin, child in zip(cell_class["inputs"], children):
            if child[0] == "var":
                pins[pin] = child[1]
            else:
                net = f"n{len(nets) + 1}"
                nets.append(net)
                pins[pin] = net
                gate(child, "positive", net)
        cells.insert(0, {"cell": name, "pins": pins})

    gate(banned["tree"], "negative", banned["output"])
    return {"cells": cells, "nets": nets}


def template_for(banned, library, flavour):
    positive = [name for name, entry in library.items()
                if entry["flavour"] == flavour and not entry["banned"] and entry["class"]
                and entry["class"]["polarity"] == "positive" and entry["class"]["shape"] == banned["shape"]]
    inverters = [name for name, entry in library.items()
                 if entry["flavour"] == flavour and not entry["banned"] and entry["class"]
                 and entry["class"]["polarity"] == "negative" and entry["class"]["shape"] == "x"]
    if positive and inverters:
        name = choose(positive)
        other = library[name]["class"]
        pins = leaf_map(banned["tree"], other["tree"])
        pins[other["output"]] = "n1"
        inverter = choose(inverters)
        inverter_class = library[inverter]["class"]
        return {"cells": [{"cell": name, "pins": pins},
                          {"cell": inverter, "pins": {inverter_class["inputs"][0]: "n1",
                                                      inverter_class["output"]: banned["output"]}}],
                "nets": ["n1"]}
    return build_tree_template(banned, library, flavour)


# EXTRACTION RULES
# Every table of a "Metal N" section holds the capacitance of wires on
# layer N, so the section's own layer sets the factor, also where the
# table counts coupling to a layer above or below. RESOVER tables hold
# resistance only and stay as they are.
RULES_HEADER = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL (ON|OFF)|LayerCount \d+|DensityRate [\d. ]+"
                          r"|DensityModel \d+|END DensityModel \d+)$")
RULES_SECTION = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$")
RULES_TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+( UNDER \d+)?$")
RULES_WIDTHS = re.compile(r"^WIDTH Table \d+ entries:(\s+[\d.eE+-]+)*$")
RULES_DIST = re.compile(r"^DIST count (\d+) width [\d.eE+-]+$")
NUMBER = r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?"
RULES_ROW = re.compile(rf"^({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")


def scale_rules(source, target):
    scaled = {}
    output = []
    table = None
    rows_left = None
    with open(source) as rules:
        for number, line in enumerate(rules, 1):
            text = line.rstrip("\n").strip()
            where = f"{source}:{number}"
            if rows_left:
                match = RULES_ROW.match(text)
                if not match:
                    raise KitError(f"{where}: expected a DIST row, read {text!r}")
                rows_left -= 1
                layer, kind = table
                factor = CAPACITANCE_SCALE.get(layer, 1.0)
                if kind == "RESOVER" or factor == 1.0:
                    output.append(line)
                    continue
                columns = text.split()
                coupling = float(columns[1]) * factor
                fringe = float(columns[2]) * factor
                output.append(f"{columns[0]} {coupling:.6g} {fringe:.6g} {columns[3]}\n")
                scaled[layer] = scaled.get(layer, 0) + 1
                continue
            match = RULES_DIST.match(text)
            if match:
                if table is None or rows_left is not None:
                    raise KitError(f"{where}: DIST outside a table")
                rows_left = int(match.group(1))
                output.append(line)
                continue
            if text == "END DIST":
                if rows_left != 0:
                    raise KitError(f"{where}: END DIST before the rows that its count gives")
                rows_left = None
                table = None
                output.append(line)
                continue
            if rows_left is not None:
                raise KitError(f"{where}: unread line {text!r} inside a table")
            match = RULES_TABLE.match(text)
            if match:
                table = (int(match.group(1)), match.group(2))
                output.append(line)
                continue
            if not text or RULES_HEADER.match(text) or RULES_SECTION.match(text) or RULES_WIDTHS.match(text):
                output.append(line)
                continue
            raise KitError(f"{where}: unread line {text!r}")
    if rows_left is not None:
        raise KitError(f"{source}: ends inside a table")
    with open(target, "w") as rules:
        rules.writelines(output)
    return scaled


# WIRE VALUES FOR ESTIMATES
# set_wire_rc -signal is scaled by the ratio of the summed capacitance of
# the layers in the file after and before the update, because the kit does
# not say how its average weights them. set_wire_rc -clock stays, since the
# flow replaces it by the values of one layer (M5), which are scaled.
LAYER_RC = re.compile(r"^(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)\s*$")
WIRE_RC = re.compile(r"^(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)\s*$")
VIA_RC = re.compile(r"^set_layer_rc -via V\d+ -resistance \S+\s*$")


def scale_set_rc(source, target):
    with open(source) as text:
        lines = text.readlines()
    before = after = 0.0
    for line in lines:
        match = LAYER_RC.match(line)
        if match:
            value = float(match.group(3))
            before += value
            after += value * CAPACITANCE_SCALE.get(int(match.group(2)), 1.0)
    ratio = after / before
    output = [f"# Written by scripts/kit_update.py from {source}\n"]
    changed = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        match = LAYER_RC.match(line)
        if match:
            layer = int(match.group(2))
            factor = CAPACITANCE_SCALE.get(layer, 1.0)
            if factor != 1.0:
                line = f"{match.group(1)}{float(match.group(3)) * factor:.5E}\n"
                changed.append(f"M{layer} x{factor}")
            output.append(line)
            continue
        match = WIRE_RC.match(line)
        if match:
            if match.group(2) == "signal":
                output.append("# Scaled by the summed capacitance of the set_layer_rc lines, "
                              f"after over before the update ({ratio:.4f}).\n")
                line = f"{match.group(1)}{float(match.group(3)) * ratio:.5E}\n"
                changed.append(f"signal average x{ratio:.4f}")
            else:
                output.append("# Unscaled: the flow times clock wires with one layer's values.\n")
            output.append(line)
            continue
        if not text or text.startswith("#") or VIA_RC.match(line):
            output.append(line)
            continue
        raise KitError(f"{source}:{number}: unread line {text!r}")
    with open(target, "w") as text:
        text.writelines(output)
    return changed


# KIT
def read_kit():
    library = {}
    files = []
    for flavour in FLAVOURS:
        for group in COMBINATIONAL_GROUPS:
            path = liberty_file(group, flavour)
            files.append(path)
            for name, cell in read_liberty(path).items():
                if split_name(name)[1] != flavour:
                    raise KitError(f"{path}: {name} is not of flavour {flavour}")
                library[name] = {"flavour": flavour, "cell": cell, "class": classify(name, cell), "banned": None}
    sequential = {}
    for flavour in ("SL", "L"):
        for path in [liberty_file("SEQ", flavour)] + multibit_files(flavour):
            files.append(path)
            for name, cell in read_liberty(path).items():
                sequential[name] = {"flavour": flavour, "cell": cell}
    return library, sequential, files


def ban_weakest(library):
    groups = {}
    for name, entry in library.items():
        cell_class = entry["class"]
        if not cell_class or cell_class["polarity"] != "negative" or operators(cell_class["tree"]) != {"and", "or"}:
            continue
        groups.setdefault((cell_class["shape"], entry["flavour"]), []).append(name)
    rows = []
    for (_, flavour), names in sorted(groups.items(), key=lambda item: (item[0][1], sorted(item[1])[0])):
        names.sort(key=drive)
        if len(names) > 1 and drive(names[0]) == drive(names[1]):
            raise KitError(f"two weakest variants of one function: {names}")
        weakest = names[0]
        library[weakest]["banned"] = RULE_WEAKEST
        label = "/".join(sorted({family(name) for name in names}))
        replacement = names[1] if len(names) > 1 else "-"
        rows.append((weakest, RULE_WEAKEST, label, flavour, replacement))
    return rows


def ban_slvt_sequential(sequential):
    rows = []
    for name, entry in sorted(sequential.items()):
        if entry["flavour"] != "SL":
            continue
        stem, _ = split_name(name)
        twin = f"{stem}_ASAP7_75t_L"
        replacement = "-"
        if twin in sequential and sequential[twin]["cell"]["pins"] == entry["cell"]["pins"]:
            replacement = twin
        rows.append((name, RULE_SLVT, family(name), "SL", replacement))
    return rows


def replacements(rows, library):
    found = {}
    failures = []
    for name, rule, _, flavour, _ in rows:
        if rule != RULE_WEAKEST:
            continue
        banned = dict(library[name]["class"], name=name)
        next_variant = [other for other, entry in library.items()
                        if entry["flavour"] == flavour and not entry["banned"] and entry["class"]
                        and entry["class"]["shape"] == banned["shape"]
                        and entry["class"]["polarity"] == "negative"
                        and entry["class"]["inputs"] == banned["inputs"]
                        and entry["class"]["output"] == banned["output"]
                        and drive(other) > drive(name)]
        if next_variant:
            target = min(next_variant, key=drive)
            template = {"cells": [{"cell": target, "pins": {pin: pin for pin in banned["inputs"] + [banned["output"]]}}],
                        "nets": []}
            entry = {"resize": target}
        else:
            template = template_for(banned, library, flavour)
            entry = {"template": template}
        for item in template["cells"]:
            used = library[item["cell"]]
            if used["banned"] or used["flavour"] != flavour:
                failures.append(f"{name}: template uses {item['cell']}")
        clash = set(template["nets"]) & set(banned["inputs"] + [banned["output"]])
        if clash:
            failures.append(f"{name}: new nets {sorted(clash)} clash with pins")
        if not prove(banned, template, library):
            failures.append(f"{name}: {json.dumps(entry)} differs from {library[name]['cell']['functions'][banned['output']]}")
        found[name] = entry
    return found, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="folder for the updated files")
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    try:
        library, sequential, files = read_kit()
        rows = ban_weakest(library) + ban_slvt_sequential(sequential)
        found, failures = replacements(rows, library)
        scaled = scale_rules(os.path.join(KIT, "rcx_patterns.rules"), os.path.join(args.output, "rcx_patterns.rules"))
        changed = scale_set_rc(os.path.join(KIT, "setRC.tcl"), os.path.join(args.output, "setRC.tcl"))
    except (OSError, KitError) as error:
        sys.exit(f"FAIL kit update: {error}")
    if failures:
        for failure in failures:
            print(f"FAIL kit update: {failure}")
        sys.exit(1)

    # BANNED CELLS
    with open(os.path.join(args.output, "banned_cells.tsv"), "w") as table:
        table.write("cell\trule\tgroup\tflavour\treplacement\tfunction\n")
        for name, rule, label, flavour, replacement in rows:
            function = "sequential"
            if rule == RULE_WEAKEST:
                function = "!" + formula(library[name]["class"]["tree"])
            table.write(f"{name}\t{rule}\t{label}\t{flavour}\t{replacement}\t{function}\n")
    with open(os.path.join(args.output, "replacements.json"), "w") as text:
        json.dump(found, text, indent=1, sort_keys=True)
        text.write("\n")

    # SUMMARY
    counts = {}
    for name, rule, _, flavour, _ in rows:
        counts[(rule, flavour)] = counts.get((rule, flavour), 0) + 1
    resized = sum(1 for entry in found.values() if "resize" in entry)
    lines = [f"banned {rule} {FLAVOURS[flavour]}: {count}" for (rule, flavour), count in sorted(counts.items())]
    for rule in (RULE_WEAKEST, RULE_SLVT):
        lines.append(f"banned {rule}: {sum(count for (kind, _), count in counts.items() if kind == rule)}")
    lines.append(f"banned in all: {len(rows)}")
    lines.append(f"replacements: {resized} resized, {len(found) - resized} by template, "
                 f"each proved over every input value")
    lines.append("capacitance rows scaled: " + ", ".join(
        f"M{layer} {count} x{CAPACITANCE_SCALE[layer]}" for layer, count in sorted(scaled.items())))
    lines.append("setRC.tcl: " + ", ".join(changed))
    lines.append("read:")
    lines += [f"  {path}" for path in files + [os.path.join(KIT, "rcx_patterns.rules"), os.path.join(KIT, "setRC.tcl")]]
    with open(os.path.join(args.output, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
