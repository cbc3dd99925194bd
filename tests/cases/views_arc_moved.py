#!/usr/bin/env python3
# ===========================================================================
# views_arc_moved.py: written Liberty with one setup arc moved
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a written Liberty with one setup arc moved")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="cfg_wdata[7]")
parser.add_argument("--shift", type=float, default=20.0, help="ps added to every point")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

# The pin's setup arc, then its data-rise table
pin = text.find(f'pin("{arguments.pin}")')
setup = text.find("timing_type : setup_rising;", pin)
table = text.find("rise_constraint(", setup)
values = text.find("values(", table)
close = text.find(");", values)
next_pin = text.find("pin(", pin + 1)
if next_pin < 0:
    next_pin = len(text)
if min(pin, setup, table, values, close) < 0 or close > next_pin:
    sys.exit(f"no setup arc of {arguments.pin} in {arguments.source}")


def moved(match):
    return f"{float(match.group(0)) + arguments.shift:.2f}"


block = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", moved, text[values + len("values("):close])
with open(arguments.target, "w") as handle:
    handle.write(text[:values + len("values(")] + block + text[close:])
print(f"{arguments.target}: setup_rising rise_constraint of {arguments.pin} moved by {arguments.shift:+.2f} ps")
