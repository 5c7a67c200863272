# ----------------------------------------------------------------------------
# route.tcl : global route, repair, antennas and detailed route
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/settings.tcl
set input_db $::env(STAGE_INPUT)
# Port budgets count from the mean arrival of the standing tree
set ::clock_tree_built 1
# Scan ports are timed, so that hold repair covers them as in the tree stage
set ::scan_ports_timed 1
source $flow_dir/setup.tcl
source $flow_dir/slack.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
set_wire_rc -clock -layers $cts_wire_layers
# Scan enable stays free, as in the tree stage, so that shift paths keep
# their hold
unset_case_analysis [get_ports $scan_enable]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $cts_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# Each gcell edge over its derated capacity is one entry of the report, and
# detailed routing starts only on a route with none
proc route_overflow {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}
set overflow [route_overflow $stage_dir/congestion.rpt]
if {$overflow > 0} {
    write_db $stage_dir/route_failed.odb
    error "route: global route overflows on $overflow gcell edges, see congestion.rpt"
}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
slack_report $stage_dir $path_report
file rename -force $stage_dir/slack.rpt $stage_dir/slack_global.rpt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect

# The incremental route keeps the old routes and can leave an edge or two
# over capacity where repair crowds buffers into a channel mouth. A full
# route of the repaired placement then spreads them.
set overflow [route_overflow $stage_dir/congestion.rpt]
if {$overflow > 0} {
    puts "route: the incremental route after repair overflows on $overflow gcell edges, routing again"
    file rename -force $stage_dir/congestion.rpt $stage_dir/congestion_incremental.rpt
    global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
    set overflow [route_overflow $stage_dir/congestion.rpt]
}
if {$overflow > 0} {
    write_db $stage_dir/route_failed.odb
    error "route: global route after repair overflows on $overflow gcell edges, see congestion.rpt"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_thread_count $route_threads
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1

# Repair on extracted wires, by the router's own command where it has one
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}
check_antennas -report_file $stage_dir/antenna.rpt

write_db  $stage_dir/route.odb
write_def $stage_dir/route.def

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $stage_dir/route.spef
}
slack_report $stage_dir $path_report
report_clock_skew    > $stage_dir/clock.rpt
report_clock_latency >> $stage_dir/clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area > $stage_dir/area.rpt

report_wire_length -summary -detailed_route > $stage_dir/wire_length.rpt

# Router markers and nets that have pins to join but no wire
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set file [open $stage_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set unrouted 0
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
    } else {
        incr length [$wire getLength]
    }
}
set file [open $stage_dir/route.rpt w]
puts $file [format "%-28s %12s" figure value]
puts $file [format "%-28s %12d" "overflowing gcell edges" $overflow]
puts $file [format "%-28s %12d" "router markers" $markers]
puts $file [format "%-28s %12d" "antenna violations" [check_antennas]]
puts $file [format "%-28s %12d" "unrouted nets" $unrouted]
puts $file [format "%-28s %12.1f" "signal wire (um)" [expr {double($length) / $dbu}]]
close $file

source $flow_dir/report.tcl

# A route with markers or opens fails, and its DEF stays for a look
if {$markers > 0 || $unrouted > 0} {
    error "route: $markers router markers and $unrouted unrouted nets, see route_drc.rpt"
}
