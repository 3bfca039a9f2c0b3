#!/usr/bin/env python3
"""Writes the kit update's replacements as a Tcl dict for the ECO stage."""

import argparse
import json
import sys


def tcl_word(text):
    if not text or any(c in text for c in ' \t\n{}[]$"\\;'):
        sys.exit(f"FAIL replacement table: cannot quote {text!r}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("replacements")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.replacements) as file:
            table = json.load(file)
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"FAIL replacement table: cannot read {args.replacements}: {error}")
    if not isinstance(table, dict) or not table:
        sys.exit("FAIL replacement table: no replacements")

    lines = []
    for cell in sorted(table):
        entry = table[cell]
        if "resize" in entry:
            value = f"resize {tcl_word(entry['resize'])}"
        elif "template" in entry:
            template = entry["template"]
            cells = []
            for item in template["cells"]:
                pins = " ".join(f"{tcl_word(pin)} {tcl_word(net)}" for pin, net in item["pins"].items())
                cells.append(f"{{{tcl_word(item['cell'])} {{{pins}}}}}")
            nets = " ".join(tcl_word(net) for net in template["nets"])
            value = f"template {{cells {{{' '.join(cells)}}} nets {{{nets}}}}}"
        else:
            sys.exit(f"FAIL replacement table: {cell} has neither a resize nor a template")
        lines.append(f"dict set replacements {tcl_word(cell)} {{{value}}}")

    with open(args.output, "w") as file:
        file.write("# written by scripts/replacement_table.py from the kit update's replacements\n")
        file.write("set replacements [dict create]\n")
        file.write("\n".join(lines) + "\n")
    print(f"replacement table: {len(lines)} cells")


if __name__ == "__main__":
    main()
