#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

from layout_files import LayoutError, cell_kind, core_box, read_def, read_lef

# TARGETS
UTILIZATION = 54.0          # starting utilization, percent
ASPECT = 0.5                # core height over width
SIGNAL_TOP = 7              # signals on M1 to M7
POWER_TOP = 9               # M8 and M9 for power
SCAN_PORTS = 32
CHAIN_LENGTH = 400
RESET_REACH = 10.0          # um from a reset pin to its clock pin

PIN_SIDES = [
    (("phy_rx_*", "phy_clk", "phy_rst_n"), "south", "west"),
    (("phy_tx_*",), "south", "east"),
    (("isp_*", "core_clk", "core_rst_n"), "north", "west"),
    (("cam_*",), "north", "east"),
    (("ring_*", "scan_*", "test_mode"), "west", None),
]
ORIENT_PINS = {"N": "west", "FN": "east"}   # the macros' pins lie on their west edge in R0


def read_settings(paths):
    """Plain and target-specific assignments, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        with open(path) as file:
            for line in file:
                match = re.match(r"^(?:\S+:\s+(?:private\s+)?)?(?:export\s+)?(\w+)\s*\??=\s*([^$\\]*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise LayoutError(f"layer {name} is not a metal layer")
    return int(match.group(1))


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


def check_settings(report, settings, min_utilization=None, aspect_range=None):
    problems = []
    expected = {"CORE_UTILIZATION": UTILIZATION, "CORE_ASPECT_RATIO": ASPECT,
                "SCAN_CHAIN_PORTS": SCAN_PORTS}
    for name, value in expected.items():
        setting = float(settings.get(name, "nan"))
        if name == "CORE_UTILIZATION" and min_utilization is not None:
            if not setting >= min_utilization:
                problems.append(f"{name} is {settings.get(name)}, under {min_utilization:g}")
        elif name == "CORE_ASPECT_RATIO" and aspect_range is not None:
            # The setting is height over width, the range width over height.
            if not (setting > 0 and aspect_range[0] <= 1.0 / setting <= aspect_range[1]):
                problems.append(f"{name} is {settings.get(name)}, not a width over height "
                                f"of {aspect_range[0]:g} to {aspect_range[1]:g}")
        elif setting != value:
            problems.append(f"{name} is {settings.get(name)}, not {value:g}")
    if float(settings.get("SCAN_MAX_LENGTH", "inf")) > CHAIN_LENGTH:
        problems.append(f"SCAN_MAX_LENGTH is {settings.get('SCAN_MAX_LENGTH')}, over {CHAIN_LENGTH}")
    report.item("settings", problems, "utilization, aspect and scan settings")

    problems = []
    top = layer_number(settings.get("MAX_ROUTING_LAYER", "M0"))
    if top != SIGNAL_TOP:
        problems.append(f"MAX_ROUTING_LAYER is M{top}, signals must stop at M{SIGNAL_TOP}")
    power = [layer_number(name) for name in settings.get("POWER_LAYERS", "").split()]
    if POWER_TOP not in power or POWER_TOP - 1 not in power or max(power, default=0) > POWER_TOP:
        problems.append(f"POWER_LAYERS {settings.get('POWER_LAYERS')} are not a grid up to M8 and M9")
    report.item("layer settings", problems,
                f"signals up to M{top}, power on {settings.get('POWER_LAYERS')}")


def check_layers(report, design, text):
    problems = []
    for layer in ("M8", "M9"):
        if layer not in design.special_layers:
            problems.append(f"no supply wire on {layer}")
    for match in sorted(set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", text))):
        if layer_number(match) > SIGNAL_TOP:
            problems.append(f"signal wiring on {match}")
    for pin in design.pins.values():
        if pin.layer and pin.direction != "INOUT" and layer_number(pin.layer) > SIGNAL_TOP:
            problems.append(f"pin {pin.name} on {pin.layer}")
    report.item("routing layers", problems,
                f"supply wires on {', '.join(sorted(design.special_layers))}")


def check_utilization(report, design, masters, limit):
    left, bottom, right, top = core_box(design)
    area = sum(masters[component.master].width * masters[component.master].height
               for component in design.components.values()
               if cell_kind(masters[component.master]) != "filler")
    utilization = 100.0 * area / ((right - left) * (top - bottom))
    problems = [f"placed utilization {utilization:.1f} % is over {limit:.0f} %"] if utilization > limit else []
    report.item("utilization", problems,
                f"{utilization:.1f} % placed, cells, taps and macros over the core")


def macro_boxes(design, masters):
    boxes = {}
    for component in design.components.values():
        master = masters[component.master]
        if cell_kind(master) == "macro":
            boxes[component.name] = (component.x, component.y, component.x + master.width,
                                     component.y + master.height, component)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_keepouts(report, design, masters, macros, halo_x, halo_y):
    problems = []
    grown = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y, name)
             for name, (x0, y0, x1, y1, _) in macros.items()]
    for component in design.components.values():
        master = masters[component.master]
        if cell_kind(master) == "macro":
            continue
        box = (component.x + 0.001, component.y + 0.001,
               component.x + master.width - 0.001, component.y + master.height - 0.001)
        for area in grown:
            if overlaps(box, area):
                problems.append(f"{component.name} lies in the keep-out of {area[4]}")
    report.item("keep-outs", problems,
                f"no cell within {halo_x} um (x) and {halo_y} um (y) of {len(macros)} macros")


def check_macros(report, design, masters, macros, channel, reach, receive_west_of_replay=False):
    left, bottom, right, top = core_box(design)
    middle = (design.die[0] + design.die[2]) / 2
    replay_left = min([box[0] for name, box in macros.items() if name.startswith("u_tx_path.")] + [right])
    problems = []
    for name, (x0, y0, x1, y1, component) in macros.items():
        side = ORIENT_PINS.get(component.orient)
        if side is None:
            problems.append(f"{name} is in {component.orient}, not R0 or MY")
            continue
        same_band = [box for other, box in macros.items() if other != name and box[1] < y1 and y0 < box[3]]
        if side == "west":
            pin_gap = min([x0 - box[2] for box in same_band if box[2] <= x0 + 0.001] + [x0 - left])
            back_gap = min([box[0] - x1 for box in same_band if box[0] >= x1 - 0.001] + [right - x1])
        else:
            pin_gap = min([box[0] - x1 for box in same_band if box[0] >= x1 - 0.001] + [right - x1])
            back_gap = min([x0 - box[2] for box in same_band if box[2] <= x0 + 0.001] + [x0 - left])
        if pin_gap < channel - 0.001:
            problems.append(f"{name}: pins face a gap of {pin_gap:.2f} um, under the {channel} um channel")
        if back_gap > 0.001 and back_gap < channel - 0.001:
            problems.append(f"{name}: its back leaves a sliver of {back_gap:.2f} um")
        centre = (x0 + x1) / 2
        if name.startswith("u_rx_path.") and receive_west_of_replay:
            if x1 > replay_left or abs(y1 - top) > 0.001:
                problems.append(f"{name}: a receive buffer away from the north edge west of the replay banks")
        elif name.startswith("u_rx_path.") and (centre > middle or abs(y1 - top) > 0.001):
            problems.append(f"{name}: a receive buffer away from the north edge of the west half")
        if name.startswith("u_tx_path.") and centre < middle:
            problems.append(f"{name}: a replay bank in the west half")

    replay = [box for name, box in macros.items() if name.startswith("u_tx_path.")]
    if replay:
        tiers = sorted({round(box[1], 3) for box in replay})
        if len(tiers) != 2:
            problems.append(f"replay banks stand in {len(tiers)} tiers, not two")
        else:
            lower_top = max(box[3] for box in replay if round(box[1], 3) == tiers[0])
            upper_bottom = min(box[1] for box in replay if round(box[1], 3) == tiers[1])
            region = (min(box[0] for box in replay), lower_top, max(box[2] for box in replay), upper_bottom)
            farthest = 0.0
            for x0, y0, x1, y1, component in replay:
                master = masters[component.master]
                for direction, pin_x, pin_y in master.pins.values():
                    if pin_x is None or direction not in ("INPUT", "OUTPUT"):
                        continue
                    x = x0 + (master.width - pin_x if component.orient == "FN" else pin_x)
                    y = y0 + pin_y
                    distance = (max(0.0, region[0] - x, x - region[2]) +
                                max(0.0, region[1] - y, y - region[3]))
                    farthest = max(farthest, distance)
            if farthest > reach:
                problems.append(f"a replay pin lies {farthest:.1f} um from the read-mux region")
    report.item("macros", problems, f"{len(macros)} macros in R0 and MY, pins to channels of {channel} um")


def pin_side(pin, die):
    gaps = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(gaps, key=gaps.get)


def check_pins(report, design):
    die = design.die
    middle = (die[0] + die[2]) / 2
    problems = []
    signals = [pin for pin in design.pins.values() if pin.direction != "INOUT"]
    for pin in signals:
        if not pin.placed:
            problems.append(f"{pin.name} is not placed")
            continue
        rule = next((rule for rule in PIN_SIDES
                     if any(fnmatch.fnmatchcase(pin.name, pattern) for pattern in rule[0])), None)
        if rule is None:
            problems.append(f"{pin.name} has no side in the plan")
            continue
        side = pin_side(pin, die)
        half = "west" if pin.x < middle else "east"
        if side != rule[1] or (rule[2] and half != rule[2]):
            problems.append(f"{pin.name} on the {side} edge, {half} half; planned {rule[1]} {rule[2] or ''}")
    for clock, reset in (("core_clk", "core_rst_n"), ("phy_clk", "phy_rst_n"), ("ring_clk", "ring_rst_n")):
        if clock in design.pins and reset in design.pins:
            a, b = design.pins[clock], design.pins[reset]
            if abs(a.x - b.x) + abs(a.y - b.y) > RESET_REACH:
                problems.append(f"{reset} lies over {RESET_REACH} um from {clock}")
        else:
            problems.append(f"no port {clock} or {reset}")
    report.item("pin sides", problems, f"{len(signals)} signal pins")


def read_chains(path):
    chains = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[3]),
                               "scan_in": words[4], "scan_out": words[5], "flops": []})
            elif chains and len(words) == 1:
                chains[-1]["flops"].append(words[0])
            else:
                raise LayoutError(f"{path}: unread line {line.strip()}")
    return chains


def check_chains(report, design, masters, chains, settings, wrappers):
    pins_of = {}
    drivers = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            pins_of[(owner, pin)] = net
            if owner == "PIN":
                if design.pins.get(pin) and design.pins[pin].direction == "INPUT":
                    drivers[net] = ("PIN", pin)
            else:
                master = masters[design.components[owner].master]
                if master.pins.get(pin, [""])[0] == "OUTPUT":
                    drivers[net] = (owner, pin)

    def source(net, through=("BUF", "HB"), depth=0):
        """The driver of a net, followed back through buffers."""
        owner, pin = drivers.get(net, (None, None))
        if owner in (None, "PIN") or depth > 20:
            return owner, pin
        if design.components[owner].master.startswith(through):
            return source(pins_of.get((owner, "A")), through, depth + 1)
        return owner, pin

    def clock_port(net, depth=0):
        owner, pin = drivers.get(net, (None, None))
        if owner == "PIN":
            return pin
        if owner is None or depth > 20:
            return None
        component = design.components[owner]
        source = "CLK" if component.master.startswith("ICG") else "A"
        return clock_port(pins_of.get((owner, source)), depth + 1)

    ranges = {}
    for item in settings.get("SCAN_CHAIN_RANGES", "").split():
        clock, first, last = re.fullmatch(r"(\w+):(\d+)-(\d+)", item).groups()
        ranges[clock] = (int(first), int(last))

    sync_prefixes = [path + "." for kind, path in wrappers if kind == "llb_sync"]
    reset_prefixes = [path + "." for kind, path in wrappers if kind == "llb_reset_sync"]
    problems = []
    if len(chains) > SCAN_PORTS:
        problems.append(f"{len(chains)} chains for {SCAN_PORTS} ports")
    on_chain = set()
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        label = f"chain {index}"
        if len(flops) != chain["length"] or not flops:
            problems.append(f"{label} lists {len(flops)} flops for a length of {chain['length']}")
            continue
        if len(flops) > CHAIN_LENGTH:
            problems.append(f"{label} holds {len(flops)} flops, over {CHAIN_LENGTH}")
        first, last = ranges.get(chain["clock"], (-1, -1))
        if not first <= index <= last:
            problems.append(f"{label} of {chain['clock']} is outside its ports {first} to {last}")
        clocks = {clock_port(pins_of.get((flop, "CLK"))) for flop in flops}
        if clocks != {chain["clock"]}:
            problems.append(f"{label} mixes clocks {sorted(map(str, clocks))}")
        previous = ("PIN", chain["scan_in"])
        for flop in flops:
            if flop in on_chain:
                problems.append(f"{flop} is on two chains")
            on_chain.add(flop)
            if source(pins_of.get((flop, "SI"))) != previous:
                problems.append(f"{label}: {flop} does not shift from the flop before it")
                break
            previous = (flop, "QN")
        if source(pins_of.get(("PIN", chain["scan_out"]))) != previous:
            problems.append(f"{label} does not reach {chain['scan_out']}")
        prefix = next((p for p in sync_prefixes if flops[-1].startswith(p)), None)
        if prefix:
            origin, _ = source(pins_of.get((flops[-1], "D")), ("BUF", "HB", "INV"))
            if origin is None or not origin.startswith(prefix):
                problems.append(f"{label} ends on the synchronizer first stage {flops[-1]}")

    for name, component in design.components.items():
        sequential = component.master.startswith(("DFF", "SDF"))
        in_reset_sync = any(name.startswith(prefix) for prefix in reset_prefixes)
        if component.master.startswith("SDF") and name not in on_chain:
            problems.append(f"scan flop {name} is on no chain")
        if sequential and not component.master.startswith("SDF") and not in_reset_sync:
            problems.append(f"flop {name} is no scan flop and no reset synchronizer's")
        if component.master.startswith("SDF") and in_reset_sync:
            problems.append(f"reset synchronizer flop {name} is on a chain")

    enable_loads = 0
    tree_fanout = 0
    for (owner, pin), net in pins_of.items():
        if pin == "SE" and owner != "PIN":
            enable_loads += 1
    for net, connections in design.nets.items():
        if net == "scan_en" or net.startswith("scan_en_tree"):
            tree_fanout = max(tree_fanout, len(connections) - 1)
    if tree_fanout > int(settings.get("SCAN_LEAF_FANOUT", "24")):
        problems.append(f"scan_en tree has a net with {tree_fanout} loads")
    report.item("scan chains", problems,
                f"{len(chains)} chains, longest {max((len(c['flops']) for c in chains), default=0)}, "
                f"{len(on_chain)} flops; scan_en fanout at most {tree_fanout} over {enable_loads} enables")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the placed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--wrappers", required=True)
    parser.add_argument("--config", required=True, nargs="+", help="the flow's settings, later files overriding")
    parser.add_argument("--max-utilization", type=float, default=70.0)
    parser.add_argument("--min-utilization", type=float, metavar="PCT",
                        help=f"lowest CORE_UTILIZATION setting, in place of exactly {UTILIZATION:g}")
    parser.add_argument("--aspect-range", type=float, nargs=2, metavar=("MIN", "MAX"),
                        help=f"core width over height that CORE_ASPECT_RATIO gives, in place of exactly {ASPECT:g}")
    parser.add_argument("--receive-west-of-replay", action="store_true",
                        help="receive buffers may pass the middle of the die, up to the replay banks")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.config)
        masters = read_lef(args.lef)
        design = read_def(args.def_file)
        with open(args.def_file) as file:
            nets_text = file.read().split("\nNETS ", 1)[-1]
        chains = read_chains(args.chains)
        with open(args.wrappers) as file:
            wrappers = [tuple(line.split()) for line in file if line.strip() and not line.startswith("#")]
        missing = sorted({c.master for c in design.components.values() if c.master not in masters})
        if missing:
            raise LayoutError(f"no LEF for {missing[:5]}")

        check_settings(report, settings, args.min_utilization, args.aspect_range)
        check_layers(report, design, nets_text)
        check_utilization(report, design, masters, args.max_utilization)
        macros = macro_boxes(design, masters)
        check_keepouts(report, design, masters, macros,
                       float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
        check_macros(report, design, masters, macros, float(settings["MACRO_CHANNEL"]),
                     float(settings["MUX_REACH"]), args.receive_west_of_replay)
        check_pins(report, design)
        check_chains(report, design, masters, chains, settings, wrappers)
    except (OSError, KeyError, ValueError, LayoutError) as error:
        sys.exit(f"FAIL floorplan and scan: cannot run: {error!r}")

    if report.failures:
        sys.exit(f"FAIL floorplan and scan: {report.failures} items failed")
    print("PASS floorplan and scan")


if __name__ == "__main__":
    main()
