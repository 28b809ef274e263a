#!/usr/bin/env python3
"""Hold the pins of the renamer's LEF abstract to the pin plan and to the final DEF."""

import argparse
import importlib.util
import pathlib
import re
import sys
import tempfile

# the platform's pin layers, which the flow keeps: north and south pins on
# the vertical M5, east and west pins on the horizontal M4
EDGE_LAYERS = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
SUPPLY_LAYER = "M9"
TOLERANCE = 0.0005
REGION_SLACK = 0.01
SHOWN = 10


class PinError(Exception):
    pass


def load_plan(path):
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("pins", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# LEF

def read_lef(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.M | re.S)
    if not macro:
        raise PinError(f"{path} holds no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if not size:
        raise PinError(f"{path}: MACRO {macro.group(1)} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            found = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                if layer is None:
                    raise PinError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    if not pins:
        raise PinError(f"{path}: MACRO {macro.group(1)} has no PIN")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


# DEF

def read_def(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("PINS "):
                break
        else:
            raise PinError(f"{path} has no PINS section")
        if units is None or die is None:
            raise PinError(f"{path} has no UNITS or DIEAREA before its PINS")
        statement = ""
        for line in handle:
            if line.startswith("END PINS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                raise PinError(f"{path}: unreadable pin statement {' '.join(words[:4])}")
            name = words[1]
            use = re.search(r"\+ USE (\w+)", " ".join(words))
            direction = re.search(r"\+ DIRECTION (\w+)", " ".join(words))
            text = " ".join(words)
            ports = re.split(r"\+ PORT", text)[1:] or [text]
            shapes = []
            for port in ports:
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                origin = (int(placed.group(1)), int(placed.group(2))) if placed else (0, 0)
                orient = placed.group(3) if placed else "N"
                if orient != "N":
                    raise PinError(f"{path}: pin {name} is placed with orientation {orient}, which this check does not turn")
                for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    shapes.append((layer, tuple((int(value) + origin[index % 2]) / units
                                                for index, value in enumerate((x1, y1, x2, y2)))))
            pins.setdefault(name, {"use": use.group(1) if use else "SIGNAL",
                                   "direction": direction.group(1) if direction else None, "shapes": []})
            pins[name]["shapes"] += shapes
        else:
            raise PinError(f"{path}: the PINS section does not end")
    return [value / units for value in die], pins


# plan

class Port:
    def __init__(self, name):
        self.name = name

    def getName(self):
        return self.name

    def getSigType(self):
        return "SIGNAL"


class Block:
    def __init__(self, names):
        self.ports = [Port(name) for name in names]

    def getBTerms(self):
        return self.ports


def plan_regions(plan, names, width, height):
    """Edge and region of each port, as the plan writes them for the pin placer."""
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "pins.tcl"
        plan.write_constraints(Block(names), width, height, str(path))
        regions = {}
        rank = {}
        for line in path.read_text().splitlines():
            if line.startswith("#"):
                continue
            found = re.match(r"set_io_pin_constraint -region (\w+):([\d.]+)-([\d.]+) -pin_names \[list (.*)\]$", line)
            if not found:
                raise PinError(f"the plan wrote a line this check does not read: {line}")
            edge = plan.EDGE_NAMES[found.group(1)]
            low, high = float(found.group(2)), float(found.group(3))
            for name in re.findall(r"\{([^}]*)\}", found.group(4)):
                regions[name] = (edge, low, high)
            rank.setdefault(edge, set()).add(low)
    return regions, {edge: sorted(lows) for edge, lows in rank.items()}


def layer_widths(path):
    widths = {}
    text = path.read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, flags=re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;\s*$", match.group(2), flags=re.M)
        if width:
            widths[match.group(1)] = float(width.group(1))
    if not widths:
        raise PinError(f"{path} gives no layer width")
    return widths


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    edges = []
    if abs(y2 - height) < TOLERANCE:
        edges.append("north")
    if abs(y1) < TOLERANCE:
        edges.append("south")
    if abs(x2 - width) < TOLERANCE:
        edges.append("east")
    if abs(x1) < TOLERANCE:
        edges.append("west")
    return edges


def same_box(first, second):
    return all(abs(a - b) < TOLERANCE for a, b in zip(first, second))


def check(args):
    failures = []
    plan = load_plan(args.plan)
    macro, (width, height), lef_pins = read_lef(args.lef)
    die, def_pins = read_def(args.def_file)
    widths = layer_widths(args.tech_lef)
    print(f"check_lef_pins: {args.lef} MACRO {macro} {width:g} x {height:g} um, {len(lef_pins)} pins; "
          f"{args.def_file} {len(def_pins)} pins")

    if macro != "renamer":
        failures.append(f"the abstract is of {macro}, not renamer")
    if abs(die[0]) > TOLERANCE or abs(die[1]) > TOLERANCE or abs(die[2] - width) > TOLERANCE or abs(die[3] - height) > TOLERANCE:
        failures.append(f"the LEF size {width:g} x {height:g} um differs from the DEF die {die}")

    signals = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    regions, ranks = plan_regions(plan, signals, width, height)

    # supply pins
    for name in supplies:
        layers = sorted({layer for layer, _box in lef_pins[name]["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply pin {name} is on {', '.join(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")
        if name not in def_pins:
            failures.append(f"supply pin {name} is not in the DEF")
    if not supplies:
        failures.append("the abstract has no supply pin")

    # each signal pin against the plan and the DEF
    along = {}
    for name in signals:
        pin = lef_pins[name]
        if len(pin["shapes"]) != 1:
            failures.append(f"{name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, box = pin["shapes"][0]
        edge, low, high = regions[name]
        edges = edge_of(box, width, height)
        if edge not in edges:
            failures.append(f"{name} lies on the {' and '.join(edges) or 'inside, off every'} edge, "
                            f"where the plan has the {edge} edge")
            continue
        if layer != EDGE_LAYERS[edge]:
            failures.append(f"{name} is on {layer}, where the {edge} edge has {EDGE_LAYERS[edge]}")
        across = box[2] - box[0] if edge in ("north", "south") else box[3] - box[1]
        if abs(across - widths.get(layer, -1.0)) > TOLERANCE:
            failures.append(f"{name} is {across:.3f} um wide, where {layer}'s width is {widths.get(layer)} um")
        position = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        if not low - REGION_SLACK <= position <= high + REGION_SLACK:
            failures.append(f"{name} at {position:.3f} um along the {edge} edge lies outside its plan region "
                            f"{low:.2f} to {high:.2f} um")
        along.setdefault(edge, []).append((position, ranks[edge].index(low), name))

        placed = def_pins.get(name)
        if placed is None:
            failures.append(f"{name} is in the LEF but not in the final DEF")
            continue
        if pin["direction"] != placed["direction"]:
            failures.append(f"{name} is {pin['direction']} in the LEF and {placed['direction']} in the DEF")
        if len(placed["shapes"]) != 1 or placed["shapes"][0][0] != layer or not same_box(placed["shapes"][0][1], box):
            shown = ", ".join(f"{shape_layer} {tuple(round(value, 3) for value in shape_box)}"
                              for shape_layer, shape_box in placed["shapes"])
            failures.append(f"{name} is at {layer} {tuple(round(value, 3) for value in box)} in the LEF "
                            f"and at {shown} in the final DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"{name} is in the final DEF but not in the LEF")

    # order of the groups along each edge, from its west or south end
    for edge, entries in sorted(along.items()):
        entries.sort()
        for (position, rank, name), (next_position, next_rank, next_name) in zip(entries, entries[1:]):
            if next_rank < rank:
                failures.append(f"on the {edge} edge {next_name} at {next_position:.3f} um comes after {name} "
                                f"at {position:.3f} um, against the plan's order")
        print(f"check_lef_pins: {edge} edge, {len(entries)} pins on {EDGE_LAYERS[edge]} in {len(ranks[edge])} plan regions")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--plan", required=True, type=pathlib.Path, help="the pin plan, flow/pins.py")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    args = parser.parse_args()
    for path in (args.lef, args.def_file, args.plan, args.tech_lef):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"check_lef_pins: FAIL, {path} is missing or empty")
            return 1
    try:
        failures = check(args)
    except PinError as error:
        print(f"check_lef_pins: FAIL, {error}")
        return 1
    for failure in failures[:SHOWN]:
        print(f"check_lef_pins: {failure}")
    if len(failures) > SHOWN:
        print(f"check_lef_pins: and {len(failures) - SHOWN} more")
    if failures:
        print(f"check_lef_pins: FAIL, {len(failures)} problems")
        return 1
    print("check_lef_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
