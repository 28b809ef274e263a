#!/usr/bin/env python3
"""Copy a timing view with the rising setup arc of one port shortened by 1 ps."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
port = sys.argv[3] if len(sys.argv) > 3 else "alloc_ready"
text = open(source).read()

pin = re.search(r'pin\("' + re.escape(port) + r'"\)\s*\{', text)
if not pin:
    sys.exit(f"shortened_model_arc: {source} has no pin {port}")
setup = re.compile(r'timing_type\s*:\s*setup_rising;\s*rise_constraint\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);')
arc = setup.search(text, pin.end())
if not arc or text.find('pin("', pin.end(), arc.start()) >= 0:
    sys.exit(f"shortened_model_arc: pin {port} of {source} has no rising setup arc")

shortened = float(arc.group(1)) - 1.0
open(target, "w").write(text[:arc.start(1)] + f"{shortened:.2f}" + text[arc.end(1):])
print(f"shortened_model_arc: {port} setup rise {arc.group(1)} ps written as {shortened:.2f} ps in {target}")
