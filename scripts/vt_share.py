#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vt_share.py : threshold flavours of the final netlist's cells
# ----------------------------------------------------------------------------
# Every standard cell instance counts once, whatever its size, and the share
# is SLVT instances over all counted instances, as in the flow's summary.rpt.
# Taps, fillers, decaps and end caps (LEF class CORE WELLTAP, CORE SPACER or
# ENDCAP) and macros (class BLOCK) are left out.
#
# The final netlist is read rather than the DEF's components. It is the
# layout's logic as the equivalence proof and gate-level simulation see it,
# and fill already leaves the taps and fillers out of it. The DEF holds the
# same cells among many times as many fillers, and is several times larger.
import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by threshold flavour.")
parser.add_argument("netlist", help="flat Verilog netlist of the layout")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro in the netlist")
parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share of the cells (%%)")
arguments = parser.parse_args()

FLAVOURS = (("L", "LVT"), ("SL", "SLVT"), ("R", "RVT"))
SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(CORE (WELLTAP|SPACER)|ENDCAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
NAME = r"\\\S+|[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"\s*({NAME})\s+({NAME})\s*\(")
BOUNDARY = re.compile(r"\\\S+|;")


def stop(message):
    print(f"VT FAIL: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
# Class and size are taken from each macro's own statements, ahead of its pins
masters = {}
for path in arguments.lef:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(error)
    name = None
    for line in lines:
        fields = line.split("#", 1)[0].replace(";", " ; ").split()
        if fields[:1] == ["MACRO"]:
            name = fields[1]
            masters[name] = {"class": None, "size": None}
        elif name is None:
            continue
        elif fields[:1] == ["PIN"] or fields[:2] == ["END", name]:
            name = None
        elif fields[:1] == ["CLASS"]:
            masters[name]["class"] = " ".join(fields[1:-1])
        elif fields[:1] == ["SIZE"]:
            if len(fields) != 5 or fields[2] != "BY":
                stop(f"{path}: unparsed SIZE of {name}: {line.strip()}")
            try:
                masters[name]["size"] = (Decimal(fields[1]), Decimal(fields[3]))
            except ArithmeticError:
                stop(f"{path}: unparsed SIZE of {name}: {line.strip()}")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
try:
    text = open(arguments.netlist).read()
except OSError as error:
    stop(error)

counts = {}
modules = 0
start = 0
# Escaped names may hold a semicolon, so they are skipped whole
for match in BOUNDARY.finditer(text):
    if match.group() != ";":
        continue
    statement = text[start:match.start()]
    start = match.end()
    head = statement.split(None, 1)
    if not head:
        continue
    if head[0].startswith(("//", "/*", "`")):
        stop(f"comments and directives are not read: {statement.strip()[:60]!r}")
    if head[0] == "module":
        modules += 1
        continue
    if head[0] in DECLARATIONS:
        continue
    instance = INSTANCE.match(statement)
    if not instance:
        stop(f"unparsed statement: {' '.join(statement.split())[:80]!r}")
    counts[instance.group(1)] = counts.get(instance.group(1), 0) + 1
tail = text[start:].split()
if modules != 1 or tail != ["endmodule"]:
    stop(f"{arguments.netlist} must hold exactly one flat module ({modules} read, ending {' '.join(tail[:3])!r})")

# ----------------------------------------------------------------------------
# Counts by flavour
# ----------------------------------------------------------------------------
cells = {flavour: 0 for flavour, _ in FLAVOURS}
areas = {flavour: Decimal(0) for flavour, _ in FLAVOURS}
left_out = {"macros": 0, "taps and fillers": 0}
for master, count in sorted(counts.items()):
    cell = masters.get(master)
    if cell is None or cell["class"] is None or cell["size"] is None:
        stop(f"{master} has no LEF with class and size among {' '.join(arguments.lef)}")
    if cell["class"].startswith("BLOCK"):
        left_out["macros"] += count
        continue
    if PHYSICAL.match(cell["class"]):
        left_out["taps and fillers"] += count
        continue
    flavour = SUFFIX.search(master)
    if not flavour:
        stop(f"{master} (class {cell['class']}) has no threshold suffix")
    width, height = cell["size"]
    cells[flavour.group(1)] += count
    areas[flavour.group(1)] += count * width * height

total = sum(cells.values())
total_area = sum(areas.values())
if total == 0:
    stop(f"{arguments.netlist} holds no standard cells")

print(f"{'Flavour':<8} {'Cells':>9} {'Share (%)':>10} {'Area (um2)':>11} {'Area (%)':>9}")
for flavour, label in FLAVOURS:
    print(f"{label:<8} {cells[flavour]:>9,} {100 * cells[flavour] / total:>10.2f} "
          f"{float(areas[flavour]):>11.1f} {float(100 * areas[flavour] / total_area):>9.2f}")
print(f"{'Total':<8} {total:>9,} {100:>10.2f} {float(total_area):>11.1f} {100:>9.2f}")
print(f"left out: macros {left_out['macros']}, taps and fillers {left_out['taps and fillers']}")

share = 100 * cells["SL"] / total
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"VT {verdict}: SLVT {share:.2f}% of {total:,} cells, limit {arguments.limit:g}%")
sys.exit(0 if verdict == "PASS" else 1)
