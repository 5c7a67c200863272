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
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-flop cgh_reset_sync in every domain of each copy that it clears, and is synchronous after it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_copy*.u_registers.request*", "u_copy*.u_config_sync.acknowledge*", "u_copy*.u_config_sync.status*", "u_copy*.u_reset_core.stage*"]
reason = "the request and acknowledge toggles, the sticky status bits and the core reset level of each copy each pass a two-flop cgh_sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_copy*.u_registers.color*", "u_copy*.u_registers.row_shift*", "u_copy*.u_registers.seed*", "u_copy*.u_registers.clear*"]
reason = "each copy's configuration word is held while its request toggle is in flight, and the core takes it only on the synchronized toggle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["c0_scan_in*", "c0_scan_out*", "c1_scan_in*", "c1_scan_out*"]
stage  = "layout"
reason = "each copy's scan flops are stitched inside its own layout, while the RTL only declares the ports and ties scan_out low"
