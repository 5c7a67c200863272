# ----------------------------------------------------------------------------
# cts.tcl : clock trees, macro clock pins, scan chains and repair
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/settings.tcl
set input_db $::env(STAGE_INPUT)
# Scan ports are timed from the first reading of the constraints on, because
# the false paths of that reading would outlast the second one
set ::scan_ports_timed 1
source $flow_dir/setup.tcl
source $flow_dir/slack.tcl
source $flow_dir/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Unit fences
# ----------------------------------------------------------------------------
# The fences have done their work in placement. Kept, they hold every tree
# and repair cell out of the units, and leaves then stood up to 77 um off
# their registers with 230 ps of slew, so they are dropped here.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers, so their pins leave the clock until the register tree
# stands.
set clock_roots {}
foreach port [list $core_clock $register_clock] {
    lappend clock_roots [[$block findBTerm $port] getNet]
}
# A macro pin behind its own clock gate leaves with the gate, whose clock
# input then stands in for the pin.
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {$net in $clock_roots} {
            lappend macro_pins $iterm $net
            $iterm disconnect
            continue
        }
        set gate [clock_driver $net]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
        set gate_clock [$gate findITerm CLK]
        set root [$gate_clock getNet]
        if {$root in $clock_roots} {
            lappend macro_pins $gate_clock $root
            lappend macro_gates $gate $iterm
            $gate_clock disconnect
        }
    }
}
puts "cts: [expr {[llength $macro_pins] / 2}] macro clock pins held off the tree,\
    [expr {[llength $macro_gates] / 2}] of them through their own clock gate"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layers $cts_wire_layers
set_routing_layers -signal $signal_layers -clock $cts_clock_layers
estimate_parasitics -placement

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_slew

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# A macro clock pin loads as much as 50 flops, so each one gets a copy of
# the nearest leaf buffer of the ungated tree. The copy is fed from the net
# one level above that leaf, because every macro input needs 50 ps of hold.
# Fed at the leaf level, the macros were clocked up to 40 ps after their
# drivers at FF, and 15 macro inputs missed hold after routing.
set leaves [dict create]
foreach root $clock_roots {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$iterm isClocked] && ![string match ICG* [[$inst getMaster] getName]]} {
                incr registers
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
        set driver [clock_driver $net]
        if {$registers && $driver ne ""} {
            lappend found $driver
        }
    }
    dict set leaves $root $found
}

set number 0
set gated 0
foreach {iterm root} $macro_pins {
    set macro_pin $iterm
    set gate ""
    if {![[[$iterm getInst] getMaster] isBlock]} {
        set gate [$iterm getInst]
        set macro_pin [dict get $macro_gates $gate]
    }
    lassign [$macro_pin getAvgXY] -> pin_x pin_y
    set nearest ""
    set best 0
    foreach inst [dict get $leaves $root] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $inst
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    set parent [clock_driver $feed]
    if {$parent ne "" && [regexp {^BUF} [[$parent getMaster] getName]]} {
        set feed [[$parent findITerm A] getNet]
    }
    # A gated pin's own gate takes the place of the copy, so the gate adds no
    # stage to the macro's clock
    if {$gate ne ""} {
        $iterm connect $feed
        set buffer $gate
        incr gated
    } else {
        set name "macro_clock_$number"
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        set buffer [odb::dbInst_create $block [$nearest getMaster] "${name}_buffer"]
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        $iterm connect $net
    }
    # The copy stands off the pin by twice the halo, towards the leaf
    set side [expr {$pin_x < [lindex [$nearest getLocation] 0] ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(2 * $macro_halo * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    incr number
}
puts "cts: $number macro clock pins hung on the register tree, $gated through their gate"

global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# The chains shift through every flop, so scan enable stays free in layout
# and the shift paths get their hold repair alongside the functional ones.
unset_case_analysis [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Stream registers
# ----------------------------------------------------------------------------
# Hold across an abutted joint rests on the skew between the west and east
# stream registers, which the tree builder does not see. The tree gives each
# group leaves of its own, so while the groups' mean arrivals at SS stand
# further apart than stream_balance, the late group's leaves are made one
# size larger. Where they are at the largest size already, they are fed
# once from the net one level up. Only then is the early group's leaves made
# smaller, because that delays both groups against the other port registers,
# whose mean the port skew counts from.
proc stream_clock_pins {pattern} {
    set pins {}
    foreach inst [get_cells -hierarchical $pattern] {
        lappend pins [get_pins [get_full_name $inst]/CLK]
    }
    return $pins
}

proc stream_leaves {pins} {
    set leaves {}
    foreach pin $pins {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        lappend leaves [get_full_name [get_cells -of_objects $driver]]
    }
    return [lsort -unique $leaves]
}

proc mean_late_arrival {pins corner clock} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "cts: no arrival of $clock at [get_full_name $pin]"
        }
        set total [expr {$total + $late}]
    }
    return [expr {$total / [llength $pins]}]
}

# Each leaf goes one size along the list, or stays where the list ends
proc resize_leaves {leaves sizes step} {
    set changed 0
    foreach leaf $leaves {
        set master [[[ord::get_db_block] findInst $leaf] getMaster]
        set index [lsearch -exact $sizes [$master getName]]
        set next [expr {$index + $step}]
        if {$index < 0 || $next < 0 || $next >= [llength $sizes]} continue
        replace_cell $leaf [lindex $sizes $next]
        incr changed
    }
    return $changed
}

# Each leaf buffer is fed from the input net of its own driver
proc lift_leaves {leaves} {
    set block [ord::get_db_block]
    set lifted 0
    foreach leaf $leaves {
        set input [[$block findInst $leaf] findITerm A]
        set parent [clock_driver [$input getNet]]
        if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} continue
        set feed [[$parent findITerm A] getNet]
        $input disconnect
        $input connect $feed
        incr lifted
    }
    return $lifted
}

set balance_corner [lindex [dict keys $corners] 0]
set west_pins [stream_clock_pins $stream_west]
set east_pins [stream_clock_pins $stream_east]
set lifted 0
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set west_mean [mean_late_arrival $west_pins $balance_corner $core_clock]
    set east_mean [mean_late_arrival $east_pins $balance_corner $core_clock]
    puts [format "cts: stream registers arrive at %.1f ps west and %.1f ps east at %s" \
        $west_mean $east_mean $balance_corner]
    if {abs($east_mean - $west_mean) <= $stream_balance} break
    if {$east_mean > $west_mean} {
        lassign [list $east_pins $west_pins] late_pins early_pins
    } else {
        lassign [list $west_pins $east_pins] late_pins early_pins
    }
    if {[resize_leaves [stream_leaves $late_pins] $stream_leaf_sizes 1] > 0} continue
    if {!$lifted} {
        set lifted [lift_leaves [stream_leaves $late_pins]]
        puts "cts: $lifted stream leaves fed one level up"
        if {$lifted} continue
    }
    if {[resize_leaves [stream_leaves $early_pins] $stream_leaf_sizes -1] == 0} break
}
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------
# Placement stitched the chains by location, so neighbours in a chain often
# hung on different leaves or clock gates, and a shift path between two of
# them needed hold buffers for the skew and the derates below their common
# driver. The chains are stitched again along the tree that stands, with the
# arrivals of the corner where hold is tightest.
set hold_corner [lindex [dict keys $corners] end]
estimate_parasitics -placement
set chains [scan_restitch $core_clock $register_clock $core_chains $async_inputs $hold_corner]
scan_write_reports $stage_dir $chains

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {[catch {detailed_placement} message]} {
    write_db $stage_dir/cts_failed.odb
    error $message
}

# Legalization moves cells, so both are repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db  $stage_dir/cts.odb
write_def $stage_dir/cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
slack_report $stage_dir $path_report
report_clock_skew    > $stage_dir/clock.rpt
report_clock_latency >> $stage_dir/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area > $stage_dir/area.rpt
scan_link_report $stage_dir/scan_links.rpt $chains $hold_corner

source $flow_dir/report.tcl
