"""Small DEF and LEF readers for the layout checks."""

import re
from dataclasses import dataclass, field


class LayoutError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)   # name -> (direction, x, y) of its first shape


@dataclass
class Component:
    name: str
    master: str
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"
    placed: bool = False


@dataclass
class Pin:
    name: str
    direction: str = ""
    layer: str = ""
    x: float = 0.0
    y: float = 0.0
    placed: bool = False


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)        # (x, y, width)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)        # name -> [(component or PIN, pin)]
    special_layers: set = field(default_factory=set)


def read_lef(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = masters.setdefault(words[1], Master(words[1]))
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current.width, current.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    current.pins[pin] = ["", None, None]
                elif words[0] == "DIRECTION" and pin:
                    current.pins[pin][0] = words[1]
                elif words[0] == "RECT" and pin and current.pins[pin][1] is None:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    current.pins[pin][1:] = [(x0 + x1) / 2, (y0 + y1) / 2]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] == current.name:
                        current = None
    if not masters:
        raise LayoutError(f"no MACRO in {paths}")
    return masters


def _sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def read_def(path):
    with open(path) as file:
        text = file.read()
    design = Design()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no UNITS line")
    design.units = float(match.group(1))
    scale = 1.0 / design.units
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise LayoutError(f"{path}: no DIEAREA rectangle")
    design.die = tuple(int(value) * scale for value in match.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        design.rows.append((x * scale, y * scale, count * step * scale))

    sections = _sections(text)
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            raise LayoutError(f"{path}: no {name} section")

    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: unread component statement {statement.strip()[:80]}")
        component = Component(words[1].replace("\\", ""), words[2])
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if match:
            component.placed = True
            component.x = int(match.group(2)) * scale
            component.y = int(match.group(3)) * scale
            component.orient = match.group(4)
        design.components[component.name] = component

    for statement in sections["PINS"].split(";"):
        words = statement.split()
        if not words:
            continue
        pin = Pin(words[1].replace("\\", ""))
        match = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pin.direction = match.group(1) if match else ""
        match = re.search(r"\+\s+LAYER\s+(\w+)", statement)
        pin.layer = match.group(1) if match else ""
        match = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match:
            pin.placed = True
            pin.x = int(match.group(2)) * scale
            pin.y = int(match.group(3)) * scale
        design.pins[pin.name] = pin

    for statement in sections.get("NETS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        design.nets[words[1].replace("\\", "")] = [
            (owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]

    design.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", sections.get("SPECIALNETS", "")))
    return design


def core_box(design):
    """Bounding box of the placement rows."""
    heights = sorted({y for _, y, _ in design.rows})
    if len(heights) < 2:
        raise LayoutError("too few placement rows")
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    return (min(x for x, _, _ in design.rows), heights[0],
            max(x + width for x, _, width in design.rows), heights[-1] + row_height)


def cell_kind(master):
    """standard, tap, filler or macro, by the LEF class."""
    if master.kind.startswith("BLOCK"):
        return "macro"
    if "WELLTAP" in master.kind or "ENDCAP" in master.kind:
        return "tap"
    if "SPACER" in master.kind or master.name.startswith(("FILLER", "DECAP")):
        return "filler"
    return "standard"
