# ----------------------------------------------------------------------------
# cgh.limits.toml : engine limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 160000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeregfile_128x64 = 1.0, fakeregfile_64x64 = 1.0 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 0.6896

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.6896
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.020]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Target stream, abutted to the neighbouring instances
[[timing.port]]
name      = ["tgt_in_*", "tgt_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Corner-turn write and read
[[timing.port]]
name      = ["ctw_*", "ctr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Hologram output
[[timing.port]]
name      = "holo_*"
modes     = ["func"]
output_ns = [0.0, 0.310]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Register port on cfg_clk
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Clocks, resets and scan enable in functional mode
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Every port in scan shift, tester budget at 200 MHz
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Cycles between the last hologram words of two consecutive subframes
[[goal]]
figure = "bench_subframe_cycles"
max    = 524288

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed at RTL freeze: 368.064 x 204.660 um, 62% utilization at 1.8:1
[[goal]]
figure = "die_area_um2"
max    = 75328
