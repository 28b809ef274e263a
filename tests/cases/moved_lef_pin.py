#!/usr/bin/env python3
"""A copy of the renamer's LEF abstract with one pin moved along its edge, for the LEF pin check."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("copy", type=pathlib.Path)
    parser.add_argument("--pin", default="dec0_valid[0]")
    # half the die width takes a dec0_ pin from the west half into dec1_'s
    parser.add_argument("--shift", type=float, default=104.868, help="distance along the north edge in um")
    args = parser.parse_args()

    text = args.lef.read_text()
    pin = re.search(r"^(\s*PIN\s+" + re.escape(args.pin) + r"\s*$)(.*?)(^\s*END\s+" + re.escape(args.pin) + r"\s*$)",
                    text, flags=re.M | re.S)
    if not pin:
        sys.exit(f"moved_lef_pin: no pin {args.pin} in {args.lef}")
    rect = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
    shapes = rect.findall(pin.group(2))
    if len(shapes) != 1:
        sys.exit(f"moved_lef_pin: {args.pin} has {len(shapes)} shapes, not one")
    x1, y1, x2, y2 = (float(value) for value in shapes[0])
    moved = rect.sub(f"RECT  {x1 + args.shift:.3f} {y1:.3f} {x2 + args.shift:.3f} {y2:.3f} ;", pin.group(2))
    args.copy.parent.mkdir(parents=True, exist_ok=True)
    args.copy.write_text(text[:pin.start(2)] + moved + text[pin.end(2):])
    print(f"moved_lef_pin: {args.pin} moved from x {x1:.3f} to {x1 + args.shift:.3f} um in {args.copy}")


if __name__ == "__main__":
    main()
