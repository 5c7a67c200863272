# ----------------------------------------------------------------------------
# cgh_pair.toml : sign-off configuration of two abutted engines
# ----------------------------------------------------------------------------
include = "signoff/cgh_pair.limits.toml"
design  = "designs/cgh_pair.json"

# The engine's build folder, which holds its views and GDS
[vars]
engine = "build/cgh"

[files]
synth = "build/cgh_pair/synth/cgh_pair.v"
def   = "build/cgh_pair/fill/fill.def"
gds   = "build/cgh_pair/gds/cgh_pair.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The ports count from virtual clocks at the engines' mean register arrival,
# which the routed layout writes per corner into the file named here
[[mode]]
name = "func"
sdc  = ["constraints/cgh_pair_func.sdc"]
vars = { CHIP_CLOCK = "build/cgh_pair/route/chip_clock.tcl" }

[[mode]]
name = "shift"
sdc  = ["constraints/cgh_pair_shift.sdc"]
vars = { CHIP_CLOCK = "build/cgh_pair/route/chip_clock.tcl" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The scan ports carry no data in functional mode and keep the tester budget
# of the shift mode there
[[timing.port]]
name      = ["c*_scan_in*", "c*_scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Engines and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "cgh"
lef  = "$engine/views/cgh.lef"
gds  = "$engine/gds/cgh.gds"
lib  = { SS = "$engine/views/cgh_ss.lib", TT = "$engine/views/cgh_tt.lib", FF = "$engine/views/cgh_ff.lib" }

# The engines' Liberty models carry no power, so each copy counts with the
# power of the engine's own whole run at the workload (run 17)
[power]
macro_mw = { cgh = 262.6 }

# The kit's views serve, but its models are wrong or empty
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The engines are hardened blocks here, whose inside the search leaves out.
# Each engine's own configuration judges its synchronizers and held words.
[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
reason = "each reset pin enters the engines' own two-flop cgh_reset_sync in every domain that it clears, which the engine's sign-off judges as a reset crossing"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
stage  = "layout"
reason = "each copy's scan flops are stitched inside its own layout, while the RTL only declares the ports and ties scan_out low"
