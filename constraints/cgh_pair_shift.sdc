# ----------------------------------------------------------------------------
# cgh_pair_shift.sdc : scan shift mode constraints of two abutted engines
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_pair     -period 5000 [get_ports clk]
create_clock -name cfg_clk_pair -period 5000 [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [get_clocks {clk_pair cfg_clk_pair}]
set_clock_uncertainty -hold  10 [get_clocks {clk_pair cfg_clk_pair}]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Scan enable is held high, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads, derates and chip clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cgh_pair_common.sdc]

set core     [list -clock [chip_clock clk 5000]]
set register [list -clock [chip_clock cfg_clk 5000]]
set_clock_uncertainty -setup 20 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Tester budgets on clk
# ----------------------------------------------------------------------------
# Chains 0 to 15 of each copy
set chain_in  {}
set chain_out {}
foreach copy {c0 c1} {
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend chain_in  "${copy}_scan_in\[$chain\]"
        lappend chain_out "${copy}_scan_out\[$chain\]"
    }
}
set_input_delay  {*}$core -max 2000 [get_ports $chain_in]
set_input_delay  {*}$core -min 0    [get_ports $chain_in]
set_output_delay {*}$core -max 2000 [get_ports $chain_out]
set_output_delay {*}$core -min 0    [get_ports $chain_out]

# Functional ports
set core_in  [get_ports {tgt_in_* c*_ctw_ready c*_ctr_req_ready c*_ctr_rsp_valid c*_ctr_rsp_data*}]
set core_out [get_ports {tgt_out_* c*_ctw_valid c*_ctw_addr* c*_ctw_data* c*_ctr_req_valid c*_ctr_req_addr* c*_holo_*}]
set_input_delay  {*}$core -max 2000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# Tester budgets on cfg_clk
# ----------------------------------------------------------------------------
# Chain 16 of each copy
set_input_delay  {*}$register -max 2000 [get_ports {c0_scan_in[16] c1_scan_in[16]}]
set_input_delay  {*}$register -min 0    [get_ports {c0_scan_in[16] c1_scan_in[16]}]
set_output_delay {*}$register -max 2000 [get_ports {c0_scan_out[16] c1_scan_out[16]}]
set_output_delay {*}$register -min 0    [get_ports {c0_scan_out[16] c1_scan_out[16]}]

# Register port
set cfg_in  [get_ports {c*_cfg_req c*_cfg_we c*_cfg_addr* c*_cfg_wdata*}]
set cfg_out [get_ports {c*_cfg_ack c*_cfg_rdata*}]
set_input_delay  {*}$register -max 2000 $cfg_in
set_input_delay  {*}$register -min 0    $cfg_in
set_output_delay {*}$register -max 2000 $cfg_out
set_output_delay {*}$register -min 0    $cfg_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# The reset pins stay asynchronous while the chains shift
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 689.6 -ignore_clock_latency -from $resets
# Asynchronous pins have no hold requirement
set_false_path -hold -from $resets

