#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_excluded import masters_in_odb, masters_in_verilog

FLAVOURS = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_SRAM": "SRAM"}
FILL = ("FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT instances among the placed standard cells")
    parser.add_argument("design", help="gate-level Verilog or .odb")
    parser.add_argument("--max-percent", type=float, default=35.0)
    args = parser.parse_args()

    counts = masters_in_odb(args.design) if args.design.endswith(".odb") else masters_in_verilog(args.design)

    # every kit cell counts, fill and decap aside; macros have no flavour suffix
    by_flavour = {name: 0 for name in FLAVOURS.values()}
    for master, count in counts.items():
        if master.startswith(FILL):
            continue
        for suffix, flavour in FLAVOURS.items():
            if master.endswith(suffix):
                by_flavour[flavour] += count
    total = sum(by_flavour.values())
    if total == 0:
        sys.exit(f"vt_share: no kit cells found in {args.design}")

    share = 100.0 * by_flavour["SLVT"] / total
    for flavour, count in by_flavour.items():
        print(f"vt_share: {flavour} {count} ({100.0 * count / total:.1f}%)")
    print(f"vt_share: SLVT {share:.1f}% of {total} standard-cell instances, limit {args.max_percent:.0f}%")
    if share > args.max_percent:
        print("vt_share: FAIL")
        sys.exit(1)
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
