# ----------------------------------------------------------------------------
# reset_paths.tcl : engine's part of each reset path
# ----------------------------------------------------------------------------
set flow_dir $::env(FLOW_DIR)
source $flow_dir/settings.tcl

set ::clock_tree_built 1
set input_db $::env(RESET_DB)
source $flow_dir/setup.tcl

set_propagated_clock [all_clocks]
foreach corner [dict keys $corners] {
    read_spef -corner $corner $::env(RESET_SPEF)
}

# ----------------------------------------------------------------------------
# Paths from each reset pin
# ----------------------------------------------------------------------------
# The constraints bound every reset path to one core cycle without clock
# latency, so the engine's part is that bound less the slack.
set bound 689.6
set corner ss
puts [format "%-10s %-32s %-8s %10s %10s" pin first_stage clock slack_ps part_ps]
foreach pin {rst_n cfg_rst_n} {
    set paths [find_timing_paths -from [get_ports $pin] -corner $corner -path_delay max \
        -group_path_count 100 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts "reset_paths: no path from $pin"
        exit 1
    }
    foreach path $paths {
        set pin_name [get_full_name [get_property $path endpoint]]
        set clock    [get_name [get_property $path endpoint_clock]]
        set slack    [get_property $path slack]
        puts [format "%-10s %-32s %-8s %10.1f %10.1f" $pin $pin_name $clock $slack [expr {$bound - $slack}]]
    }
}
