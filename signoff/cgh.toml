# ----------------------------------------------------------------------------
# cgh.toml : sign-off configuration of the engine
# ----------------------------------------------------------------------------
include = "signoff/cgh.limits.toml"
design  = "designs/cgh.json"

# About 132,000 cells and 835,000 fillers, over the size that the default
# time-outs allow for
patience = 3

[files]
synth = "build/cgh/synth/cgh.v"
def   = "build/cgh/fill/fill.def"
gds   = "build/cgh/gds/cgh.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cgh_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgh_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The scan ports carry no data in functional mode and keep the tester budget
# of the shift mode there
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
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
# The reset entry keeps to func. The search finds no reset crossing in the
# shift mode of the engine (run 10), so that mode needs no entry of its own.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters a two-flop cgh_reset_sync in every domain that it clears, and is synchronous after it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.request*", "u_config_sync.acknowledge*", "u_config_sync.status*", "u_reset_core.stage*"]
reason = "the request and acknowledge toggles, the sticky status bits and the core reset level each pass a two-flop cgh_sync_bit"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.color*", "u_registers.row_shift*", "u_registers.seed*", "u_registers.clear*"]
reason = "the configuration word is held while its request toggle is in flight, and the core takes it only on the synchronized toggle"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement, while the RTL only declares the ports and ties scan_out low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The limits give each macro's power. The grid is fed over its M7 block pins,
# since the chip's M8 and M9 grid lands on every one, so no sources are listed.

# ----------------------------------------------------------------------------
# Power goals of release 1.1
# ----------------------------------------------------------------------------
# 15% below release 1.0's 262.6 mW at TT on the workload run (run 24)
[[goal]]
figure = "power_mw"
max    = 223

# Standard cells alone at 90% of release 1.0's 134.7 mW (262.6 less 127.9 of
# macros, run 24), so that the release does not rest on the macros' models
[[goal]]
figure = "cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 121
