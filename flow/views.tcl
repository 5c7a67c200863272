# ----------------------------------------------------------------------------
# views.tcl : hand-off LEF and one mode and corner's Liberty
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)
set mode       $::env(VIEW_MODE)
set corner     $::env(VIEW_CORNER)
set model      $::env(VIEW_LIB)

source $flow_dir/settings.tcl

# One corner a session. With several loaded, the fast model was seen to take
# the slow clock-to-output, which hides hold misses at the level above.
set corners [list $corner [dict get $view_corners $corner]]

# The model counts every arc from the port itself. A driving cell in the
# constraints would be counted into each arc and read hold optimistically
# above, and the tree stands, so budgets count from its mean arrival.
set ::sdc_without_drivers 1
set ::clock_tree_built    1
set input_db $::env(STAGE_INPUT)
source $flow_dir/setup.tcl

set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(VIEW_SPEF)

# The shift constraints hold scan enable high, which leaves its own setup
# and hold untimed. Lift that here so that the model carries both checks to
# each clock. A chip that holds the enable by case analysis disables them.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable]
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
write_timing_model -corner $corner -library_name [file rootname [file tail $model]] -cell_name cgh $model

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The model hides the registers, so the level above reads their mean clock
# arrival from the clock pin here, to time its ports against the chip's
# registers, which the chip balances with these.
if {$mode eq "func"} {
    set file [open $stage_dir/cgh_$corner.arrival.tcl w]
    puts $file "# Mean clock arrival at the engine's registers from its clock pins, ps, $corner"
    foreach clock [list $core_clock $register_clock] {
        puts $file [format "dict set engine_arrival %s %s %.1f" $corner $clock [mean_clock_arrival $clock $corner]]
    }
    close $file
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Every routing layer is blocked over the die, so the level above reaches
# the engine only at its pins
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
