#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# summary.py : verdict and figures of an eqcheck report
# ----------------------------------------------------------------------------
import argparse
import json
import sys

# The verdict that each expectation needs, with the tool's exit code
EXPECTED = {
    "equivalent": ("EQUIVALENT", 0),
    "different":  ("NOT-EQUIVALENT", 1),
}


def main():
    parser = argparse.ArgumentParser(description="verdict and figures of an eqcheck report")
    parser.add_argument("--expect", choices=sorted(EXPECTED), default="equivalent")
    parser.add_argument("--status", type=int, required=True, help="exit code of the run")
    parser.add_argument("--label", required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        print(f"{args.label}: no report ({error}), exit {args.status}")
        return 1

    verdict = report.get("verdict", "?")
    golden, candidate = report["designs"][0], report["designs"][1]
    counted = report.get("counted", {})
    resources = report.get("resources", {})
    comparison = report.get("comparison", {})
    open_points = sum(design["compare_points"].get(key, 0)
                      for design in (golden, candidate) for key in ("open", "agreed_open", "broken"))
    stores = counted.get("stores", [0, 0])

    print(f"{args.label}: {verdict} (exit {args.status})")
    print(f"  {'outputs compared':<22} {counted.get('outputs_compared', 0)}")
    print(f"  {'macro pins compared':<22} {counted.get('box_pins_compared', 0)}")
    print(f"  {'registers':<22} {stores[0]} in the RTL, {stores[1]} in the netlist")
    print(f"  {'points left open':<22} {open_points}")
    print(f"  {'differences':<22} {comparison.get('differences_found', 0)}")
    print(f"  {'wall time (s)':<22} {resources.get('wall_s', 0):.1f}")
    print(f"  {'peak memory (MB)':<22} {resources.get('peak_rss_mb', 0)}")
    for assumption in report.get("assumes", []):
        print(f"  {'assumes':<22} {assumption}")
    if report.get("why"):
        print(f"  {'why':<22} {report['why']}")

    wanted_verdict, wanted_status = EXPECTED[args.expect]
    return 0 if verdict == wanted_verdict and args.status == wanted_status else 1


if __name__ == "__main__":
    sys.exit(main())
