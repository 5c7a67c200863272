# ----------------------------------------------------------------------------
# cgh_pair_common.sdc : drivers, loads, derates and chip clocks of the pair
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Driving cells and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The engines' models have a view at every corner, so one derate serves all
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Chip clocks
# ----------------------------------------------------------------------------
# The pair has no registers of its own, and the engines' models hide theirs.
# The chip balances its registers against the engines' registers, so each
# port counts from a virtual clock that arrives as they do: the pair's branch
# to a copy's clock pin plus the engine's mean insertion. These virtual
# clocks carry the names clk and cfg_clk of the chip, and the pair's own
# trees are clk_pair and cfg_clk_pair on the ports of those names. The
# layout writes both arrivals per corner into the file that CHIP_CLOCK names.
# A session that times one corner names it in SIGNOFF_CORNER. With several
# corners loaded, the slow arrival is the late one and the fast one early.
proc chip_clock {name period} {
    set file $::env(CHIP_CLOCK)
    if {![file exists $file]} {
        error "chip clock arrivals $file are missing"
    }
    set chip_arrival {}
    source $file
    create_clock -name $name -period $period
    if {[info exists ::env(SIGNOFF_CORNER)]} {
        set corner [string tolower $::env(SIGNOFF_CORNER)]
        set_clock_latency -source [dict get $chip_arrival $corner $name] [get_clocks $name]
    } else {
        set_clock_latency -source -late  [dict get $chip_arrival ss $name] [get_clocks $name]
        set_clock_latency -source -early [dict get $chip_arrival ff $name] [get_clocks $name]
    }
    return [get_clocks $name]
}
