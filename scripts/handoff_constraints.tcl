# ----------------------------------------------------------------------------
# handoff_constraints.tcl : standalone hand-off constraints of one mode and corner
# ----------------------------------------------------------------------------
set flow_dir $::env(FLOW_DIR)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set template $::env(HANDOFF_TEMPLATE)
set output   $::env(HANDOFF_SDC)

source $flow_dir/settings.tcl
set corners [list $corner [dict get $view_corners $corner]]

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The flow's constraints count each port budget from the clock arrival at one
# register, the one nearest the mean, named by -reference_pin. Record that
# register for each clock as the constraints are read.
set reference {}
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::handoff_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
        set at [lsearch -exact $args -reference_pin]
        if {$at >= 0} {
            set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
            dict set ::reference $clock [get_full_name [lindex $args $at+1]]
        }
        uplevel 1 [list ::handoff_@COMMAND@ {*}$args]
    }]
}

set ::clock_tree_built 1
set input_db $::env(HANDOFF_DB)
source $flow_dir/setup.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Early and late arrival of each reference register
# ----------------------------------------------------------------------------
set fields [list @CORNER@ $corner]
foreach {clock prefix} [list $core_clock CLK $register_clock CFG_CLK] {
    if {![dict exists $reference $clock]} {
        error "handoff_constraints: the $mode constraints name no reference register for $clock"
    }
    set pin [get_pins [dict get $reference $clock]]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "handoff_constraints: no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    lappend fields @${prefix}_EARLY@ [format %.3f $early] @${prefix}_LATE@ [format %.3f $late]
    puts [format "handoff_constraints: %s %s at %s, early %.3f late %.3f" $mode $clock [get_full_name $pin] $early $late]
}

# ----------------------------------------------------------------------------
# Clock reconvergence credit of each port
# ----------------------------------------------------------------------------
# The flow's check of a port removes the clock path that the register at its
# other end shares with the reference register. A virtual clock shares no
# path, so each port whose worst path carries such a credit gets it in its
# own delay: the maximum delay less the credit, the minimum plus it.
proc port_report {port path_delay} {
    set through [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    with_output_to_variable text {report_checks $through $port -path_delay $path_delay -format full_clock_expanded -digits 6}
    if {[string match "*No paths found*" $text]} {
        return {}
    }
    # A reset has no port clock, and its bound ignores clock latency
    if {![regexp {\((?:input|output) port clocked by (\S+)\)} $text -> clock]} {
        return {}
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> delay]} {
        error "handoff_constraints: no external delay in the $path_delay path of [get_full_name $port]"
    }
    set credit 0.0
    regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism} $text -> credit
    list $clock [expr {abs($delay)}] [expr {abs($credit)}]
}

set credits {}
set io_clocks [dict create $core_clock clk_io $register_clock cfg_clk_io]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set command [expr {[get_property $port direction] eq "input" ? "set_input_delay " : "set_output_delay"}]
    foreach {path_delay side sign} {max -max -1 min -min 1} {
        set found [port_report $port $path_delay]
        if {![llength $found]} continue
        lassign $found clock delay credit
        if {$credit < 0.0005} continue
        if {![dict exists $io_clocks $clock]} {
            error "handoff_constraints: $name is timed at $clock, which has no port clock"
        }
        set value [expr {$path_delay eq "max" ? $delay - $credit : $credit}]
        lappend credits [format "%s -clock %-10s %s %8.3f \[get_ports {%s}\]" $command [dict get $io_clocks $clock] $side $value $name]
    }
}
puts "handoff_constraints: $mode [llength $credits] port delays carry a credit"
lappend fields @CREDITS@ [join $credits \n]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set file [open $template]
set text [string map $fields [read $file]]
close $file
if {[regexp {@[A-Z_]+@} $text field]} {
    error "handoff_constraints: $template leaves $field unfilled"
}
set file [open $output w]
puts -nonewline $file $text
close $file
