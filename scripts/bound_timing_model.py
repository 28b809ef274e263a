#!/usr/bin/env python3
"""Write the late and early views of the renamer from its nominal model and its routed arcs."""

import argparse
import csv
import math
import pathlib
import re
import sys

ROUTED_FIELDS = ["port", "kind", "related", "edge", "value", "data", "latency", "margin", "slack", "sram", "through"]

# routed kind of each table, by view
KINDS = {
    "setup_rising": {"max": "setup", "min": "setup"},
    "hold_rising": {"max": "hold", "min": "hold"},
    "rising_edge": {"max": "clock_late", "min": "clock_early"},
    "combinational": {"max": "combinational_late", "min": "combinational_early"},
}
EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


class ViewError(Exception):
    pass


def group_end(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ViewError("unbalanced braces in the Liberty")


def groups(text, start, end, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        close = group_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), match.end(), close
        position = close + 1


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', "").strip()) if value]


def at_load(index, values, load):
    if len(values) == 1:
        return values[0]
    low = max(0, min(len(index) - 2, next((i for i in range(len(index) - 1) if load < index[i + 1]), len(index) - 2)))
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def read_routed(path):
    arcs = {}
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ROUTED_FIELDS:
            raise ViewError(f"{path} does not begin with the routed arc header")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(ROUTED_FIELDS):
                raise ViewError(f"{path} line {number} has {len(row)} fields")
            try:
                arcs[tuple(row[:4])] = float(row[4])
            except ValueError:
                raise ViewError(f"{path} line {number} has no number for its value")
    if not arcs:
        raise ViewError(f"{path} holds no routed arc")
    return arcs


def sdc_figures(path):
    text = path.read_text()
    loads = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", text, flags=re.M)
    late = re.findall(r"^set_timing_derate\s+-late\s+(\S+)\s+-cell_delay\s*$", text, flags=re.M)
    early = re.findall(r"^set_timing_derate\s+-early\s+(\S+)\s+-cell_delay\s*$", text, flags=re.M)
    if len(loads) != 1 or len(late) != 1 or len(early) != 1:
        raise ViewError(f"{path} does not set one output load and one global late and early cell derate")
    return float(loads[0]), float(late[0]), float(early[0])


def safe(value, side):
    # to 0.01 ps, away from the routed figure
    scaled = value * 100.0
    return (math.ceil(scaled - 1e-6) if side == "max" else math.floor(scaled + 1e-6)) / 100.0


def bound(text, routed, load, derate):
    """The text of each view, and the routed arcs that no table took."""
    cells = [(name, body, close) for name, body, close in groups(text, 0, len(text), "cell")]
    if len(cells) != 1 or cells[0][0] != "renamer":
        raise ViewError("the nominal model is not one cell renamer")
    _name, cell_start, cell_end = cells[0]
    edits = {"max": [], "min": []}
    used = set()
    for pin, pin_start, pin_end in groups(text, cell_start, cell_end, "pin"):
        # A parent counts the pin's own capacitance into the load of its net.
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", text[pin_start:pin_end], flags=re.M)
        pin_load = load + (float(capacitance.group(1)) if capacitance else 0.0)
        for _arguments, timing_start, timing_end in groups(text, pin_start, pin_end, "timing"):
            body = text[timing_start:timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not kind:
                raise ViewError(f"pin {pin} has a timing group without timing_type")
            if kind.group(1).endswith("clock_tree_path"):
                continue
            if kind.group(1) not in KINDS:
                raise ViewError(f"pin {pin} has a {kind.group(1)} arc, which no routed figure bounds")
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
            if not related:
                raise ViewError(f"pin {pin} has a {kind.group(1)} arc without related_pin")
            for table, table_start, table_end in ((name, start, end) for name in EDGES
                                                  for _arguments, start, end in groups(text, timing_start, timing_end, name)):
                values = re.search(r'values\s*\(\s*"([^"]*)"\s*\)', text[table_start:table_end])
                if not values:
                    raise ViewError(f"pin {pin} {table} has no values")
                index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', text[table_start:table_end])
                nominal = numbers(values.group(1))
                axis = numbers(index.group(1)) if index else []
                if len(nominal) > 1 and len(axis) != len(nominal):
                    raise ViewError(f"pin {pin} {table} has {len(nominal)} values on {len(axis)} loads")
                nominal_at_load = at_load(axis, nominal, pin_load)
                for side in ("max", "min"):
                    key = (pin, KINDS[kind.group(1)][side], related.group(1), EDGES[table])
                    if key not in routed:
                        raise ViewError(f"pin {pin} has a {kind.group(1)} {table} arc from {related.group(1)} "
                                        f"without a routed {key[1]} figure")
                    used.add(key)
                    # The load slope is the output driver's own delay, which the
                    # parent's derates do not reach in this model, so it is derated here.
                    delay = kind.group(1) in ("rising_edge", "combinational")
                    slope = derate[side] if delay else 1.0
                    # setup and hold are rounded up in both views
                    moved = [safe(routed[key] + slope * (value - nominal_at_load), side if delay else "max")
                             for value in nominal]
                    span = (table_start + values.start(1), table_start + values.end(1))
                    edits[side].append((span, ",".join(f"{value:.2f}" for value in moved)))
    views = {}
    for side in ("max", "min"):
        pieces = []
        position = 0
        for (start, end), replacement in sorted(edits[side]):
            pieces += [text[position:start], replacement]
            position = end
        views[side] = "".join(pieces + [text[position:]])
    return views, sorted(set(routed) - used)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nominal", required=True, type=pathlib.Path)
    parser.add_argument("--routed", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--max", required=True, type=pathlib.Path, dest="late_view")
    parser.add_argument("--min", required=True, type=pathlib.Path, dest="early_view")
    args = parser.parse_args()

    try:
        for path in (args.nominal, args.routed, args.sdc):
            if not path.is_file() or path.stat().st_size == 0:
                raise ViewError(f"{path} is missing or empty")
        text = re.sub(r"/\*.*?\*/", " ", args.nominal.read_text()).replace("\\\n", " ")
        library = re.search(r"library\s*\(\s*renamer_" + re.escape(args.corner) + r"\s*\)", text)
        if not library:
            raise ViewError(f"{args.nominal} is not the library renamer_{args.corner}")
        routed = read_routed(args.routed)
        load, late, early = sdc_figures(args.sdc)
        views, unused = bound(text, routed, load, {"max": late, "min": early})
        if unused:
            shown = ", ".join(" ".join(key) for key in unused[:5])
            raise ViewError(f"{len(unused)} routed arcs fit no arc of the model, such as {shown}")
    except ViewError as error:
        print(f"bound_timing_model: FAIL, {error}")
        return 1

    comments = {"max": "late arcs and setup and hold of the routed block with its SDC derates",
                "min": "early arcs and setup and hold of the routed block with its SDC derates"}
    for side, path in (("max", args.late_view), ("min", args.early_view)):
        view = views[side].replace(library.group(0), f"library (renamer_{args.corner}_{side})", 1)
        view = re.sub(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{comments[side]}";', view, count=1)
        path.write_text(view)
    print(f"bound_timing_model: wrote {args.late_view} and {args.early_view} from {len(routed)} routed arcs "
          f"at {load:g} fF, load slopes derated by {late:g} and {early:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
