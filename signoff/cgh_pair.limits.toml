# ----------------------------------------------------------------------------
# cgh_pair.limits.toml : limits of two abutted engines from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 1000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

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

# Target stream at the outer edges of the pair
[[timing.port]]
name      = ["tgt_in_*", "tgt_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Corner-turn write and read of each copy
[[timing.port]]
name      = ["*ctw_*", "*ctr_*"]
modes     = ["func"]
input_ns  = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Hologram output of each copy
[[timing.port]]
name      = "*holo_*"
modes     = ["func"]
output_ns = [0.0, 0.310]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Register port of each copy on cfg_clk
[[timing.port]]
name      = "*cfg_*"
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
