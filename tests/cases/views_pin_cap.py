#!/usr/bin/env python3
# ===========================================================================
# views_pin_cap.py: written Liberty with one output pin's capacitance raised
# ===========================================================================
# The model's clock-to-output tables count the pin's own capacitance into
# their load, so a check that reads the tables at the port's load alone, or
# a model whose pin capacitance is wrong, must show the arcs apart.

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a written Liberty with one pin capacitance raised")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", default="tx_valid[0]")
parser.add_argument("--capacitance", type=float, default=20.0, help="fF written as the pin capacitance")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    text = handle.read()

pin = text.find(f'pin("{arguments.pin}")')
if pin < 0:
    sys.exit(f"no pin {arguments.pin} in {arguments.source}")
match = re.compile(r"(\n\s*capacitance : )([0-9.]+);").search(text, pin)
next_timing = text.find("timing()", pin)
if match is None or next_timing < 0 or match.start() > next_timing:
    sys.exit(f"no capacitance of {arguments.pin} in {arguments.source}")
with open(arguments.target, "w") as handle:
    handle.write(text[:match.start(2)] + f"{arguments.capacitance:.4f}" + text[match.end(2):])
print(f"{arguments.target}: capacitance of {arguments.pin} {match.group(2)} -> {arguments.capacitance:.4f} fF")
