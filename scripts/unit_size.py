#!/usr/bin/env python3
"""Cells, flops and area of each unit in the hierarchical synthesis, as a reStructuredText table."""

import argparse
import collections
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile

# unit, its modules and the specification's planned instances
UNITS = [
    ("decode ports", ("decode_port",), 1200),
    ("block-order queues", ("block_queue",), 3500),
    ("ordering arbiter", ("order_arbiter",), 2000),
    ("slot alignment", ("slot_align",), 2500),
    ("map table", ("map_table",), 17000),
    ("dependence logic", ("dependence",), 3000),
    ("free lists", ("free_list",), 10000),
    ("checkpoints", ("checkpoint",), 7000),
    ("rename stage and output", ("rename_stage", "alloc_port"), 2500),
    ("APB registers", ("apb_regs",), 1000),
]
OTHERS = "wrappers and others"

FLOP = ("DFF", "SDF", "DHL", "DLL")
CLOCK_GATE = ("ICG",)
BUFFER = ("BUF",)

# a cell with a memory group is an SRAM macro
CELL = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)\s*\{')
AREA = re.compile(r"\barea\s*:\s*([0-9.eE+-]+)")
MEMORY = re.compile(r"\bmemory\s*\(")


def read_liberty(paths):
    area = {}
    macros = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(CELL.finditer(text))
        if not headers:
            sys.exit(f"unit_size: no cells in {path}")
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            body = text[header.end():end]
            match = AREA.search(body)
            area[header.group(1)] = float(match.group(1)) if match else 0.0
            if MEMORY.search(body):
                macros.add(header.group(1))
    return area, macros


def run_yosys(yosys, netlist, liberty, top):
    with tempfile.TemporaryDirectory() as work:
        report = os.path.join(work, "stat.json")
        reads = "; ".join(f"read_liberty -lib {path}" for path in liberty)
        areas = " ".join(f"-liberty {path}" for path in liberty)
        script = f"{reads}; read_verilog {netlist}; hierarchy -check -top {top}; tee -q -o {report} stat -json {areas}"
        result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"unit_size: yosys failed on {netlist}\n{result.stderr.strip() or result.stdout.strip()}")
        with open(report) as handle:
            text = handle.read()

    # stat logs its Liberty reads ahead of the JSON
    start = text.find("\n{")
    return json.loads(text[start + 1:] if start >= 0 else text)


# the hierarchical synthesis names each copy of a module after its instance, as module$path
def base_name(module):
    return module.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical netlist from synthesis")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the synthesis")
    parser.add_argument("--top", default="renamer")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    for path in [args.netlist] + args.liberty:
        if not os.path.isfile(path):
            sys.exit(f"unit_size: missing {path}")

    area, macros = read_liberty(args.liberty)
    stat = run_yosys(args.yosys, args.netlist, args.liberty, args.top)
    modules = {name.lstrip("\\"): data["num_cells_by_type"] for name, data in stat["modules"].items()}
    if args.top not in modules:
        sys.exit(f"unit_size: no module {args.top} in {args.netlist}")

    # every instance goes to the nearest unit at or above it, the rest to the others
    unit_of = {module: name for name, names, _estimate in UNITS for module in names}
    cells = collections.defaultdict(collections.Counter)
    instances = collections.Counter()

    def assign(module, unit, number):
        if base_name(module) in unit_of:
            unit = unit_of[base_name(module)]
            instances[unit] += number
        for kind, count in modules[module].items():
            if kind in modules:
                assign(kind, unit, number * count)
            else:
                cells[unit][kind] += number * count

    assign(args.top, OTHERS, 1)

    unknown = sorted(kind for counts in cells.values() for kind in counts if kind not in area)
    if unknown:
        sys.exit(f"unit_size: cells without Liberty area: {', '.join(unknown[:10])}")
    everything = sum(cells.values(), collections.Counter())
    if sum(everything.values()) != stat["design"]["num_cells"]:
        sys.exit(f"unit_size: units hold {sum(everything.values())} cells, the design {stat['design']['num_cells']}")

    def figures(counts):
        standard = {kind: number for kind, number in counts.items() if kind not in macros}
        return {
            "cells": sum(standard.values()),
            "flops": sum(n for kind, n in standard.items() if kind.startswith(FLOP)),
            "gates": sum(n for kind, n in standard.items() if kind.startswith(CLOCK_GATE)),
            "buffers": sum(n for kind, n in standard.items() if kind.startswith(BUFFER)),
            "area": sum(n * area[kind] for kind, n in standard.items()),
            "macros": sum(n for kind, n in counts.items() if kind in macros),
        }

    # a count follows the name where one module is instanced more than once
    rows = []
    for name, names, estimate in UNITS + [(OTHERS, (), None)]:
        label = f"{name} ({instances[name]})" if len(names) == 1 and instances[name] > 1 else name
        rows.append((label, figures(cells[name]), estimate))
    total = figures(everything)
    planned = sum(estimate for _name, _names, estimate in UNITS)

    design_area = stat["design"].get("area")
    macro_area = sum(n * area[kind] for kind, n in everything.items() if kind in macros)
    if design_area is not None and abs(design_area - total["area"] - macro_area) > 0.01 * design_area:
        sys.exit(f"unit_size: area {total['area'] + macro_area:.1f} against the design's {design_area:.1f}")

    def entry(text):
        return f"     - {text}" if text else "     -"

    def row(label, data, estimate):
        share = f"{100.0 * (data['cells'] - estimate) / estimate:+.0f}%" if estimate else ""
        return [
            f"   * - {label}",
            entry(f"{data['cells']:,}"),
            entry(f"{data['flops']:,}"),
            entry(f"{data['gates']:,}"),
            entry(f"{data['buffers']:,}"),
            entry(f"{data['area']:,.1f}"),
            entry(f"{estimate:,}" if estimate else ""),
            entry(share),
        ]

    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - cells",
        "     - flops",
        "     - clock gates",
        "     - buffers",
        "     - area (µm²)",
        "     - estimate",
        "     - off estimate",
    ]
    for label, data, estimate in rows:
        lines += row(label, data, estimate)
    lines += row("total", total, planned)
    print("\n".join(lines))
    print()
    print(f"{total['macros']} macros ({macro_area:,.1f} µm²) are left out of the cells and the area.")


if __name__ == "__main__":
    main()
