# ----------------------------------------------------------------------------
# fill.tcl : filler cells, final DEF and netlist
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because the kit's decaps carry M1 shapes that can break
# spacing to the routed wires
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db  $stage_dir/fill.odb
write_def $stage_dir/fill.def

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps and fillers hold no logic and have no timing view
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_dir/$::env(DESIGN_TOP).v

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Every site of every row must be taken by a cell after fill
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_area [expr {$site_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] in $fill_cells} {
        incr fillers
    }
}
set file [open $stage_dir/fill.rpt w]
puts $file [format "%-28s %12s" figure value]
puts $file [format "%-28s %12d" "filler cells" $fillers]
puts $file [format "%-28s %12.1f" "row area (um2)" [expr {$site_area / $dbu / $dbu}]]
puts $file [format "%-28s %12.1f" "cell area in rows (um2)" [expr {$cell_area / $dbu / $dbu}]]
puts $file [format "%-28s %12.2f" "rows filled (%)" [expr {100.0 * $cell_area / $site_area}]]
close $file

if {$cell_area < $site_area} {
    error "fill: [expr {($site_area - $cell_area) / $dbu / $dbu}] um2 of the rows left empty"
}
