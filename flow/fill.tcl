# ----------------------------------------------------------------------------
# fill.tcl : filler cells, final DEF and netlist
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/settings.tcl
read_db $::env(STAGE_INPUT)

# ----------------------------------------------------------------------------
# Supply vias beside macro pins
# ----------------------------------------------------------------------------
# The register files' and SRAMs' M4 supply rails start 24 nm inside their pin
# edge, so a grid via on a rail next to that edge leaves its pad closer than
# M4's 40 nm spacing to the wire that reaches a pin. The kit's macros have no
# layout to fill that gap. Every rail has vias further in, so the vias within
# the strip along the pin edge are removed.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip [expr {round($macro_pin_strip * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $ram_master {*}$delay_masters]} continue
    set x0 ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    if {$x0 ne ""} {
        lappend zones [list [expr {$x0 - $strip}] $y0 [expr {$x1 + $strip}] $y1]
    }
}
set removed 0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set on_pin_layer 0
            foreach via_box [$sbox getViaBoxes] {
                if {[[$via_box getTechLayer] getName] eq $macro_pin_layer} {
                    set on_pin_layer 1
                }
            }
            if {!$on_pin_layer} continue
            set box [$sbox getBox]
            foreach zone $zones {
                lassign $zone x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                    break
                }
            }
        }
    }
}
puts "fill: $removed supply vias removed beside macro pins"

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
