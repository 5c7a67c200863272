# ----------------------------------------------------------------------------
# cgh_pair_func.sdc : functional mode constraints of two abutted engines
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_pair     -period 689.6 [get_ports clk]
create_clock -name cfg_clk_pair -period 5000  [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [get_clocks {clk_pair cfg_clk_pair}]
set_clock_uncertainty -hold  10 [get_clocks {clk_pair cfg_clk_pair}]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Scan enable is held low in functional mode, so only the shift mode times
# the chains.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads, derates and chip clocks
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cgh_pair_common.sdc]

set_load 4 [get_ports tgt_out_*]

set core     [list -clock [chip_clock clk 689.6]]
set register [list -clock [chip_clock cfg_clk 5000]]
set_clock_uncertainty -setup 20 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
# Target stream at the pair's outer edges, as at one engine
set_input_delay  {*}$core -max 240 [get_ports tgt_in_*]
set_input_delay  {*}$core -min 0   [get_ports tgt_in_*]
set_output_delay {*}$core -max 450 [get_ports tgt_out_*]
set_output_delay {*}$core -min 0   [get_ports tgt_out_*]

# Corner-turn write and read of each copy
set field_in  [get_ports {c*_ctw_ready c*_ctr_req_ready c*_ctr_rsp_valid c*_ctr_rsp_data*}]
set field_out [get_ports {c*_ctw_valid c*_ctw_addr* c*_ctw_data* c*_ctr_req_valid c*_ctr_req_addr*}]
set_input_delay  {*}$core -max 345 $field_in
set_input_delay  {*}$core -min 0   $field_in
set_output_delay {*}$core -max 345 $field_out
set_output_delay {*}$core -min 0   $field_out

# Hologram output of each copy
set_output_delay {*}$core -max 310 [get_ports c*_holo_*]
set_output_delay {*}$core -min 0   [get_ports c*_holo_*]

# ----------------------------------------------------------------------------
# Port budgets on cfg_clk
# ----------------------------------------------------------------------------
set cfg_in  [get_ports {c*_cfg_req c*_cfg_we c*_cfg_addr* c*_cfg_wdata*}]
set cfg_out [get_ports {c*_cfg_ack c*_cfg_rdata*}]
set_input_delay  {*}$register -max 2500 $cfg_in
set_input_delay  {*}$register -min 0    $cfg_in
set_output_delay {*}$register -max 2500 $cfg_out
set_output_delay {*}$register -min 0    $cfg_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pin enters only the first stage of the engines' synchronizers
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 689.6 -ignore_clock_latency -from $resets
# Asynchronous pins have no hold requirement
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry data only while scan_en is high, never in functional mode,
# so the ports keep the tester budget of the shift mode. The engines' models
# have no arc from scan_in, since the engine's equivalence proof with
# scan_en at 0 shows that scan_in reaches no register there. They keep the
# arcs to scan_out, which the chip reads in shift mode only.
# Chain 16 of each copy shifts on cfg_clk.
set chain_in  {}
set chain_out {}
foreach copy {c0 c1} {
    for {set chain 0} {$chain < 16} {incr chain} {
        lappend chain_in  "${copy}_scan_in\[$chain\]"
        lappend chain_out "${copy}_scan_out\[$chain\]"
    }
}
set register_in  [get_ports {c0_scan_in[16] c1_scan_in[16]}]
set register_out [get_ports {c0_scan_out[16] c1_scan_out[16]}]
set_input_delay  {*}$core     -max 2000 [get_ports $chain_in]
set_input_delay  {*}$core     -min 0    [get_ports $chain_in]
set_output_delay {*}$core     -max 2000 [get_ports $chain_out]
set_output_delay {*}$core     -min 0    [get_ports $chain_out]
set_input_delay  {*}$register -max 2000 $register_in
set_input_delay  {*}$register -min 0    $register_in
set_output_delay {*}$register -max 2000 $register_out
set_output_delay {*}$register -min 0    $register_out
set_false_path -to [get_ports {c*_scan_out*}]
