# ----------------------------------------------------------------------------
# pair_route.tcl : routing of the joint level and its clock arrival
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/pair_settings.tcl
set corners $view_corners
set input_db $::env(STAGE_INPUT)
source $flow_dir/pair_setup.tcl
source $flow_dir/pair_clock.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $cts_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

set_thread_count $route_threads
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
check_antennas -report_file $stage_dir/antenna.rpt

# ----------------------------------------------------------------------------
# Joint wires
# ----------------------------------------------------------------------------
# The stream between the copies joins pin to pin at the abutted edges, so
# the router leaves those nets without wire. Each gets one segment along
# its two pins, on their layer, so that extraction sees the net whole.
proc abutted {net} {
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
        return 0
    }
    lassign [$net getITerms] first second
    set a [$first getBBox]
    set b [$second getBBox]
    expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}
}
set joined 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL" || ![abutted $net]} continue
    lassign [$net getITerms] first second
    set layer ""
    foreach mpin [[$first getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
        }
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set y [expr {([$a yMin] + [$a yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint [expr {([$a xMin] + [$a xMax]) / 2}] $y
    $encoder addPoint [expr {([$b xMin] + [$b xMax]) / 2}] $y
    $encoder end
    incr joined
}
puts "pair_route: $joined nets joined across the abutment"

write_db  $stage_dir/route.odb
write_def $stage_dir/route.def

# ----------------------------------------------------------------------------
# Extraction and clock arrival
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
foreach corner [dict keys $corners] {
    read_spef -corner $corner $stage_dir/route.spef
}
chip_clock_arrival $stage_dir/chip_clock.tcl

# ----------------------------------------------------------------------------
# Route figures
# ----------------------------------------------------------------------------
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
    set file [open $stage_dir/congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
}
set markers 0
if {[file exists $stage_dir/route_drc.rpt]} {
    set file [open $stage_dir/route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set file [open $stage_dir/route.rpt w]
puts $file [format "%-28s %12s" figure value]
puts $file [format "%-28s %12d" "overflowing gcell edges" $overflow]
puts $file [format "%-28s %12d" "router markers" $markers]
puts $file [format "%-28s %12d" "antenna violations" [check_antennas]]
puts $file [format "%-28s %12d" "unrouted nets" $unrouted]
puts $file [format "%-28s %12d" "nets joined by abutment" $joined]
close $file

if {$overflow > 0 || $markers > 0 || $unrouted > 0} {
    error "pair_route: $overflow overflowing edges, $markers router markers and $unrouted unrouted nets"
}
