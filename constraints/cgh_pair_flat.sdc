# ----------------------------------------------------------------------------
# cgh_pair_flat.sdc : engine exceptions restated for flat pair timing
# ----------------------------------------------------------------------------
# Read after cgh_pair_func.sdc, with the engines' netlists inside the pair.

# ----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# ----------------------------------------------------------------------------
# Every path between the domains ends at a two-flop synchronizer or at a word
# that is held while its toggle request is in flight, as in the engine. The
# virtual chip clocks are named beside the pair's own, because the engine
# timed its ports on its own clocks and so kept port paths into the other
# domain under the same bound.
set core_clocks     [get_clocks {clk clk_pair}]
set register_clocks [get_clocks {cfg_clk cfg_clk_pair}]
set_max_delay 689.6 -ignore_clock_latency -from $core_clocks     -to $register_clocks
set_max_delay 689.6 -ignore_clock_latency -from $register_clocks -to $core_clocks
# The two clocks have no phase relation, so hold between them is meaningless
set_false_path -hold -from $core_clocks     -to $register_clocks
set_false_path -hold -from $register_clocks -to $core_clocks

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Flat, each scan_in port reaches the scan input of its chain's first flop,
# which the engines' models hide. With scan_en at 0 no register takes it, as
# the engine's equivalence proof with scan_en at 0 shows, so the tester
# budget of the pair's file is no functional path here.
set_false_path -from [get_ports {c*_scan_in*}]

# ----------------------------------------------------------------------------
# Macro derates
# ----------------------------------------------------------------------------
# The macros have a typical view only, so they keep the engine's 10% derate
# in place of the pair's 5%
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Nothing is added. The pair's bound on rst_n and cfg_rst_n ends at the
# engines' first synchronizer stages, where the engine's own bound ended.
