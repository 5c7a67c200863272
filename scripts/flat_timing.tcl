# ----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the joint level at one corner
# ----------------------------------------------------------------------------
set flow_dir $::env(FLOW_DIR)
set out_dir  $::env(FLAT_DIR)
set corner   [string tolower $::env(SIGNOFF_CORNER)]

source $flow_dir/pair_settings.tcl

# Inputs or figures that cannot be read end the session with no table
proc stop {message} {
    puts "flat_timing: $message"
    exit 2
}

foreach name {FLAT_ENGINE_NETLIST FLAT_ENGINE_SPEF FLAT_PAIR_NETLIST FLAT_PAIR_SPEF CHIP_CLOCK} {
    if {![file exists $::env($name)]} {
        stop "$::env($name) is missing"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag     [dict get $view_corners $corner]
define_corners $corner
foreach vt $corner_vts {
    set flavour [dict get {L LVT SL SLVT R RVT} $vt]
    foreach file [list \
        asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $lib_dir/$file
    }
}
foreach macro [list $ram_master {*}$delay_masters] {
    read_liberty -corner $corner $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# No LEF is read, so the design links from Liberty alone, and a cell that no
# Liberty holds fails the link instead of becoming an empty box
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_PAIR_NETLIST)
if {![link_design -hier -no_black_boxes $::env(DESIGN_TOP)]} {
    stop "$::env(DESIGN_TOP) did not link"
}
foreach copy $engine_copies {
    set cell [get_cells -quiet $copy]
    if {![llength $cell] || [get_property $cell ref_name] ne $engine_cell} {
        stop "$copy is no instance of $engine_cell"
    }
}

read_spef -corner $corner $::env(FLAT_PAIR_SPEF)
foreach copy $engine_copies {
    read_spef -corner $corner -path $copy $::env(FLAT_ENGINE_SPEF)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver with no load, such as a spare tie cell or an unused adder output,
# has no wire, so only such drivers may lack parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "the annotation report was not understood"
}
set listed  {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
        continue
    }
    if {$section eq "" && [regexp {^\s+(\S+)$} $line -> driver]} {
        lappend listed $driver
    }
}
if {[llength $listed] != $unannotated} {
    stop "$unannotated unannotated drivers reported, [llength $listed] listed"
}
# The pair's input ports are listed among the drivers by their names
set loaded {}
foreach driver $listed {
    set object [get_pins -quiet $driver]
    if {![llength $object]} {
        set object [get_ports -quiet $driver]
    }
    if {![llength $object]} {
        stop "unknown driver $driver in the annotation report"
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        continue
    }
    with_output_to_variable text {report_net -digits 1 [get_full_name $net]}
    if {![regexp {Number of loads: (\d+)} $text -> loads]} {
        stop "no load count for $driver"
    }
    if {$loads > 0} {
        lappend loaded $driver
    }
}
puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"
if {[llength $loaded] || $partial} {
    foreach driver [lrange $loaded 0 9] {
        puts "flat_timing: no parasitics at $driver"
    }
    stop "the design is not fully annotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]]} {
        set_propagated_clock $clock
    }
}

# The negative case raises the setup uncertainty of every clock
if {[info exists ::env(FLAT_SETUP_UNCERTAINTY)] && $::env(FLAT_SETUP_UNCERTAINTY) ne ""} {
    set_clock_uncertainty -setup $::env(FLAT_SETUP_UNCERTAINTY) [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack queries
# ----------------------------------------------------------------------------
# A path count per group that takes in every endpoint of the pair
set all_ends 1000000

# Worst slack in ps of the paths that the options select, empty if none
proc worst_slack {path_delay args} {
    set slacks {}
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 {*}$args] {
        lappend slacks [get_property $end slack]
    }
    if {![llength $slacks]} {
        return ""
    }
    tcl::mathfunc::min {*}$slacks
}

# Endpoints with at least one path, and those with a negative slack. An
# endpoint in two path groups counts once.
proc endpoint_counts {path_delay args} {
    global all_ends
    set timed  [dict create]
    set failed [dict create]
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count $all_ends \
                     -endpoint_path_count 1 {*}$args] {
        set name [get_full_name [get_property $end endpoint]]
        dict set timed $name 1
        if {[get_property $end slack] < 0} {
            dict set failed $name 1
        }
    }
    list [dict size $timed] [dict size $failed]
}

# Late arrival in ps of the rising edge of a clock at a register clock pin
proc clock_arrival {pin clock} {
    global corner
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        stop "no arrival of $clock at [get_full_name $pin]"
    }
    return $late
}

# ----------------------------------------------------------------------------
# Whole pair
# ----------------------------------------------------------------------------
set results {}
proc result {figure value limit verdict} {
    upvar results results
    lappend results [list $figure $value $limit $verdict]
}
proc slack_result {figure value} {
    upvar results results
    if {$value eq ""} {
        stop "no path for $figure"
    }
    lappend results [list $figure [format %.1f $value] ">= 0" [expr {$value >= 0 ? "pass" : "FAIL"}]]
}
proc count_result {figure value} {
    upvar results results
    lappend results [list $figure $value 0 [expr {$value == 0 ? "pass" : "FAIL"}]]
}

set setup [worst_slack max]
set hold  [worst_slack min]
lassign [endpoint_counts max -slack_max 0] -> setup_failing
lassign [endpoint_counts min -slack_max 0] -> hold_failing
slack_result "setup slack" $setup
slack_result "hold slack" $hold
count_result "failing setup endpoints" $setup_failing
count_result "failing hold endpoints" $hold_failing

# ----------------------------------------------------------------------------
# Joint
# ----------------------------------------------------------------------------
# From copy 0's east stream registers through copy 1's stream inputs, which
# the joint nets feed, to copy 1's west stream registers
lassign $engine_copies west_copy east_copy
set launch  [get_cells $west_copy/$stream_east]
set capture [get_cells $east_copy/$stream_west]
set joint   [get_pins $east_copy/tgt_in_*]
set bits    [llength $joint]
if {!$bits || [llength $launch] != $bits || [llength $capture] != $bits} {
    stop "$bits joint pins, [llength $launch] launch and [llength $capture] capture registers"
}
set across [list -from $launch -through $joint -to $capture]

# Every joint bit must be timed both ways, or a lost constraint would pass
foreach path_delay {max min} {
    lassign [endpoint_counts $path_delay {*}$across] timed
    if {$timed != $bits} {
        stop "$timed of $bits joint paths timed ($path_delay)"
    }
}
lassign [endpoint_counts max {*}$across -slack_max 0] -> joint_setup_failing
lassign [endpoint_counts min {*}$across -slack_max 0] -> joint_hold_failing
slack_result "joint setup slack" [worst_slack max {*}$across]
slack_result "joint hold slack" [worst_slack min {*}$across]
count_result "failing joint setup paths" $joint_setup_failing
count_result "failing joint hold paths" $joint_hold_failing

# Skew as the engine's own check counts it between its west and east stream
# registers, here between the two sides of the joint. Hold across the joint
# rests on it, so the engine's limit holds here too.
set skew_limit [dict get $clock_limits stream_skew]
set stream_clock ""
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_full_name $source] eq $core_clock} {
            set stream_clock [get_name $clock]
        }
    }
}
if {$stream_clock eq ""} {
    stop "no clock on port $core_clock"
}
set arrivals {}
foreach cells [list $launch $capture] {
    set times {}
    foreach pin [get_pins -of_objects $cells -filter "is_register_clock==1"] {
        lappend times [clock_arrival $pin $stream_clock]
    }
    if {[llength $times] != $bits} {
        stop "[llength $times] clock pins found among $bits registers"
    }
    lappend arrivals $times
}
lassign $arrivals launch_times capture_times
set skew [expr {max([tcl::mathfunc::max {*}$capture_times] - [tcl::mathfunc::min {*}$launch_times],
                    [tcl::mathfunc::max {*}$launch_times] - [tcl::mathfunc::min {*}$capture_times])}]
result "joint clock skew" [format %.1f $skew] "<= $skew_limit" [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set path_format [list -format full_clock_expanded -fields {capacitance slew input_pin net} -digits 1]
report_checks -path_delay max {*}$across {*}$path_format >  $out_dir/joint_paths_$corner.rpt
report_checks -path_delay min {*}$across {*}$path_format >> $out_dir/joint_paths_$corner.rpt
report_checks -path_delay max {*}$path_format >  $out_dir/worst_paths_$corner.rpt
report_checks -path_delay min {*}$path_format >> $out_dir/worst_paths_$corner.rpt

puts [format "flat_timing: clock arrival at %s, copy 0 east %.1f to %.1f ps, copy 1 west %.1f to %.1f ps" $stream_clock \
    [tcl::mathfunc::min {*}$launch_times] [tcl::mathfunc::max {*}$launch_times] \
    [tcl::mathfunc::min {*}$capture_times] [tcl::mathfunc::max {*}$capture_times]]

set file [open $out_dir/flat_$corner.rpt w]
puts $file [format "%-26s %-6s %10s %8s  %s" figure corner value limit result]
set failed 0
foreach line $results {
    lassign $line figure value limit verdict
    puts $file [format "%-26s %-6s %10s %8s  %s" $figure $corner $value $limit $verdict]
    if {$verdict eq "FAIL"} {
        incr failed
    }
}
close $file

set file [open $out_dir/flat_$corner.rpt]
puts -nonewline [read $file]
close $file
if {$failed} {
    puts "flat_timing: $failed figures miss at $corner"
    exit 1
}
puts "flat_timing: every figure met at $corner"
