#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_def.py : placed DEF with one floorplan rule broken
# ----------------------------------------------------------------------------
import re
import sys

# pin:   tgt_out_valid three M4 tracks (144 units, 0.144 um) above tgt_in_valid
# macro: the first stripe-buffer macro turned by 90 degrees
# outline: the die one 1.728 um abutment step wider than the frozen outline
case, good, bad = sys.argv[1:4]
text = open(good).read()

if case == "pin":
    pattern = r"(- tgt_out_valid \+ NET tgt_out_valid [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))"
    text, count = re.subn(pattern, lambda m: f"{m[1]}{m[2]} {int(m[3]) + 144}{m[4]}", text, count=1, flags=re.S)
elif case == "macro":
    pattern = r"(- \S*u_mem_h0_m0\S* fakeram7_256x256 \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) )(\w+)( ;)"
    text, count = re.subn(pattern, r"\1W\3", text, count=1)
elif case == "outline":
    pattern = r"(DIEAREA \( 0 0 \) \( )(\d+)( \d+ \) ;)"
    text, count = re.subn(pattern, lambda m: f"{m[1]}{int(m[2]) + 1728}{m[3]}", text, count=1)
else:
    sys.exit(f"bad_def: case is pin, macro or outline, not {case}")

if count != 1:
    sys.exit(f"bad_def: {good} has no place for the {case} case")
open(bad, "w").write(text)
