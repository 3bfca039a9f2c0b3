#!/usr/bin/env python3
"""List the instance paths of wrapper modules in an elaborated hierarchical netlist."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*[(;]")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base(module):
    return re.sub(r"__[0-9a-f]{8}$", "", module)


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = plain(match.group(1))
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = INSTANCE.match(line)
            if match:
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    return modules


def walk(modules, module, prefix, wanted, found):
    for child, name in modules.get(module, []):
        if child not in modules:
            continue
        path = f"{prefix}.{name}" if prefix else name
        if base(child) in wanted:
            found.append((base(child), path))
        walk(modules, child, path, wanted, found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--module", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"wrapper_instances: no module {args.top} in {args.netlist}")
    found = []
    walk(modules, args.top, "", set(args.module), found)
    for module in args.module:
        if not any(kind == module for kind, _ in found):
            sys.exit(f"wrapper_instances: no instance of {module} under {args.top}")

    with open(args.output, "w") as output:
        output.write(f"# written by scripts/wrapper_instances.py from {args.netlist}\n")
        for kind, path in sorted(found):
            output.write(f"{kind} {path}\n")
    print(f"wrapper_instances: {len(found)} instances written to {args.output}")


if __name__ == "__main__":
    main()
