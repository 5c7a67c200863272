#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py : sign-off power by cell group
# ----------------------------------------------------------------------------
import argparse
import collections
import csv
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description="Groups the instance power of a sign-off run by cell type and unit.")
parser.add_argument("instances", type=pathlib.Path, nargs="+", help="power/instances.tsv of one or more runs")
parser.add_argument("--label", action="append", help="column title of each run (default: its folder)")
arguments = parser.parse_args()

# Groups in the order of the table, each with its test on instance and cell
DELAY_LINES = re.compile(r"\.u_delay_bf2ii?\.")
GROUPS = [
    ("Delay line flip-flops", lambda name, cell: cell.startswith(("SDF", "DFF")) and DELAY_LINES.search(name)),
    ("Other flip-flops", lambda name, cell: cell.startswith(("SDF", "DFF"))),
    ("Two-port macros", lambda name, cell: cell.startswith("fakeregfile")),
    ("256x256 macros", lambda name, cell: cell.startswith("fakeram")),
    ("Clock tree buffers", lambda name, cell: name.startswith(("clkbuf", "clkload", "macro_clock"))),
    ("Clock gates", lambda name, cell: cell.startswith("ICG")),
    ("Hold buffers", lambda name, cell: name.startswith("hold")),
    ("Other logic", lambda name, cell: True),
]
SKIPPED = ("FILLER", "TAPCELL", "DECAP")


def read(path):
    if not path.is_file():
        sys.exit(f"power_groups: {path} is missing")
    cells = collections.Counter()
    power = collections.Counter()
    with path.open() as file:
        rows = csv.DictReader(file, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"power_groups: {path} has no instance, cell and total_w columns")
        for row in rows:
            name, cell = row["instance"].lstrip("\\"), row["cell"]
            if cell.startswith(SKIPPED):
                continue
            try:
                total = float(row["total_w"]) * 1e3
            except ValueError:
                sys.exit(f"power_groups: unparsed power in {path}: {row}")
            group = next(title for title, test in GROUPS if test(name, cell))
            cells[group] += 1
            power[group] += total
    return cells, power


labels = arguments.label or [path.parent.parent.name for path in arguments.instances]
if len(labels) != len(arguments.instances):
    sys.exit("power_groups: give one --label for each file")
runs = [read(path) for path in arguments.instances]

header = f"{'Group':<24}" + "".join(f" {label + ' cells':>14} {label + ' mW':>12}" for label in labels)
print(header)
for title, _ in GROUPS:
    line = f"{title:<24}"
    for cells, power in runs:
        line += f" {cells[title]:>14,} {power[title]:>12.1f}"
    print(line)
line = f"{'Total of instances':<24}"
for cells, power in runs:
    line += f" {sum(cells.values()):>14,} {sum(power.values()):>12.1f}"
print(line)
