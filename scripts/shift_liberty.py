#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_liberty.py : copy of a model with one arc shifted
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Adds a time to every value of one timing group of a pin.")
parser.add_argument("model", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True, help="such as setup_rising")
parser.add_argument("--shift", type=float, required=True, help="time added, in the library's unit")
arguments = parser.parse_args()

lines = arguments.model.read_text().splitlines(keepends=True)
number = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def shifted(match):
    return f"{float(match.group()) + arguments.shift:.4f}".rstrip("0").rstrip(".")


def shift_quoted(line):
    return re.sub(r'"[^"]*"', lambda text: number.sub(shifted, text.group()), line)


# ----------------------------------------------------------------------------
# Pin and timing group
# ----------------------------------------------------------------------------
pin_start = next((index for index, line in enumerate(lines)
                  if line.strip() == f'pin("{arguments.pin}") {{'), None)
if pin_start is None:
    sys.exit(f"shift_liberty: no pin {arguments.pin} in {arguments.model}")

depth = 0
group_start = None
for index in range(pin_start, len(lines)):
    line = lines[index]
    if depth == 1 and line.strip().startswith("timing()"):
        group_start = index
    if group_start is not None and line.strip() == f"timing_type : {arguments.timing_type};":
        break
    depth += line.count("{") - line.count("}")
    if depth == 1:
        group_start = None
    if depth == 0:
        sys.exit(f"shift_liberty: pin {arguments.pin} has no {arguments.timing_type} group")

# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------
depth = 0
changed = 0
in_values = False
for index in range(group_start, len(lines)):
    line = lines[index]
    in_values = in_values or "values(" in line
    if in_values:
        lines[index] = shift_quoted(line)
        changed += 1
        in_values = ");" not in line
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break

if not changed:
    sys.exit(f"shift_liberty: the {arguments.timing_type} group of {arguments.pin} has no values")
arguments.output.write_text("".join(lines))
print(f"shift_liberty: {arguments.timing_type} of {arguments.pin} shifted by {arguments.shift:g} "
      f"on {changed} lines into {arguments.output}")
