#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_liberty.py : port slacks of a model against the routed engine
# ----------------------------------------------------------------------------
import argparse
import pathlib
import sys

CHECKS = ("setup", "hold")
NO_CLOCK = "-"

parser = argparse.ArgumentParser(description="Compares the port slacks of the flat engine and of a model or package.")
parser.add_argument("folder", type=pathlib.Path, help="folder with REFERENCE_MODE_CORNER.ports and CANDIDATE_MODE_CORNER.ports")
parser.add_argument("corners", nargs="+")
parser.add_argument("--mode", action="append", dest="modes",
                    help="constraint mode, compared at every corner; once for each mode (default: func)")
parser.add_argument("--limit", type=float, default=10.0, help="largest difference allowed, ps")
parser.add_argument("--rows", type=int, default=10, help="rows of worst differences and of misses shown")
parser.add_argument("--sides", nargs=2, default=["flat", "model"], metavar=("REFERENCE", "CANDIDATE"),
                    help="the two sides compared, the first listing the expected checks (default: flat model)")
parser.add_argument("--title", default="LIBERTY", help="word of the verdict line (default: LIBERTY)")
arguments = parser.parse_args()
arguments.modes = arguments.modes or ["func"]


# {port: {clock: (slacks by check, expected checks)}}, with the clock "-" for
# a port that is timed at no clock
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
        name, _, clock, setup, hold, expected = fields
        slacks = {}
        for check, text in zip(CHECKS, (setup, hold)):
            try:
                slacks[check] = None if text == "untimed" else float(text)
            except ValueError:
                sys.exit(f"compare_liberty: unparsed slack in {path}: {line!r}")
        if clock in ports.get(name, {}):
            sys.exit(f"compare_liberty: {name} at {clock} twice in {path}")
        checks = [] if expected in ("none", "-") else expected.split(",")
        ports.setdefault(name, {})[clock] = (slacks, checks)
    rows = len(lines) - 2
    if lines[-1] != f"# {rows} rows":
        sys.exit(f"compare_liberty: {path} ends with '{lines[-1]}' after {rows} rows")
    return ports


def row(name, clock, check, flat="-", model="-", difference="-", reason=""):
    def shown(value):
        if value is None:
            return "untimed"
        return value if isinstance(value, str) else f"{value:.2f}"
    mark = "MISS " if reason else ""
    text = (f"{mark + name:<24} {clock:<8} {check:<6} {shown(flat):>10} {shown(model):>10} "
            f"{shown(difference):>11}")
    return f"{text}  {reason}" if reason else text


REFERENCE, CANDIDATE = arguments.sides
HEADER = row("port", "clock", "check", REFERENCE, CANDIDATE, "difference")
UNTIMED = ({check: None for check in CHECKS}, [])

# ----------------------------------------------------------------------------
# Comparison by mode and corner
# ----------------------------------------------------------------------------
# A check that the hand-off constraints time at a clock must be timed there
# on both sides and agree within the limit. A check that they leave out
# (scan ports in functional mode, reset hold) must stay untimed on both
# sides. A port on one side only, or a check timed on one side only, is a
# miss.
failed = []
for mode in arguments.modes:
    for corner in arguments.corners:
        flat = read_ports(arguments.folder / f"{REFERENCE}_{mode}_{corner}.ports")
        model = read_ports(arguments.folder / f"{CANDIDATE}_{mode}_{corner}.ports")
        compared = []
        misses = []
        untimed = 0
        for name in sorted(set(flat) | set(model)):
            if name not in model:
                misses.append(row(name, NO_CLOCK, "-", reason=f"missing from the {CANDIDATE} side"))
                continue
            if name not in flat:
                misses.append(row(name, NO_CLOCK, "-", reason=f"missing from the {REFERENCE} side"))
                continue
            clocks = sorted((set(flat[name]) | set(model[name])) - {NO_CLOCK}) or [NO_CLOCK]
            for clock in clocks:
                flat_slacks, expected = flat[name].get(clock, UNTIMED)
                model_slacks = model[name].get(clock, UNTIMED)[0]
                for check in CHECKS:
                    flat_slack = flat_slacks[check]
                    model_slack = model_slacks[check]
                    if flat_slack is None and model_slack is None:
                        if check in expected:
                            misses.append(row(name, clock, check, None, None, reason="untimed on both sides"))
                        else:
                            untimed += 1
                    elif flat_slack is None or model_slack is None:
                        misses.append(row(name, clock, check, flat_slack, model_slack,
                                          reason="timed on one side only"))
                    else:
                        difference = model_slack - flat_slack
                        compared.append((abs(difference), name, clock, check, flat_slack, model_slack, difference))
                        if abs(difference) > arguments.limit:
                            misses.append(row(name, clock, check, flat_slack, model_slack, difference,
                                              f"over {arguments.limit:g} ps"))

        # Every compared check goes to a file, the worst ones and the misses to the log
        compared.sort(key=lambda entry: (-entry[0], entry[1], entry[2], entry[3]))
        table = arguments.folder / f"compare_{mode}_{corner}.txt"
        table.write_text("\n".join([HEADER] + [row(*entry[1:]) for entry in compared] + misses) + "\n")

        label = f"{mode} {corner}"
        print(f"Mode {mode}, corner {corner}: worst differences, {CANDIDATE} slack less {REFERENCE} slack, ps")
        print(f"  {HEADER}")
        for entry in compared[:arguments.rows]:
            print(f"  {row(*entry[1:])}")
        for line in misses[:arguments.rows]:
            print(f"  {line}")
        if len(misses) > arguments.rows:
            print(f"  and {len(misses) - arguments.rows} more misses, listed in {table}")

        worst = "none"
        if compared:
            _, name, clock, check = compared[0][:4]
            worst = f"{compared[0][0]:.2f} ps ({name} {check} at {clock})"
        print(f"Mode {mode}, corner {corner}: {len(flat)} ports, {len(compared)} checks compared, "
              f"{untimed} left untimed on both sides, worst difference {worst}, {len(misses)} misses")
        print()
        if misses or not compared:
            failed.append(label)

every = [f"{mode} {corner}" for mode in arguments.modes for corner in arguments.corners]
if failed:
    print(f"{arguments.title} FAIL at {', '.join(failed)} (limit {arguments.limit:g} ps)")
    sys.exit(1)
print(f"{arguments.title} PASS at {', '.join(every)} (limit {arguments.limit:g} ps)")
