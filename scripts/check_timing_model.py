#!/usr/bin/env python3
"""Hold a hand-off timing view of the renamer to the routed arcs of its ports."""

import argparse
import bisect
import csv
import pathlib
import re
import sys

ROUTED_FIELDS = ["port", "kind", "related", "edge", "value", "data", "latency", "margin", "slack", "sram", "through"]

# an arc may lie this far on the safe side of the routed path
PESSIMISM_PERCENT = 10.0
PESSIMISM_PS = 25.0

# model arc of each routed kind, and the routed kinds each view holds
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_late": "rising_edge", "clock_early": "rising_edge",
                "combinational_late": "combinational", "combinational_early": "combinational"}
VIEW_KINDS = {"max": ("setup", "hold", "clock_late", "combinational_late"),
              "min": ("setup", "hold", "clock_early", "combinational_early")}
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"), "hold_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall"), "combinational": ("cell_rise", "cell_fall")}


class ModelError(Exception):
    pass


# liberty

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ModelError("unbalanced braces in the Liberty")


def groups(body, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            return
        inner = group_body(body, match.end() - 1)
        yield match.group(1).strip().strip('"'), inner
        position = match.end() + len(inner)


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.replace('"', "").strip()) if value]


def table(body, name):
    for _arguments, inner in groups(body, name):
        values = re.search(r"values\s*\(([^)]*)\)", inner)
        if not values:
            raise ModelError(f"table {name} has no values")
        index = re.search(r"index_1\s*\(([^)]*)\)", inner)
        return (numbers(index.group(1)) if index else None), numbers(values.group(1))
    return None


def read_model(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    cells = dict(groups(text, "cell"))
    if "renamer" not in cells:
        raise ModelError(f"{path} has no cell renamer")
    pins = {}
    for name, body in groups(cells["renamer"], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", body, flags=re.M)
        arcs = []
        for _arguments, timing in groups(body, "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind:
                raise ModelError(f"pin {name} has a timing group without timing_type")
            # only the clock pins' tree delays come without a related pin
            if not related and not kind.group(1).endswith("clock_tree_path"):
                raise ModelError(f"pin {name} has a {kind.group(1)} arc without related_pin")
            tables = {}
            for table_name in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                found = table(timing, table_name)
                if found:
                    tables[table_name] = found
            arcs.append({"related": related.group(1) if related else None, "kind": kind.group(1), "tables": tables})
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    if not pins:
        raise ModelError(f"{path} has no pins")
    return pins


def at_load(entry, load):
    index, values = entry
    if index is None or len(values) == 1:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = bisect.bisect_right(index, load) - 1
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def model_value(pins, port, timing_type, related, edge, load):
    pin = pins.get(port)
    if pin is None:
        return None
    table = TABLES[timing_type][0 if edge == "rise" else 1]
    # a parent counts the pin's own capacitance into the load of its net
    values = [at_load(arc["tables"][table], load + pin["capacitance"]) for arc in pin["arcs"]
              if arc["kind"] == timing_type and arc["related"] == related and table in arc["tables"]]
    if len(values) > 1:
        raise ModelError(f"pin {port} has {len(values)} {timing_type} {table} tables from {related}")
    return values[0] if values else None


def model_tables(pins):
    """Every delay and constraint table of the model, without the clock tree."""
    found = set()
    for port, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["kind"].endswith("clock_tree_path"):
                continue
            if arc["kind"] not in TABLES:
                raise ModelError(f"pin {port} has a {arc['kind']} arc, which the check does not know")
            for table in TABLES[arc["kind"]]:
                if table in arc["tables"]:
                    found.add((port, arc["kind"], arc["related"], "rise" if "rise" in table else "fall"))
    return found


# routed arcs

def read_routed(path):
    rows = []
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != ROUTED_FIELDS:
            raise ModelError(f"{path} does not begin with the routed arc header")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(ROUTED_FIELDS):
                raise ModelError(f"{path} line {number} has {len(fields)} fields")
            row = dict(zip(ROUTED_FIELDS, fields))
            if row["kind"] not in TIMING_TYPES or row["edge"] not in ("rise", "fall") or row["sram"] not in ("0", "1"):
                raise ModelError(f"{path} line {number} is not a routed arc: {' '.join(fields[:4])}")
            try:
                for name in ("value", "data", "latency", "margin", "slack"):
                    row[name] = float(row[name])
            except ValueError:
                raise ModelError(f"{path} line {number} has a field that is no number")
            rows.append(row)
    if not rows:
        raise ModelError(f"{path} holds no routed arc")
    return rows


def sdc_load(path):
    found = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", path.read_text(), flags=re.M)
    if len(found) != 1:
        raise ModelError(f"{path} does not set one load on all outputs")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, type=pathlib.Path)
    parser.add_argument("--routed", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view", required=True, choices=("max", "min"))
    parser.add_argument("--show", nargs="*", default=[], help="ports whose arcs are listed")
    args = parser.parse_args()

    try:
        for path in (args.liberty, args.routed, args.sdc):
            if not path.is_file() or path.stat().st_size == 0:
                raise ModelError(f"{path} is missing or empty")
        pins = read_model(args.liberty)
        tables = model_tables(pins)
        routed = read_routed(args.routed)
        load = sdc_load(args.sdc)
        failures = []
        rows = []
        held = set()
        for row in routed:
            if row["kind"] not in VIEW_KINDS[args.view]:
                continue
            timing_type = TIMING_TYPES[row["kind"]]
            model = model_value(pins, row["port"], timing_type, row["related"], row["edge"], load)
            if model is None:
                failures.append(f"{row['port']} has a routed {row['kind']} {row['edge']} path from {row['related']} "
                                f"but no such arc in the model")
                continue
            held.add((row["port"], timing_type, row["related"], row["edge"]))
            # the amount by which the arc is on the safe side
            early = row["kind"].endswith("early")
            excess = row["value"] - model if early else model - row["value"]
            rows.append(dict(row, model=model, excess=excess, model_slack=row["slack"] - excess))
        for port, timing_type, related, edge in sorted(tables - held):
            failures.append(f"{port} has a {timing_type} {edge} arc from {related} without a routed path")
    except ModelError as error:
        print(f"check_timing_model: FAIL, {error}")
        return 1

    print(f"check_timing_model: {args.liberty} at {args.corner}, {args.view} view, {len(pins)} pins, "
          f"load {load:g} fF, {len(rows)} routed arcs held")
    for row in rows:
        allowed = max(PESSIMISM_PERCENT / 100 * abs(row["value"]), PESSIMISM_PS)
        name = f"{row['related']} to {row['port']}" if row["kind"].startswith("combinational") else row["port"]
        if row["excess"] < -1e-6:
            failures.append(f"{name} {row['kind']} {row['edge']}: the model's {row['model']:.2f} ps lies "
                            f"{-row['excess']:.2f} ps on the unsafe side of the routed {row['value']:.2f} ps")
        elif row["excess"] > allowed:
            failures.append(f"{name} {row['kind']} {row['edge']}: the model's {row['model']:.2f} ps lies "
                            f"{row['excess']:.2f} ps on the safe side of the routed {row['value']:.2f} ps, "
                            f"more than the {allowed:.1f} ps allowed")
        if row["model_slack"] < 0:
            failures.append(f"{name} {row['kind']} {row['edge']}: with the model's {row['model']:.2f} ps the port budget "
                            f"fails by {-row['model_slack']:.2f} ps")

    # listed ports, a combinational arc under its input
    def key(row):
        return row["related"] if row["kind"].startswith("combinational") else row["port"]
    shown = sorted((row for row in rows if key(row) in args.show),
                   key=lambda row: (args.show.index(key(row)), row["kind"], row["port"], row["edge"]))
    for port in args.show:
        if port not in {key(row) for row in rows}:
            failures.append(f"{port} was asked for but has no routed arc")
    if shown:
        print(f"  {'port':28s} {'arc':20s} {'edge':5s} {'clock':8s} {'model':>8s} {'routed':>8s} {'diff':>6s} "
              f"{'slack':>8s} {'with model':>10s}")
        for row in shown:
            combinational = row["kind"].startswith("combinational")
            name = f"{row['related']} to {row['port']}" if combinational else row["port"]
            print(f"  {name:28s} {row['kind']:20s} {row['edge']:5s} {'' if combinational else row['related']:8s} "
                  f"{row['model']:8.2f} {row['value']:8.2f} {row['model'] - row['value']:6.2f} "
                  f"{row['slack']:8.1f} {row['model_slack']:10.1f}{' sram' if row['sram'] == '1' else ''}")

    # summary by kind
    for kind in VIEW_KINDS[args.view]:
        group = [row for row in rows if row["kind"] == kind]
        if not group:
            failures.append(f"the routed arcs hold no {kind} arc")
            continue
        differences = [row["model"] - row["value"] for row in group]
        routed_worst = min(group, key=lambda row: row["slack"])
        model_worst = min(group, key=lambda row: row["model_slack"])
        print(f"  {kind}: {len(group)} arcs, model less routed {min(differences):.2f} to {max(differences):.2f} ps, "
              f"least slack {routed_worst['slack']:.1f} ps routed at {routed_worst['port']} and "
              f"{model_worst['model_slack']:.1f} ps with the model at {model_worst['port']}, "
              f"{sum(row['sram'] == '1' for row in group)} through an SRAM")

    if failures:
        for failure in failures[:20]:
            print(f"check_timing_model: {failure}")
        print(f"check_timing_model: FAIL, {len(failures)} problems")
        return 1
    print("check_timing_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
