# ----------------------------------------------------------------------------
# cgh_shift.sdc : scan shift mode constraints of the engine
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 5000 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Scan enable is held high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cgh_common.sdc]

# ----------------------------------------------------------------------------
# Tester budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Chains 0 to 15
set chain_in  {}
set chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chain_in  "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
}
set chain_in  [get_ports $chain_in]
set chain_out [get_ports $chain_out]
set_input_delay  {*}$core -max 2000 $chain_in
set_input_delay  {*}$core -min 0    $chain_in
set_output_delay {*}$core -max 2000 $chain_out
set_output_delay {*}$core -min 0    $chain_out

# Functional ports
set core_in  [get_ports {tgt_in_* ctw_ready ctr_req_ready ctr_rsp_valid ctr_rsp_data}]
set core_out [get_ports {tgt_out_* ctw_valid ctw_addr ctw_data ctr_req_valid ctr_req_addr holo_*}]
set_input_delay  {*}$core -max 2000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# Tester budgets on cfg_clk
# ----------------------------------------------------------------------------
set register [at_mean_arrival cfg_clk]

# Chain 16
set_input_delay  {*}$register -max 2000 [get_ports {scan_in[16]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[16]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[16]}]

# Register port
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set cfg_out [get_ports {cfg_ack cfg_rdata}]
set_input_delay  {*}$register -max 2000 $cfg_in
set_input_delay  {*}$register -min 0    $cfg_in
set_output_delay {*}$register -max 2000 $cfg_out
set_output_delay {*}$register -min 0    $cfg_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The reset pins stay asynchronous while the chains shift. Bound them as in
# functional mode and leave hold out.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 689.6 -ignore_clock_latency -from $resets
# Asynchronous pins have no hold requirement
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------
# No chain crosses between the clocks, and the functional crossings keep
# their synchronizers. The tester runs the two clocks from separate pins, so
# bound the paths as in functional mode and drop hold between them.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them is meaningless
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
