"""Pin edges of the renamer, as fractions of each edge from its west or south end."""

import fnmatch
import sys

CORNER_SPAN = 4.0

# pattern, edge, start and end along the edge (fractions), in match order
EDGES = [
    ("clk", "top", None, None),
    ("rst_n", "top", None, None),
    ("dec0_*", "top", 0.0, 0.5),
    ("dec1_*", "top", 0.5, 1.0),
    ("retire_*", "bottom", 0.0, 1 / 3),
    ("alloc_*", "bottom", 1 / 3, 1.0),
    ("redirect_*", "right", 0.0, 0.5),
    ("apb_*", "right", 0.5, 1.0),
    ("scan_*", "left", 0.0, 1.0),
    ("test_mode", "left", 0.0, 1.0),
]

EDGE_NAMES = {"top": "north", "bottom": "south", "right": "east", "left": "west"}


def port_names(block):
    return sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))


def group_ports(block):
    groups = {index: [] for index in range(len(EDGES))}
    for name in port_names(block):
        for index, (pattern, _edge, _start, _end) in enumerate(EDGES):
            if fnmatch.fnmatchcase(name, pattern):
                groups[index].append(name)
                break
        else:
            sys.exit(f"pins: port {name} has no edge in the plan")
    return groups


def sides(block):
    found = {}
    for index, names in group_ports(block).items():
        pattern, edge, start, end = EDGES[index]
        for name in names:
            found[name] = {"edge": EDGE_NAMES[edge], "start": start, "end": end}
    return found


def write_constraints(block, die_width, die_height, path):
    with open(path, "w") as handle:
        for index, names in group_ports(block).items():
            if not names:
                continue
            pattern, edge, start, end = EDGES[index]
            length = die_width if edge in ("top", "bottom") else die_height
            if start is None:
                # clock and reset enter at the north-west corner, from the core spine
                low, high = 1.0, 1.0 + CORNER_SPAN
            else:
                low = max(start * length, CORNER_SPAN + 1.0)
                high = min(end * length, length - CORNER_SPAN - 1.0)
            quoted = " ".join("{" + name + "}" for name in names)
            handle.write(f"# {pattern}\n")
            handle.write(f"set_io_pin_constraint -region {edge}:{low:.2f}-{high:.2f} -pin_names [list {quoted}]\n")
