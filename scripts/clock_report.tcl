# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion, skew and slew against limits
# ----------------------------------------------------------------------------
set flow_dir $::env(FLOW_DIR)
source $flow_dir/settings.tcl

# The typical corner is read for the slew limit alone
lappend corners tt TT
set input_db $::env(CLOCK_DB)
source $flow_dir/setup.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $cts_wire_layers

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Each limit of the settings can be tightened or eased from the environment
set limits [dict create]
foreach {name variable} {
    insertion    CLOCK_INSERTION_LIMIT
    skew         CLOCK_SKEW_LIMIT
    stream_skew  CLOCK_STREAM_SKEW_LIMIT
    slew         CLOCK_SLEW_LIMIT
} {
    dict set limits $name [dict get $clock_limits $name]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        dict set limits $name $::env($variable)
    }
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------
# Late arrival of the rising edge at a pin, in ps from the clock edge
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

proc clock_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    set worst 0.0
    foreach {-> value} [regexp -all -inline {[\d.]+:([\d.]+)} $text] {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# Flops of the core clock, with the macro pins kept apart and gates left out
set flops  {}
set macro_pins {}
foreach pin [all_registers -rise_clock [get_clocks $core_clock] -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {$cell in $macros} {
        lappend macro_pins $pin
    } elseif {![string match ICG* $cell]} {
        lappend flops $pin
    }
}
set west {}
set east {}
foreach pin $flops {
    set name [get_full_name [$pin instance]]
    if {[string match $stream_west $name]} {
        lappend west $pin
    } elseif {[string match $stream_east $name]} {
        lappend east $pin
    }
}
if {![llength $flops] || ![llength $west] || ![llength $east]} {
    puts "clock_report: [llength $flops] flops, [llength $west] west and [llength $east] east stream registers found"
    exit 2
}

set results {}
proc result {figure corner value limit} {
    upvar results results
    set verdict [expr {$limit eq "" ? "" : ($value <= $limit ? "pass" : "FAIL")}]
    lappend results [list $figure $corner $value $limit $verdict]
}

foreach corner {ss ff} {
    set times [lmap pin $flops {clock_arrival $pin $corner $core_clock}]
    set times [lsearch -all -inline -not -exact $times ""]
    set latest   [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    if {$corner eq "ss"} {
        result "insertion $core_clock" $corner $latest [dict get $limits insertion]
    } else {
        result "insertion $core_clock" $corner $latest ""
    }
    result "skew $core_clock" $corner [expr {$latest - $earliest}] [dict get $limits skew]

    set west_times [lmap pin $west {clock_arrival $pin $corner $core_clock}]
    set east_times [lmap pin $east {clock_arrival $pin $corner $core_clock}]
    set stream [expr {max([tcl::mathfunc::max {*}$west_times] - [tcl::mathfunc::min {*}$east_times],
                          [tcl::mathfunc::max {*}$east_times] - [tcl::mathfunc::min {*}$west_times])}]
    result "skew west to east stream" $corner $stream [dict get $limits stream_skew]

    set macro_times [lmap pin $macro_pins {clock_arrival $pin $corner $core_clock}]
    if {[llength $macro_times]} {
        set offset [expr {max([tcl::mathfunc::max {*}$macro_times] - $earliest, $latest - [tcl::mathfunc::min {*}$macro_times])}]
        result "macro pins to flops" $corner $offset ""
    }
}

# Slew at every clock pin of flops, gates and macros, at the typical corner
set worst 0.0
foreach clock [list $core_clock $register_clock] {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set worst [expr {max($worst, [clock_slew $pin tt])}]
    }
}
result "clock pin slew" tt $worst [dict get $limits slew]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "clock_report: [file tail $input_db], parasitics $parasitics"
puts "clock_report: [llength $flops] flops and [llength $macro_pins] macro pins on $core_clock, [llength $west] west and [llength $east] east stream registers"
puts [format "%-28s %-6s %10s %10s  %s" figure corner value_ps limit_ps result]
set failed 0
foreach line $results {
    lassign $line figure corner value limit verdict
    puts [format "%-28s %-6s %10.1f %10s  %s" $figure $corner $value [expr {$limit eq "" ? "--" : $limit}] $verdict]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
if {$failed} {
    puts "clock_report: $failed figures over their limits"
    exit 1
}
puts "clock_report: every figure within its limit"
