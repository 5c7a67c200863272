# ----------------------------------------------------------------------------
# liberty_ports.tcl : port slacks of the routed engine or its model
# ----------------------------------------------------------------------------
set flow_dir $::env(FLOW_DIR)
set side     $::env(LIBERTY_SIDE)
set mode     $::env(LIBERTY_MODE)
set corner   $::env(LIBERTY_CORNER)
set out_dir  $::env(LIBERTY_DIR)

source $flow_dir/settings.tcl
set corners [list $corner [dict get $view_corners $corner]]

# The hand-off reads its constraints this way
set ::sdc_without_drivers 1
set ::clock_tree_built    1

set budget_file $out_dir/budgets_${mode}_$corner.sdc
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

# The clock of a path end is that of the port's delay. A port without one
# (a reset) takes the clock of the register at the end.
proc end_clock {port end} {
    set clock [get_property $end startpoint_clock]
    if {$clock eq "" || [get_property $port direction] eq "output"} {
        set clock [get_property $end endpoint_clock]
    }
    get_name $clock
}

# Worst slack of a port by clock, in ps. A clock with no constrained path
# is missing from the result.
proc port_slacks {port path_delay} {
    set slacks {}
    foreach end [port_ends $port $path_delay] {
        set clock [end_clock $port $end]
        set slack [get_property $end slack]
        if {![dict exists $slacks $clock] || $slack < [dict get $slacks $clock]} {
            dict set slacks $clock $slack
        }
    }
    dict map {clock slack} $slacks {format %.2f $slack}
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

# The shift models are written with scan enable free, so both sides lift
# its case analysis alike
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan_enable]
} elseif {$mode ne "func"} {
    error "LIBERTY_MODE must be func or shift, not '$mode'"
}

# ----------------------------------------------------------------------------
# Hand-off timing
# ----------------------------------------------------------------------------
# A port is expected to have a setup or hold check at a clock where the
# hand-off constraints time one. A reset reaches a clock by its registers
# (cfg_rst_n enters a synchronizer in each domain).
#
# Scan enable has no budget in the shift constraints, which hold it high.
# With the case analysis lifted, it is timed from both clocks here, as a
# tester drives it.
if {$side eq "flat" && $mode eq "shift"} {
    set enable [get_ports $scan_enable]
    set_input_delay 0 -clock $core_clock $enable
    set_input_delay 0 -clock $register_clock -add_delay $enable
}

set expected {}
if {$side eq "flat"} {
    foreach name [data_ports] {
        set port [get_ports $name]
        set clocks {}
        foreach {check path_delay} {setup max hold min} {
            foreach end [port_ends $port $path_delay $all_ends] {
                dict set clocks [end_clock $port $end] $check 1
            }
        }
        dict set expected $name [dict map {clock checks} $clocks {dict keys $checks}]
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
    puts $file "# Port budgets of the comparison, $mode mode, $corner"
    dict for {name clocks} $expected {
        set command [expr {[get_property [get_ports $name] direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        set add ""
        foreach clock [dict keys $clocks] {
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
# One row for each clock of a port, and a row with no clock for a port that
# is timed at none. The flat side also lists each clock that the hand-off
# times, and its checks.
set file [open $out_dir/${side}_${mode}_$corner.ports w]
puts $file [format "%-24s %-4s %-8s %10s %10s %s" port dir clock setup hold expected]
set rows 0
foreach name [data_ports] {
    set port [get_ports $name]

    # A model pin that the engine lacks has no port in the wrapper
    if {![llength $port]} {
        puts $file [format "%-24s %-4s %-8s %10s %10s %s" $name - - untimed untimed -]
        incr rows
        continue
    }

    set direction [string range [get_property $port direction] 0 2]
    set setup [port_slacks $port max]
    set hold  [port_slacks $port min]
    set checks [expr {[dict exists $expected $name] ? [dict get $expected $name] : {}}]
    set clocks [lsort -unique [concat [dict keys $checks] [dict keys $setup] [dict keys $hold]]]
    if {![llength $clocks]} {
        set clocks [list -]
    }
    foreach clock $clocks {
        set fields {}
        foreach slacks [list $setup $hold] {
            lappend fields [expr {[dict exists $slacks $clock] ? [dict get $slacks $clock] : "untimed"}]
        }
        if {$side ne "flat"} {
            lappend fields -
        } elseif {[dict exists $checks $clock]} {
            lappend fields [join [dict get $checks $clock] ,]
        } else {
            lappend fields none
        }
        puts $file [format "%-24s %-4s %-8s %10s %10s %s" $name $direction $clock {*}$fields]
        incr rows
    }
}
puts $file "# $rows rows"
close $file
