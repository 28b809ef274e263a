#!/usr/bin/env python3
"""Derive the yield-approved ASAP7 cell list from the installed kit.

Writes the DONT_USE list (one cell a line) and a removal report with the
reason for every cell taken out. Exits non-zero when a required cell is
removed or a Liberty cell has no transistor netlist to trace.
"""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

RAILS = {"VDD": "pmos", "VSS": "nmos"}
MAX_SERIES = 3
LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# fractional drive in the size suffix: xp33, xp5, x1p5, x2p67, CKINVDCx5p33, ICGx2p67DC
FRACTIONAL = re.compile(r"x\d*p\d+[A-Za-z]*_ASAP7_75t_")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_cdl(path):
    cells = {}
    name = None
    devices = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            keyword = words[0].upper()
            if keyword == ".SUBCKT":
                name = words[1]
                devices = []
                ports = words[2:]
            elif keyword == ".ENDS":
                cells[name] = (ports, devices)
                name = None
            elif name and keyword.startswith("M"):
                drain, gate, source, _bulk, model = words[1:6]
                kind = "pmos" if model.startswith("pmos") else "nmos"
                devices.append((kind, drain, gate, source))
    return cells


def longest_series(ports, devices):
    """Longest chain of devices of one type from a stage output to its rail."""
    touched = collections.defaultdict(set)
    for kind, drain, _gate, source in devices:
        touched[drain].add(kind)
        touched[source].add(kind)

    # a stage output is a node driven by both networks, or an output pin
    stops = {node for node, kinds in touched.items() if len(kinds) == 2}
    stops |= {port for port in ports if port not in RAILS and port in touched}

    result = {}
    for kind in ("nmos", "pmos"):
        rail = "VSS" if kind == "nmos" else "VDD"
        graph = collections.defaultdict(list)
        for device_kind, drain, _gate, source in devices:
            if device_kind == kind and drain != source:
                graph[drain].append(source)
                graph[source].append(drain)

        def walk(node, seen):
            best = -1
            for neighbour in graph[node]:
                if neighbour in seen:
                    continue
                if neighbour == rail:
                    best = max(best, 1)
                elif neighbour not in stops and neighbour not in RAILS:
                    depth = walk(neighbour, seen | {neighbour})
                    if depth > 0:
                        best = max(best, depth + 1)
            return best

        longest = 0
        for start in stops:
            if start in RAILS:
                continue
            longest = max(longest, walk(start, {start}))
        result[kind] = longest
    return result


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path):
    """Cell names and the sequential kind of each (ff, latch, icg or None)."""
    cells = {}
    current = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)')
    with open_text(path) as handle:
        for line in handle:
            match = cell_pattern.match(line)
            if match:
                current = match.group(1)
                cells[current] = None
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped.startswith("clock_gating_integrated_cell"):
                cells[current] = "clock gate"
            elif re.match(r"^ff(_bank)?\s*\(", stripped) and cells[current] is None:
                cells[current] = "flop"
            elif re.match(r"^latch(_bank)?\s*\(", stripped) and cells[current] is None:
                cells[current] = "latch"
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cdl-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "netlist"))
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--out", required=True, help="folder for dont_use.txt and removed.tsv")
    parser.add_argument("--require", nargs="*", default=[], help="cells that must survive")
    args = parser.parse_args()

    netlists = {}
    for vt, tag in VT_TAGS.items():
        path = os.path.join(args.cdl_dir, f"asap7sc7p5t_28_{tag}.cdl")
        if not os.path.exists(path):
            sys.exit(f"cell_list: missing transistor netlist {path}")
        netlists.update(read_cdl(path))

    library = {}
    for vt in VT_TAGS:
        for family in LIBERTY_FAMILIES:
            found = glob.glob(os.path.join(args.lib_dir, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"cell_list: expected one {family} {vt} SS Liberty file in {args.lib_dir}, found {len(found)}")
            for cell, kind in read_liberty(found[0]).items():
                library[cell] = (vt, kind)

    removed = []
    missing = []
    for cell in sorted(library):
        vt, kind = library[cell]
        reasons = []
        if PHYSICAL_ONLY.match(cell):
            continue
        if FRACTIONAL.search(cell):
            drive = re.search(r"x(\d*p\d+)", cell).group(1)
            reasons.append(("fractional drive", f"x{drive}"))
        if cell not in netlists:
            missing.append(cell)
            reasons.append(("no transistor netlist", "series stacks can't be traced"))
        else:
            depth = longest_series(*netlists[cell])
            if max(depth.values()) > MAX_SERIES:
                reasons.append(("series stack", f"nmos {depth['nmos']}, pmos {depth['pmos']}"))
        if vt == "SLVT" and kind is not None:
            reasons.append(("SLVT sequential", kind))
        if reasons:
            removed.append((cell, vt, reasons))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "dont_use.txt"), "w") as handle:
        for cell, _vt, _reasons in removed:
            handle.write(cell + "\n")
    with open(os.path.join(args.out, "removed.tsv"), "w") as handle:
        handle.write("cell\tvt\treason\tdetail\n")
        for cell, vt, reasons in removed:
            for reason, detail in reasons:
                handle.write(f"{cell}\t{vt}\t{reason}\t{detail}\n")

    counts = collections.Counter(reason for _cell, _vt, reasons in removed for reason, _detail in reasons)
    summary = [f"cells in Liberty: {len(library)}", f"removed: {len(removed)}", f"kept: {len(library) - len(removed)}"]
    summary += [f"  {reason}: {count}" for reason, count in sorted(counts.items())]
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))

    removed_names = {cell for cell, _vt, _reasons in removed}
    failed = False
    for cell in args.require:
        if cell not in library:
            print(f"cell_list: required cell {cell} is not in the Liberty files", file=sys.stderr)
            failed = True
        elif cell in removed_names:
            print(f"cell_list: required cell {cell} is removed", file=sys.stderr)
            failed = True
    if missing:
        print(f"cell_list: no transistor netlist for {' '.join(missing)}", file=sys.stderr)
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
