#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_job.py : eqcheck job file for one netlist against the reference
# ----------------------------------------------------------------------------
import argparse


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description="eqcheck job file")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--trace")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--rss", type=int)
    parser.add_argument("--mode", choices=["replace", "strict"], default="replace")
    parser.add_argument("--control-rule", choices=["on", "off"])
    parser.add_argument("output")
    args = parser.parse_args()

    boxes = args.reference + ".boxes"
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (constant.split("=", 1) for constant in args.constant))

    # Both designs are read with the ports of the reference's black boxes
    lines = [
        "input_paths:",
        f"  - {listed([args.reference, boxes])}",
        f"  - {listed([args.netlist, boxes])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.lib)}",
        f"mode: {args.mode}",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]

    # Several clocks need the pulse guard off, so glitches and crossings are
    # left to sign-off, unless the job asks for it. A design without
    # registers of its own has no crossing and keeps it on.
    control_rule = args.control_rule or ("off" if len(args.clock) > 1 else None)
    if control_rule:
        lines.append(f"control_rule: {control_rule}")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if args.hints:
        lines.append(f"hints: {listed(args.hints)}")

    lines += [
        f"report_json: {quoted(args.report)}",
        f"log_file: {quoted(args.log)}",
    ]
    if args.trace:
        lines.append(f"trace_vcd: {quoted(args.trace)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if args.rss:
        lines.append(f"budget_rss_gb: {args.rss}")

    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
