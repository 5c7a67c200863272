# ----------------------------------------------------------------------------
# liberty_ports.tcl : port slacks of the routed engine or its model
# ----------------------------------------------------------------------------
set flow_dir $::env(FLOW_DIR)
set side     $::env(LIBERTY_SIDE)
set corner   $::env(LIBERTY_CORNER)
set out_dir  $::env(LIBERTY_DIR)

source $flow_dir/settings.tcl
set corners [list $corner [dict get $view_corners $corner]]

# The hand-off reads its constraints this way
set ::sdc_without_drivers 1
set ::clock_tree_built    1

set budget_file $out_dir/budgets_$corner.sdc
set wrapper     cgh_wrapper
set instance    u_engine
# A path count per group that takes in every endpoint of a port
set all_ends    100000

# ----------------------------------------------------------------------------
# Port queries
# ----------------------------------------------------------------------------
# Worst path ends through a port, setup (max) or hold (min), by path group
# or by endpoint
proc port_ends {port path_delay {group_count 1}} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    find_timing_paths $through $port -path_delay $path_delay -group_path_count $group_count -endpoint_path_count 1
}

# Worst slack of a port in ps, or "untimed" where no path is constrained
proc port_slack {port path_delay} {
    set slacks {}
    foreach end [port_ends $port $path_delay] {
        lappend slacks [get_property $end slack]
    }
    if {![llength $slacks]} {
        return untimed
    }
    format %.2f [tcl::mathfunc::min {*}$slacks]
}

# Ports of the engine, or pins of the model, other than the clocks. A pin
# that the model lacks is thus missing from the model side.
proc data_ports {} {
    global side instance
    set names {}
    if {$side eq "flat"} {
        foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
            lappend names [get_full_name $port]
        }
    } else {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        foreach pin [get_pins -of_objects [get_cells $instance]] {
            set name [get_property $pin name]
            if {$name ni $clock_ports} {
                lappend names $name
            }
        }
    }
    lsort $names
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    set input_db $::env(LIBERTY_DB)
    source $flow_dir/setup.tcl
    set_propagated_clock [all_clocks]
    read_spef -corner $corner $::env(LIBERTY_SPEF)
} elseif {$side eq "model"} {
    # The macros' Liberty is read only so that their derates in the
    # constraints find their cells. Left unmatched, an empty list would set
    # the macros' derate on the whole design.
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    read_lef $::env(LIBERTY_LEF)
    read_liberty $::env(LIBERTY_MODEL)
    foreach macro [list $ram_master {*}$delay_masters] {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $out_dir/$wrapper.v
    link_design $wrapper
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
} else {
    error "LIBERTY_SIDE must be flat or model, not '$side'"
}

# ----------------------------------------------------------------------------
# Hand-off timing
# ----------------------------------------------------------------------------
# A port is expected to have a setup or hold check where the hand-off
# constraints time one. The clock of a port is that of its delay. A reset
# has none and takes the clocks of the registers that it reaches (cfg_rst_n
# enters a synchronizer in each domain).
set expected    {}
set port_clocks {}
if {$side eq "flat"} {
    foreach name [data_ports] {
        set port [get_ports $name]
        set checks {}
        foreach {check path_delay} {setup max hold min} {
            if {[llength [port_ends $port $path_delay]]} {
                lappend checks $check
            }
        }
        set clocks {}
        foreach end [port_ends $port min_max $all_ends] {
            set clock [get_property $end startpoint_clock]
            if {$clock eq "" || [get_property $port direction] eq "output"} {
                set clock [get_property $end endpoint_clock]
            }
            if {[get_name $clock] ni $clocks} {
                lappend clocks [get_name $clock]
            }
        }
        dict set expected $name $checks
        if {[llength $clocks]} {
            dict set port_clocks $name $clocks
        }
    }
}

# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------
# One instance of the model, with the engine's ports and bus ranges
if {$side eq "flat"} {
    set buses {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set file [open $out_dir/$wrapper.v w]
    puts $file "// $wrapper.v : one instance of the engine's Liberty model"
    puts $file "module $wrapper ("
    puts $file "    [join [lsort [dict keys $buses]] ",\n    "]"
    puts $file ");"
    set connections {}
    foreach base [lsort [dict keys $buses]] {
        set bits [dict get $buses $base]
        set range ""
        if {[llength $bits]} {
            set bits [lsort -integer $bits]
            if {[llength $bits] != [lindex $bits end] - [lindex $bits 0] + 1} {
                error "bus $base has gaps: $bits"
            }
            set range "\[[lindex $bits end]:[lindex $bits 0]\] "
        }
        puts $file "    [dict get $directions $base] $range$base;"
        lappend connections ".${base}(${base})"
    }
    puts $file "    cgh $instance ("
    puts $file "        [join $connections ",\n        "]"
    puts $file "    );"
    puts $file "endmodule"
    close $file
}

# ----------------------------------------------------------------------------
# Comparison constraints
# ----------------------------------------------------------------------------
# Both sides keep the hand-off's clocks, case analysis, loads, derates and
# false paths. Its maximum delays ignore clock latency, which a model cannot
# do, because its checks count from its clock pin. So the resets are timed
# as data in their domains, and paths between the clocks are left out.
unset_path_exceptions -setup -from [get_ports $async_inputs]
set_false_path -from [get_clocks $core_clock] -to [get_clocks $register_clock]
set_false_path -from [get_clocks $register_clock] -to [get_clocks $core_clock]

# Every timed port gets a delay of 0 from the edge at its clock port, with
# no reference pin, in a file that the model side reads unchanged. The
# first delay replaces the hand-off's own.
if {$side eq "flat"} {
    set file [open $budget_file w]
    puts $file "# Port budgets of the comparison, $corner"
    dict for {name clocks} $port_clocks {
        set command [expr {[get_property [get_ports $name] direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        set add ""
        foreach clock $clocks {
            puts $file [format "%s 0 -clock %s%s \[get_ports {%s}\]" $command $clock $add $name]
            set add " -add_delay"
        }
    }
    close $file
}
read_sdc $budget_file

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
set file [open $out_dir/${side}_$corner.ports w]
puts $file [format "%-24s %-4s %-12s %10s %10s %s" port dir clock setup hold expected]
set count 0
foreach name [data_ports] {
    set port [get_ports $name]
    set clock [expr {[dict exists $port_clocks $name] ? [join [dict get $port_clocks $name] ,] : "-"}]
    set checks "-"
    if {[dict exists $expected $name]} {
        set checks [expr {[llength [dict get $expected $name]] ? [join [dict get $expected $name] ,] : "none"}]
    }
    # A model pin that the engine lacks has no port in the wrapper
    if {[llength $port]} {
        set fields [list [string range [get_property $port direction] 0 2] $clock \
            [port_slack $port max] [port_slack $port min]]
    } else {
        set fields [list - $clock untimed untimed]
    }
    puts $file [format "%-24s %-4s %-12s %10s %10s %s" $name {*}$fields $checks]
    incr count
}
puts $file "# $count ports"
close $file
