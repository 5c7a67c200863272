#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py : routed layout's overflow, markers, opens and slack
# ----------------------------------------------------------------------------
import pathlib
import sys

if len(sys.argv) != 2:
    sys.exit("usage: check_route.py ROUTE_DIR")
folder = pathlib.Path(sys.argv[1])
failures = 0


def read_table(name, columns):
    path = folder / name
    if not path.is_file():
        sys.exit(f"check_route: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        sys.exit(f"check_route: {path} is empty")
    rows = []
    for line in lines[1:]:
        fields = line.rsplit(None, columns - 1) if columns == 2 else line.split()
        if len(fields) != columns:
            sys.exit(f"check_route: unparsed line in {path}: {line!r}")
        rows.append(fields)
    return rows


def judge(name, value, good):
    global failures
    verdict = "PASS" if good else "FAIL"
    failures += not good
    print(f"{verdict} {name:<28} {value}")


# ----------------------------------------------------------------------------
# Router figures
# ----------------------------------------------------------------------------
figures = {name: value for name, value in read_table("route.rpt", 2)}
for name in ("overflowing gcell edges", "router markers", "antenna violations", "unrouted nets"):
    if name not in figures:
        sys.exit(f"check_route: route.rpt has no line '{name}'")
    judge(name, figures[name], float(figures[name]) == 0)

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------
slacks = read_table("slack.rpt", 5)
seen = set()
for corner, check, worst, total, failing in slacks:
    seen.add((corner, check))
    judge(f"{check} at {corner}", f"worst {worst} ps, {failing} failing", float(worst) >= 0 and int(failing) == 0)
for corner in ("ss", "ff"):
    for check in ("setup", "hold"):
        if (corner, check) not in seen:
            sys.exit(f"check_route: slack.rpt has no {check} at {corner}")

print(f"ROUTE {'PASS' if failures == 0 else 'FAIL'}: {failures} failed")
sys.exit(1 if failures else 0)
