# ----------------------------------------------------------------------------
# handoff_ports.tcl : port and internal slacks of the flow or the package
# ----------------------------------------------------------------------------
set side    $::env(HANDOFF_SIDE)
set mode    $::env(HANDOFF_MODE)
set corner  $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_CHECK_DIR)

# Clocks of the engine's registers, and paths kept per group, enough to
# pass every output port
set register_clocks {clk cfg_clk}
set all_ends        100000
set internal_count  1000

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flow"} {
    # The layout as the flow's own flat timing reads it
    set flow_dir $::env(FLOW_DIR)
    source $flow_dir/settings.tcl
    set corners [list $corner [dict get $view_corners $corner]]
    set ::clock_tree_built 1
    set input_db $::env(HANDOFF_DB)
    source $flow_dir/setup.tcl
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(HANDOFF_SPEF)
} elseif {$side eq "package"} {
    # A plain session on the package alone, with the kit's standard cells of
    # the corner and the macros' models
    set package $::env(HANDOFF_PACKAGE)
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_verilog $package/cgh.v
    link_design cgh
    read_spef $package/cgh.spef
    read_sdc $package/cgh_${mode}_$corner.sdc
} else {
    error "HANDOFF_SIDE must be flow or package, not '$side'"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Ports are keyed by the clock of the engine's register at their other end,
# which both sides name alike
proc register_clock {port end} {
    set key [expr {[get_property $port direction] eq "input" ? "endpoint_clock" : "startpoint_clock"}]
    set clock [get_property $end $key]
    expr {$clock eq "" ? "-" : [get_name $clock]}
}

proc port_ends {port path_delay} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    find_timing_paths $through $port -path_delay $path_delay -group_path_count $::all_ends -endpoint_path_count 1
}

# Worst slack by register clock, in ps
proc port_slacks {port path_delay} {
    set slacks {}
    foreach end [port_ends $port $path_delay] {
        set clock [register_clock $port $end]
        set slack [get_property $end slack]
        if {![dict exists $slacks $clock] || $slack < [dict get $slacks $clock]} {
            dict set slacks $clock $slack
        }
    }
    dict map {clock slack} $slacks {format %.2f $slack}
}

proc is_port {pin} {
    expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}
}

# Clock pins of the macros on one clock
proc macro_clock_pins {clock} {
    set pins {}
    foreach cell [get_cells *] {
        if {![get_property $cell is_macro]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
            if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Worst slack of the paths between two register clocks that touch no port
proc internal_slack {from to path_delay} {
    set starts [concat [all_registers -clock $from -clock_pins] [macro_clock_pins $from]]
    set worst ""
    foreach end [find_timing_paths -from $starts -path_delay $path_delay -group_path_count $::internal_count -endpoint_path_count 1] {
        if {[get_name [get_property $end endpoint_clock]] ne $to} continue
        if {[is_port [get_property $end endpoint]]} continue
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "untimed" : [format %.2f $worst]}
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# One row for each register clock of a port, in the form of the Liberty
# check's port files. The expected column lists the checks that the flow
# times, so that a check that the package drops is a miss.
set file [open $out_dir/${side}_${mode}_$corner.ports w]
puts $file [format "%-24s %-4s %-8s %10s %10s %s" port dir clock setup hold expected]
set rows 0
set clock_ports [lmap clock $register_clocks {get_full_name [get_property [get_clocks $clock] sources]}]
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [string range [get_property $port direction] 0 2]
    set setup [port_slacks $port max]
    set hold  [port_slacks $port min]
    set clocks [lsort -unique [concat [dict keys $setup] [dict keys $hold]]]
    if {![llength $clocks]} {
        set clocks [list -]
    }
    foreach clock $clocks {
        set fields {}
        set checks {}
        foreach check {setup hold} slacks [list $setup $hold] {
            if {[dict exists $slacks $clock]} {
                lappend fields [dict get $slacks $clock]
                lappend checks $check
            } else {
                lappend fields untimed
            }
        }
        set expected [expr {$side ne "flow" ? "-" : ([llength $checks] ? [join $checks ,] : "none")}]
        puts $file [format "%-24s %-4s %-8s %10s %10s %s" $name $direction $clock {*}$fields $expected]
        incr rows
    }
}

# Paths inside the engine, by launch and capture clock
foreach from $register_clocks {
    foreach to $register_clocks {
        set setup [internal_slack $from $to max]
        set hold  [internal_slack $from $to min]
        set checks {}
        foreach check {setup hold} value [list $setup $hold] {
            if {$value ne "untimed"} {
                lappend checks $check
            }
        }
        set expected [expr {$side ne "flow" ? "-" : ([llength $checks] ? [join $checks ,] : "none")}]
        puts $file [format "%-24s %-4s %-8s %10s %10s %s" internal:$from reg $to $setup $hold $expected]
        incr rows
    }
}
puts $file "# $rows rows"
close $file
