#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_liberty.py : model port slacks against the routed engine
# ----------------------------------------------------------------------------
import argparse
import pathlib
import sys

CHECKS = ("setup", "hold")

parser = argparse.ArgumentParser(description="Compares the port slacks of the flat engine and its model.")
parser.add_argument("folder", type=pathlib.Path, help="folder with flat_CORNER.ports and model_CORNER.ports")
parser.add_argument("corners", nargs="+")
parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
parser.add_argument("--rows", type=int, default=10, help="rows of worst differences and of misses shown")
arguments = parser.parse_args()


def read_ports(path):
    if not path.is_file():
        sys.exit(f"compare_liberty: {path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("port ") or not lines[-1].startswith("# "):
        sys.exit(f"compare_liberty: {path} is cut short")
    ports = {}
    for line in lines[1:-1]:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"compare_liberty: unparsed line in {path}: {line!r}")
        name, _, _, setup, hold, expected = fields
        slacks = {}
        for check, text in zip(CHECKS, (setup, hold)):
            try:
                slacks[check] = None if text == "untimed" else float(text)
            except ValueError:
                sys.exit(f"compare_liberty: unparsed slack in {path}: {line!r}")
        ports[name] = (slacks, [] if expected in ("none", "-") else expected.split(","))
    if lines[-1] != f"# {len(ports)} ports":
        sys.exit(f"compare_liberty: {path} ends with '{lines[-1]}' after {len(ports)} ports")
    return ports


def row(name, check, flat="-", model="-", difference="-", reason=""):
    def shown(value):
        if value is None:
            return "untimed"
        return value if isinstance(value, str) else f"{value:.2f}"
    mark = "MISS " if reason else ""
    text = f"{mark + name:<24} {check:<6} {shown(flat):>10} {shown(model):>10} {shown(difference):>11}"
    return f"{text}  {reason}" if reason else text


HEADER = row("port", "check", "flat", "model", "difference")

# ----------------------------------------------------------------------------
# Comparison by corner
# ----------------------------------------------------------------------------
# A check that the hand-off constraints time must be timed on both sides and
# agree within the limit. A check that they leave out (scan ports, scan
# enable, reset hold) must stay untimed on both sides. A port on one side
# only, or a check timed on one side only, is a miss.
failed_corners = []
for corner in arguments.corners:
    flat = read_ports(arguments.folder / f"flat_{corner}.ports")
    model = read_ports(arguments.folder / f"model_{corner}.ports")
    compared = []
    misses = []
    untimed = 0
    for name in sorted(set(flat) | set(model)):
        if name not in model:
            misses.append(row(name, "-", reason="missing from the model"))
            continue
        if name not in flat:
            misses.append(row(name, "-", reason="missing from the flat engine"))
            continue
        flat_slacks, expected = flat[name]
        model_slacks = model[name][0]
        for check in CHECKS:
            flat_slack = flat_slacks[check]
            model_slack = model_slacks[check]
            if flat_slack is None and model_slack is None:
                if check in expected:
                    misses.append(row(name, check, None, None, reason="untimed on both sides"))
                else:
                    untimed += 1
            elif flat_slack is None or model_slack is None:
                misses.append(row(name, check, flat_slack, model_slack, reason="timed on one side only"))
            else:
                difference = model_slack - flat_slack
                compared.append((abs(difference), name, check, flat_slack, model_slack, difference))
                if abs(difference) > arguments.limit:
                    misses.append(row(name, check, flat_slack, model_slack, difference,
                                      f"over {arguments.limit:g} ps"))

    # Every compared check goes to a file, the worst ones and the misses to the log
    compared.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    table = arguments.folder / f"compare_{corner}.txt"
    table.write_text("\n".join([HEADER] + [row(*entry[1:]) for entry in compared] + misses) + "\n")

    print(f"Corner {corner}: worst differences, model slack less flat slack, ps")
    print(f"  {HEADER}")
    for entry in compared[:arguments.rows]:
        print(f"  {row(*entry[1:])}")
    for line in misses[:arguments.rows]:
        print(f"  {line}")
    if len(misses) > arguments.rows:
        print(f"  and {len(misses) - arguments.rows} more misses, listed in {table}")

    worst = f"{compared[0][0]:.2f} ps ({compared[0][1]} {compared[0][2]})" if compared else "none"
    print(f"Corner {corner}: {len(flat)} ports, {len(compared)} checks compared, {untimed} left untimed "
          f"on both sides, worst difference {worst}, {len(misses)} misses")
    print()
    if misses or not compared:
        failed_corners.append(corner)

if failed_corners:
    print(f"LIBERTY FAIL at {', '.join(failed_corners)} (limit {arguments.limit:g} ps)")
    sys.exit(1)
print(f"LIBERTY PASS at {', '.join(arguments.corners)} (limit {arguments.limit:g} ps)")
