#!/usr/bin/env python3
"""Write the design file of the clock-gated copy of the RTL."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--rtl", required=True, help="folder of the patched copy")
parser.add_argument("--bench", nargs="*", default=[], help="files added to the bench, after the cell models")
parser.add_argument("--tb", help="folder of a patched copy of tb/, whose files take the place of the bench's")
parser.add_argument("--period", nargs=2, action="append", default=[], metavar=("PORT", "NS"),
                    help="a clock's period and target, in place of the design file's")
parser.add_argument("--sdc", nargs="*", help="the constraints of the copy, in place of the design file's")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

files = []
for name in design["files"]:
    if not name.startswith("rtl/"):
        sys.exit(f"gated_design: {name} is not under rtl/")
    copy = os.path.join(args.rtl, name[len("rtl/"):])
    if not os.path.isfile(copy):
        sys.exit(f"gated_design: {copy} is missing")
    files.append(copy)
design["files"] = files

bench = design["bench"]["files"]
models = [name for name in bench if name.startswith("rtl/models/")]
rest = [name for name in bench if not name.startswith("rtl/models/")]
if args.tb is not None:
    for index, name in enumerate(rest):
        if name.startswith("tb/"):
            copy = os.path.join(args.tb, name[len("tb/"):])
            if not os.path.isfile(copy):
                sys.exit(f"gated_design: {copy} is missing")
            rest[index] = copy
for name in args.bench:
    if not os.path.isfile(name):
        sys.exit(f"gated_design: {name} is missing")
design["bench"]["files"] = models + args.bench + rest

clocks = {clock["port"]: clock for clock in design["clocks"]}
for port, period in args.period:
    if port not in clocks:
        sys.exit(f"gated_design: the design has no clock {port}")
    clocks[port]["period_ns"] = float(period)
    clocks[port]["target_ns"] = float(period)

if args.sdc is not None:
    for name in args.sdc:
        if not os.path.isfile(name):
            sys.exit(f"gated_design: {name} is missing")
    design["flow"]["sdc"] = args.sdc

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
