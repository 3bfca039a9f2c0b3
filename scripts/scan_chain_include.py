#!/usr/bin/env python3
"""Chain lengths from the chains file and shift polarity from the netlist, as a
SystemVerilog include for the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"chain (\d+) (\w+) (\d+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\])")
FLOP_LINE = re.compile(r"\s+(\S+)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:(?:logic|reg|wire)\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path, ports, faults):
    chains = {}
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = HEADER.fullmatch(line.strip())
            flop = FLOP_LINE.fullmatch(line)
            if header and not line[0].isspace():
                index, clock, length, scan_in, in_bit, scan_out, out_bit = header.groups()
                index = int(index)
                if int(in_bit) != index or int(out_bit) != index:
                    faults.append(f"line {number}: chain {index} names {scan_in} and {scan_out}")
                if index >= ports:
                    faults.append(f"line {number}: chain {index} has no port, the netlist has {ports}")
                    current = None
                    continue
                if index in chains:
                    faults.append(f"line {number}: chain {index} appears twice")
                current = {"clock": clock, "length": int(length), "flops": []}
                chains[index] = current
            elif flop and current is not None:
                current["flops"].append(flop.group(1))
            else:
                faults.append(f"line {number} not read: {line.strip()[:80]}")
    return chains


def read_outputs(paths):
    outputs = {}
    for path in paths:
        for module in MODULE.finditer(Path(path).read_text()):
            outputs[module.group(1)] = set(OUTPUT.findall(module.group(2)))
    return outputs


def read_netlist(path, top, outputs):
    text = Path(path).read_text()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"{path}: no module {top}")
    body = body.group(1)

    widths = {}
    inputs = set()
    for direction, msb, lsb, name in PORT.findall(body):
        widths[name] = int(msb) - int(lsb) + 1 if msb else 0
        if direction == "input":
            inputs.update([f"{name}[{bit}]" for bit in range(widths[name])] if msb else [name])

    drivers = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in outputs:
            raise ValueError(f"{path}: no model of {master}")
        instance = {"master": master, "name": plain(name), "pins": {}}
        for pin, net in CONNECTION.findall(connections):
            net = plain(net)
            instance["pins"][pin] = net
            if pin in outputs[master] and net:
                drivers[net] = (instance, pin)
    return widths, inputs, drivers


def trace(port, drivers, inputs):
    """Follows a scan output back to its source through buffers, inverters and scan flops."""
    path = {"stages": [], "inverting": 0, "inverters": 0, "buffers": 0, "source": None, "problem": ""}
    net = port
    seen = set()
    while net not in inputs:
        if net in seen:
            path["problem"] = f"loops at net {net}"
            return path
        seen.add(net)
        if net not in drivers:
            path["problem"] = f"net {net or '(none)'} has no driver"
            return path
        instance, pin = drivers[net]
        master = instance["master"]
        if master.startswith("SDF") and pin in ("Q", "QN"):
            path["stages"].insert(0, instance["name"])
            path["inverting"] += pin == "QN"
            net = instance["pins"].get("SI", "")
        elif master.startswith(("BUF", "HB")) and pin == "Y":
            path["buffers"] += 1
            net = instance["pins"].get("A", "")
        elif master.startswith("INV") and pin == "Y":
            path["inverters"] += 1
            path["inverting"] += 1
            net = instance["pins"].get("A", "")
        else:
            path["problem"] = f"net {net} is driven by {master} {instance['name']}"
            return path
    path["source"] = net
    return path


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def case_function(kind, name, values, default):
    lines = [f"function automatic {kind} {name}(int chain);", "  case (chain)"]
    lines += [f"    {index}: return {value};" for index, value in values]
    lines += [f"    default: return {default};", "  endcase", "endfunction", ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell models, for the pin directions")
    parser.add_argument("--top", default="llb_bridge")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    file_faults = []
    try:
        outputs = read_outputs(args.models)
        widths, inputs, drivers = read_netlist(args.netlist, args.top, outputs)
        ports = widths.get("scan_out", 0)
        if ports == 0 or widths.get("scan_in") != ports:
            raise ValueError(f"{args.netlist}: scan_in and scan_out are missing or differ in width")
        chains = read_chains(args.chains, ports, file_faults)
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: cannot run: {error}")
        sys.exit(1)

    # CHAINS AGAINST THE NETLIST
    # The expected polarity counts every inverting stage that the netlist has
    # between the two ports, so a repair inverter is taken into account.
    lengths, inverts, clocks, faults = [], [], [], []
    totals = {"stages": 0, "inverters": 0, "buffers": 0}
    for index in range(ports):
        path = trace(f"scan_out[{index}]", drivers, inputs)
        stages = path["stages"]
        chain = chains.get(index)
        fault = ""
        if chain is None:
            fault = f"scan_out[{index}] has no chain in the chains file"
        elif len(chain["flops"]) != chain["length"]:
            fault = f"the chains file lists {len(chain['flops'])} flops for a length of {chain['length']}"
        elif path["problem"]:
            fault = f"the netlist path back from scan_out[{index}] stops after {len(stages)} stages: {path['problem']}"
        elif path["source"] != f"scan_in[{index}]":
            fault = f"the netlist path back from scan_out[{index}] starts at {path['source']}"
        elif stages != chain["flops"]:
            step = next((n for n, (a, b) in enumerate(zip(stages, chain["flops"])) if a != b),
                        min(len(stages), len(chain["flops"])))
            fault = f"the netlist path has {len(stages)} stages and leaves the chains file at stage {step}"
        lengths.append((index, chain["length"] if chain else 0))
        clocks.append((index, sv_string(chain["clock"] if chain else "none")))
        inverts.append((index, f"1'b{path['inverting'] % 2}"))
        faults.append((index, sv_string(fault)))
        for key in totals:
            totals[key] += len(stages) if key == "stages" else path[key]

    lines = [f"// Written by scripts/scan_chain_include.py from {args.chains} and {args.netlist}.",
             f"localparam int SCAN_CHAINS = {ports};",
             f"localparam int LONGEST_CHAIN = {max((length for _, length in lengths), default=0)};",
             f"localparam int FILE_FAULTS = {len(file_faults)};", ""]
    lines += case_function("int", "chain_length", lengths, "0")
    lines += case_function("bit", "chain_inverts", inverts, "1'b0")
    lines += case_function("string", "chain_clock", clocks, '""')
    lines += case_function("string", "chain_fault", faults, '""')
    lines += case_function("string", "file_fault", [(n, sv_string(text)) for n, text in enumerate(file_faults)], '""')
    Path(args.output).write_text("\n".join(lines))
    print(f"scan chain include: {len(chains)} chains in the file, {ports} ports, {totals['stages']} scan stages, "
          f"{totals['inverters']} inverters and {totals['buffers']} buffers between stages in the netlist")


if __name__ == "__main__":
    main()
