#!/usr/bin/env python3
"""Copy a timing model with every delay of one output pin's arcs shifted."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--pin", required=True)
parser.add_argument("--shift", type=float, required=True, help="ps added to each cell_rise and cell_fall value")
parser.add_argument("model")
parser.add_argument("copy")
args = parser.parse_args()

with open(args.model) as handle:
    lines = handle.read().splitlines(keepends=True)

# Values of a cell_rise or cell_fall table inside the pin's group
edited = 0
in_pin = in_delay = False
for index, line in enumerate(lines):
    if re.match(r'\s*pin\("?([^")]+)"?\)', line):
        in_pin = re.match(r'\s*pin\("?([^")]+)"?\)', line).group(1) == args.pin
    elif in_pin and re.match(r"\s*cell_(rise|fall)\b", line):
        in_delay = True
    elif in_delay and "values" in line or in_delay and re.match(r'\s*"', line):
        lines[index] = re.sub(r"-?\d+(\.\d+)?",
                              lambda number: f"{float(number.group(0)) + args.shift:g}", line)
        edited += 1
    if in_delay and "}" in line:
        in_delay = False

if not edited:
    sys.exit(f"model_arc_edit: no delay table of pin {args.pin} in {args.model}")
with open(args.copy, "w") as handle:
    handle.writelines(lines)
print(f"model_arc_edit: {edited} lines of pin {args.pin} shifted by {args.shift:g} ps")
