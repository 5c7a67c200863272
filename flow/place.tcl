# ----------------------------------------------------------------------------
# place.tcl : global placement, scan stitching, repair and legalization
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/settings.tcl
set input_db $::env(STAGE_INPUT)
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/regions.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
# The first placement only gives the places for the trees and chains below
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Synchronized resets and unit enables reach thousands of pins from one
# driver. They get a tree by place before the timing-driven placement, and
# repair sizes it from there.
foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] <= $tree_limit || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set sinks {}
    foreach iterm $pins {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![$iterm isClocked]} {
            lassign [scan_centre [$iterm getInst]] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {$driver eq "" || [llength $sinks] <= $tree_limit || [string match TIE* [[$driver getMaster] getName]]} continue
    set built [tree_build $net $sinks $tree_buffer $tree_fanout [$driver getName]]
    puts "place: tree of [expr {[llength $built] / 2}] buffers for [$net getName]"
}
regions_join

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [scan_stitch $core_clock $register_clock $core_chains $async_inputs]
scan_enable_tree $scan_enable $scan_buffer $scan_fanout
buffer_ports
regions_join
global_connect

scan_write_reports $stage_dir $chains

# ----------------------------------------------------------------------------
# Final placement and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $place_density
regions_join

# Cells that repair adds join a region before the legalizer sees them
estimate_parasitics -placement
repair_design
regions_join
repair_timing -setup -setup_margin $setup_margin
regions_join
# A failed legalization leaves its database behind for a look
if {[catch {detailed_placement} message]} {
    write_db $stage_dir/place_failed.odb
    error $message
}

# Legalization moves cells, so setup is repaired once more on the legal places
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
regions_join
detailed_placement
check_placement -verbose
global_connect
regions_report $stage_dir/regions.rpt

write_db  $stage_dir/place.odb
write_def $stage_dir/place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set slow [lindex [dict keys $corners] 0]
report_worst_slack -max > $stage_dir/timing.rpt
report_tns -max         >> $stage_dir/timing.rpt
report_checks -path_delay max -corner $slow -group_path_count $path_report -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $stage_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
report_design_area > $stage_dir/area.rpt

source $flow_dir/report.tcl
