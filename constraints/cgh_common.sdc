# ----------------------------------------------------------------------------
# cgh_common.sdc : port drivers, loads and derates of both modes
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Driving cells
# ----------------------------------------------------------------------------
# Timing views are written with ::sdc_without_drivers set, because a model
# that counts the driving cell into every arc reads hold too optimistically
# at the level above.
if {![info exists ::sdc_without_drivers] || !$::sdc_without_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only
set typical_only [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late  -cell_delay 1.10 $typical_only
