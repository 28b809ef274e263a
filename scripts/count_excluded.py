#!/usr/bin/env python3
"""Count instances of excluded cells in a netlist or an OpenROAD database."""

import argparse
import collections
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def masters_in_verilog(path):
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                counts[match.group(1)] += 1
    return counts


def masters_in_odb(path):
    # odb needs OpenROAD's own interpreter, so this script runs itself there
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), "--list-odb", path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"count_excluded: openroad failed on {path}\n{result.stderr}")
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("MASTER "):
            _tag, name, count = line.split()
            counts[name] = int(count)
    if not counts:
        sys.exit(f"count_excluded: no instances read from {path}")
    return counts


def list_odb(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    counts = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
    for name, count in sorted(counts.items()):
        print(f"MASTER {name} {count}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate-level Verilog or .odb")
    parser.add_argument("--list", default="build/flow/cells/dont_use.txt", help="excluded cells, one a line")
    parser.add_argument("--list-odb", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.list_odb:
        list_odb(args.design)
        return 0

    if not os.path.exists(args.design):
        sys.exit(f"count_excluded: missing {args.design}")
    if not os.path.exists(args.list):
        sys.exit(f"count_excluded: missing cell list {args.list}")
    with open(args.list) as handle:
        excluded = {line.strip() for line in handle if line.strip()}
    if not excluded:
        sys.exit(f"count_excluded: empty cell list {args.list}")

    if args.design.endswith(".odb"):
        counts = masters_in_odb(args.design)
    else:
        counts = masters_in_verilog(args.design)
    if not counts:
        sys.exit(f"count_excluded: no cell instances found in {args.design}")

    found = {name: count for name, count in counts.items() if name in excluded}
    total = sum(counts.values())
    print(f"{args.design}: {total} instances, {sum(found.values())} of excluded cells")
    for name, count in sorted(found.items(), key=lambda item: -item[1]):
        print(f"  {name}: {count}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
