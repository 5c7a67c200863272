# ----------------------------------------------------------------------------
# cgh_func.sdc : functional mode constraints of the engine
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk     -period 689.6 [get_ports clk]
create_clock -name cfg_clk -period 5000  [get_ports cfg_clk]

set_clock_uncertainty -setup 20 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk cfg_clk}]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------
# Scan enable is held low in functional mode, so only the shift mode times
# the chains.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] cgh_common.sdc]

# The stream outputs drive only the neighbour's west pins
set_load 4 [get_ports tgt_out_*]

# ----------------------------------------------------------------------------
# Port budgets on clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Target stream
# An abutted neighbour holds its tgt_out_* path to 689.6 - 450 = 239.6 ps, so
# 240 ps covers it and leaves about 430 ps for the path to the west register.
set stream_in  [get_ports tgt_in_*]
set stream_out [get_ports tgt_out_*]
set_input_delay  {*}$core -max 240 $stream_in
set_input_delay  {*}$core -min 0   $stream_in
# Stricter than the 240 ps budget, because two abutted copies share one cycle
# across the joint and the neighbour's input path takes the other 450 ps.
set_output_delay {*}$core -max 450 $stream_out
set_output_delay {*}$core -min 0   $stream_out

# Corner-turn write and read
set field_in  [get_ports {ctw_ready ctr_req_ready ctr_rsp_valid ctr_rsp_data}]
set field_out [get_ports {ctw_valid ctw_addr ctw_data ctr_req_valid ctr_req_addr}]
set_input_delay  {*}$core -max 345 $field_in
set_input_delay  {*}$core -min 0   $field_in
set_output_delay {*}$core -max 345 $field_out
set_output_delay {*}$core -min 0   $field_out

# Hologram output
set holo_out [get_ports holo_*]
set_output_delay {*}$core -max 310 $holo_out
set_output_delay {*}$core -min 0   $holo_out

# ----------------------------------------------------------------------------
# Port budgets on cfg_clk
# ----------------------------------------------------------------------------
set register [at_mean_arrival cfg_clk]

# Register port
set cfg_in  [get_ports {cfg_req cfg_we cfg_addr cfg_wdata}]
set cfg_out [get_ports {cfg_ack cfg_rdata}]
set_input_delay  {*}$register -max 2500 $cfg_in
set_input_delay  {*}$register -min 0    $cfg_in
set_output_delay {*}$register -max 2500 $cfg_out
set_output_delay {*}$register -min 0    $cfg_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pin enters only the first stage of its two-flop synchronizers,
# so its arrival needs no clock. Bound it to one core cycle and leave hold out.
set resets [get_ports {rst_n cfg_rst_n}]
set_max_delay 689.6 -ignore_clock_latency -from $resets
# Asynchronous pins have no hold requirement
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------
# Every path between the clocks ends at a two-flop synchronizer or at a word
# that is held while its toggle request is in flight. Bound each to one core
# cycle and drop hold, because the clocks are asynchronous.
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_max_delay 689.6 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so hold between them is meaningless
set_false_path -hold -from [get_clocks clk]     -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The chains carry data only while scan_en is high, never in functional mode,
# so the ports keep the tester budget of the shift mode and are false paths.
# The equivalence proof with scan_en at 0 (make equiv) shows that scan_in
# reaches no register here, and the chip reads scan_out in shift mode only.
# Chain 16 shifts on cfg_clk.
#
# The layout stages set ::scan_ports_timed and keep these paths with a zero
# delay instead, because their hold repair runs with scan enable free and
# must see the scan ports too. Hold does not depend on the period, so that
# repair covers the shift mode.
set chain_in  {}
set chain_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend chain_in  "scan_in\[$chain\]"
    lappend chain_out "scan_out\[$chain\]"
}
if {[info exists ::scan_ports_timed] && $::scan_ports_timed} {
    set scan_budget 0
} else {
    set scan_budget 2000
}
set_input_delay  {*}$core     -max $scan_budget [get_ports $chain_in]
set_input_delay  {*}$core     -min 0            [get_ports $chain_in]
set_output_delay {*}$core     -max $scan_budget [get_ports $chain_out]
set_output_delay {*}$core     -min 0            [get_ports $chain_out]
set_input_delay  {*}$register -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay  {*}$register -min 0            [get_ports {scan_in[16]}]
set_output_delay {*}$register -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$register -min 0            [get_ports {scan_out[16]}]
if {!([info exists ::scan_ports_timed] && $::scan_ports_timed)} {
    set_false_path -from [get_ports scan_in]
    set_false_path -to   [get_ports scan_out]
}
