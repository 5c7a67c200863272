#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : inputs of the scan shift simulation
# ----------------------------------------------------------------------------
import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:L|SL|R))\s+(\S+)")
KIT_VT = "R"


def fail(message):
    sys.exit(f"scan_shift: {message}")


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def netlist_cells(netlist):
    cells = set()
    for line in read(netlist).splitlines():
        match = CELL.match(line)
        if match:
            cells.add(match.group(1))
    if not cells:
        fail(f"no ASAP7 cell in {netlist}")
    return cells


# Licence notices, modules and primitives of the kit's files
def kit_units(folder):
    modules = {}
    primitives = {}
    files = sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v"))
    if not files:
        fail(f"no cell models in {folder}")
    notices = {}
    for path in files:
        text = path.read_text()
        notice = re.match(r"(?:[ \t]*//.*\n|[ \t]*\n)*", text).group(0)
        notices.setdefault(notice.split("// Verilog for library")[0].strip() + "\n", None)
        for kind, name, body in re.findall(r"^(module|primitive)\s+(\w+)(.*?)^end\1\b", text, re.M | re.S):
            target = modules if kind == "module" else primitives
            target.setdefault(name, f"{kind} {name}{body}end{kind}\n")
    return "\n".join(notices), modules, primitives


def write_models(args):
    cells = netlist_cells(args.netlist)
    notices, modules, primitives = kit_units(args.kit)

    # Every flavour takes the body of its RVT twin under its own name, and the
    # kit's licence notices stay with the copy
    lines = [notices, "`timescale 1ns/10ps", ""]
    lines += primitives.values()
    derived = []
    missing = []
    for cell in sorted(cells):
        twin = re.sub(r"_(L|SL|R)$", f"_{KIT_VT}", cell)
        if twin not in modules:
            missing.append(cell)
            continue
        body = modules[twin].replace(f"module {twin} ", f"module {cell} ", 1)
        lines += ["`celldefine", body + "`endcelldefine", ""]
        derived.append(cell)
    if missing:
        fail(f"{len(missing)} cells have no model, such as {missing[0]}")

    pathlib.Path(args.output).write_text("\n".join(lines))
    print(f"scan_shift: {len(derived)} cell models derived from the kit's RVT models")


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
def read_chains(report):
    chains = {}
    lines = read(report).splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "flops", "scan_out"]:
        fail(f"{report} has no chain table header")
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[2] not in ("true", "inverted"):
            fail(f"unparsed line in {report}: {line!r}")
        if int(fields[1]) < 1:
            fail(f"chain {fields[0]} of {report} has no flops")
        chains[int(fields[0])] = (int(fields[1]), fields[2] == "inverted")
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{report} does not number its chains from 0")
    return chains


def write_chains(args):
    chains = read_chains(args.report)
    if len(chains) != args.chains:
        fail(f"{args.report} lists {len(chains)} chains, the engine has {args.chains}")
    if args.longer is not None:
        if args.longer not in chains:
            fail(f"no chain {args.longer} in {args.report}")
        length, inverted = chains[args.longer]
        chains[args.longer] = (length + 1, inverted)
    lengths = ", ".join(str(chains[index][0]) for index in sorted(chains))
    inverted = ", ".join(str(int(chains[index][1])) for index in sorted(chains))
    text = f"""// ----------------------------------------------------------------------------
// cgh_scan_chains_pkg.sv : chain lengths and polarities of {pathlib.Path(args.report).name}
// ----------------------------------------------------------------------------
package cgh_scan_chains_pkg;

  localparam int CHAINS = {len(chains)};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

endpackage
"""
    pathlib.Path(args.output).write_text(text)


# ----------------------------------------------------------------------------
# Broken netlist
# ----------------------------------------------------------------------------
def chain_order(path, chain):
    flops = []
    current = None
    for line in read(path).splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
        elif line.startswith("  ") and current == chain:
            flops.append(line.strip())
    if not flops:
        fail(f"no flops of chain {chain} in {path}")
    return flops


def verilog_name(odb_name):
    plain = odb_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain}"


def write_swapped(args):
    flops = chain_order(args.order, args.chain)
    if args.position + 1 >= len(flops):
        fail(f"chain {args.chain} has only {len(flops)} flops")
    names = [verilog_name(flops[args.position]), verilog_name(flops[args.position + 1])]

    # The SI connections of the two flops trade places
    text = read(args.netlist)
    spans = []
    for name in names:
        start = text.find(f" {name} ")
        if start < 0 or text.find(f" {name} ", start + 1) >= 0:
            fail(f"{name} is not exactly once in {args.netlist}")
        end = text.index(";", start)
        match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if not match:
            fail(f"{name} has no SI pin in {args.netlist}")
        spans.append((start + match.start(1), start + match.end(1), match.group(1)))
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    pathlib.Path(args.output).write_text(text)
    print(f"scan_shift: SI of {names[0]} and {names[1]} swapped in chain {args.chain}")


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser(prog="scan_shift.py")
commands = parser.add_subparsers(dest="command", required=True)

models = commands.add_parser("models")
models.add_argument("netlist")
models.add_argument("--kit", required=True)
models.add_argument("--output", required=True)
models.set_defaults(run=write_models)

chains = commands.add_parser("chains")
chains.add_argument("report")
chains.add_argument("--chains", type=int, required=True)
chains.add_argument("--longer", type=int)
chains.add_argument("--output", required=True)
chains.set_defaults(run=write_chains)

swapped = commands.add_parser("swap")
swapped.add_argument("netlist")
swapped.add_argument("--order", required=True)
swapped.add_argument("--chain", type=int, required=True)
swapped.add_argument("--position", type=int, required=True)
swapped.add_argument("--output", required=True)
swapped.set_defaults(run=write_swapped)

arguments = parser.parse_args()
arguments.run(arguments)
