#!/usr/bin/env python3
"""Hold a hand-off Liberty model of the renamer against the routed paths of its ports."""

import argparse
import bisect
import json
import pathlib
import re
import sys

SRAM_CELLS = ("fakeregfile_32x46", "fakeram7_64x256")
PICOSECONDS = 1e12
NOTED_PERCENT = 5.0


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
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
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


def model_value(pins, port, kind, related, load):
    pin = pins.get(port)
    if pin is None:
        return None
    wanted = {"setup": ("setup_rising", ("rise_constraint", "fall_constraint")),
              "hold": ("hold_rising", ("rise_constraint", "fall_constraint")),
              "clock to output": ("rising_edge", ("cell_rise", "cell_fall")),
              "combinational": ("combinational", ("cell_rise", "cell_fall"))}[kind]
    values = []
    for arc in pin["arcs"]:
        if arc["kind"] == wanted[0] and arc["related"] == related:
            values += [at_load(arc["tables"][name], load) for name in wanted[1] if name in arc["tables"]]
    return max(values) if values else None


# routed paths

def read_paths(path):
    text = path.read_text()
    decoder = json.JSONDecoder()
    position = 0
    reports = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        try:
            report, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise ModelError(f"{path}: unreadable report at character {position}: {error.msg}")
        if "checks" not in report:
            raise ModelError(f"{path}: a report without checks at character {position}")
        reports.append(report)
    if not reports:
        raise ModelError(f"{path} holds no path report")
    return reports


def picoseconds(value):
    return float(value) * PICOSECONDS


def routed_arc(check, ports):
    """The arc that the model makes of this path, as port, kind, clock or related pin, and value in ps."""
    source = check["source_path"]
    start = source[0]["pin"]
    end = check["endpoint"]
    arrival = picoseconds(check["data_arrival_time"])
    if start in ports and check["type"] == "check":
        target = check["target_clock_path"]
        latency = picoseconds(target[-1]["arrival"]) - picoseconds(target[0]["arrival"])
        data = arrival - picoseconds(source[0]["arrival"])
        margin = picoseconds(check["margin"])
        if check["path_type"] == "max":
            return start, "setup", check["target_clock"], data + margin - latency
        return start, "hold", check["target_clock"], latency - data + margin
    if start in ports and end in ports and check["type"] == "output_delay":
        return end, "combinational", start, arrival - picoseconds(source[0]["arrival"])
    if end in ports and check["type"] == "output_delay" and "source_clock_path" in check:
        edge = picoseconds(check["source_clock_path"][0]["arrival"])
        return end, "clock to output", check["source_clock"], arrival - edge
    return None


def rests_on_sram(check):
    points = check.get("source_clock_path", []) + check["source_path"] + check.get("target_clock_path", [])
    return any(point.get("cell") in SRAM_CELLS for point in points)


def sdc_load(path):
    found = re.findall(r"^set_load\s+(\S+)\s+\[all_outputs\]", path.read_text(), flags=re.M)
    if len(found) != 1:
        raise ModelError(f"{path} does not set one load on all outputs")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, type=pathlib.Path)
    parser.add_argument("--paths", required=True, type=pathlib.Path)
    parser.add_argument("--sdc", required=True, type=pathlib.Path)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--show", nargs="*", default=[], help="ports whose arcs are listed")
    args = parser.parse_args()

    try:
        for path in (args.liberty, args.paths, args.sdc):
            if not path.is_file() or path.stat().st_size == 0:
                raise ModelError(f"{path} is missing or empty")
        pins = read_model(args.liberty)
        reports = read_paths(args.paths)
        load = sdc_load(args.sdc)
    except ModelError as error:
        print(f"check_timing_model: FAIL, {error}")
        return 1

    ports = set(pins)
    failures = []
    rows = []
    for report in reports:
        for check in report["checks"]:
            if check["type"] == "path_delay":
                continue
            found = routed_arc(check, ports)
            if found is None:
                failures.append(f"path {check['startpoint']} to {check['endpoint']} ({check['type']}) fits no arc of the model")
                continue
            port, kind, related, routed = found
            early = check["path_type"] == "min" and kind in ("clock to output", "combinational")
            kind_shown = f"{kind}, early" if early else kind
            model = model_value(pins, port, kind, related, load)
            if model is None:
                failures.append(f"{port} has a routed {kind} path from {related} but no such arc in the model")
                continue
            slack = picoseconds(check["slack"])
            # The parent sees the model's arc in place of the routed one. The
            # model has one clock-to-output per arc, the late one, which the
            # parent's hold check at an output then takes as the early one.
            if early:
                model_slack = slack + model - routed
            else:
                model_slack = slack + routed - model
            # a combinational arc is listed under its input
            key, shown_as, shown_from = (related, f"{related} to {port}", "") if kind == "combinational" else (port, port, related)
            rows.append({"port": port, "key": key, "name": shown_as, "kind": kind_shown, "related": shown_from,
                         "routed": routed, "model": model, "slack": slack, "model_slack": model_slack,
                         "estimate": rests_on_sram(check)})

    print(f"check_timing_model: {args.liberty} at {args.corner}, {len(pins)} pins, load {load:g} fF, "
          f"{len(rows)} routed arcs compared")
    shown = sorted((row for row in rows if row["key"] in args.show), key=lambda row: (args.show.index(row["key"]), row["kind"]))
    missing = [port for port in args.show if port not in {row["key"] for row in rows}]
    for port in missing:
        failures.append(f"{port} was asked for but has no routed arc")
    if shown:
        print(f"  {'port':28s} {'arc':24s} {'clock':8s} {'model':>8s} {'routed':>8s} {'diff':>7s} {'slack':>8s} {'with model':>10s}")
        for row in shown:
            difference = 100.0 * (row["model"] - row["routed"]) / abs(row["routed"]) if row["routed"] else float("nan")
            note = " estimate" if row["estimate"] else ""
            print(f"  {row['name']:28s} {row['kind']:24s} {row['related']:8s} {row['model']:8.1f} {row['routed']:8.1f} "
                  f"{difference:6.1f}% {row['slack']:8.1f} {row['model_slack']:10.1f}{note}")

    # summary by kind
    for kind in sorted({row["kind"] for row in rows}):
        group = [row for row in rows if row["kind"] == kind]
        differences = [row["model"] - row["routed"] for row in group]
        over = [row for row in group if row["routed"] and abs(row["model"] - row["routed"]) > NOTED_PERCENT / 100 * abs(row["routed"])]
        worst = min(group, key=lambda row: row["model_slack"])
        routed_worst = min(group, key=lambda row: row["slack"])
        estimates = sum(row["estimate"] for row in group)
        print(f"  {kind}: {len(group)} arcs, model less routed {min(differences):.1f} to {max(differences):.1f} ps, "
              f"{len(over)} over {NOTED_PERCENT:g}%, least slack {routed_worst['slack']:.1f} ps routed at {routed_worst['port']} "
              f"and {worst['model_slack']:.1f} ps with the model at {worst['port']}, {estimates} through an SRAM")
        for row in group:
            if row["model_slack"] < 0:
                failures.append(f"{row['port']}: with the model's {kind} of {row['model']:.1f} ps the port budget fails by "
                                f"{-row['model_slack']:.1f} ps (routed {row['routed']:.1f} ps, slack {row['slack']:.1f} ps)")

    if failures:
        for failure in failures[:20]:
            print(f"check_timing_model: {failure}")
        print(f"check_timing_model: FAIL, {len(failures)} problems")
        return 1
    print("check_timing_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
