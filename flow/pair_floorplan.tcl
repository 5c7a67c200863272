# ----------------------------------------------------------------------------
# pair_floorplan.tcl : joint outline, copies, pins, rows and grid
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/pair_settings.tcl
set corners $view_corners
set input_netlist $::env(STAGE_INPUT)
source $flow_dir/pair_setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set engine [[ord::get_db] findMaster $engine_cell]
set engine_width  [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set die_width  [expr {$margin_west + 2 * $engine_width + $margin_east}]
set die_height [expr {$margin_south + $engine_height + $margin_north}]

# Rows cover the die but for a thin edge, where the rails would stand out
# of it, and are cut around the copies, so that only the margins hold cells
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $row_inset_x $row_height [expr {$die_width - $row_inset_x}] [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
set x $margin_west
foreach name $engine_copies {
    place_macro -macro_name $name -location [list $x $margin_south] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set x [expr {$x + $engine_width}]
}

# One row is kept free above and below the copies, and four sites beside
# them, so that no rail meets their edges
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $row_inset_x -halo_width_y $row_height

set outline [open $stage_dir/outline.rpt w]
puts $outline [format "%-34s %10.3f x %.3f" "engine (um)" $engine_width $engine_height]
puts $outline [format "%-34s %10.3f %.3f %.3f %.3f" "margins west east south north (um)" \
    $margin_west $margin_east $margin_south $margin_north]
puts $outline [format "%-34s %10.3f x %.3f" "die (um)" $die_width $die_height]
close $outline

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Each pair port takes the layer of the copy pin that it feeds and stands in
# line with it on the nearest die edge, so that its path is straight
proc pin_centre {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
         [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $layer
}

set copy0 [$block findInst [lindex $engine_copies 0]]
set copy1 [$block findInst [lindex $engine_copies 1]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name in $shared_ports} continue
    if {[string match tgt_in_* $name]} {
        lassign [pin_centre $copy0 $name] x y layer
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        continue
    }
    if {[string match tgt_out_* $name]} {
        lassign [pin_centre $copy1 $name] x y layer
        place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
        continue
    }
    set found 0
    foreach {inst_name prefix} $port_prefixes {
        if {[string match $prefix* $name]} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "pair_floorplan: port $name belongs to no copy"
    }
    set pin_name [string range $name [string length $prefix] end]
    lassign [pin_centre [$block findInst $inst_name] $pin_name] x y layer
    set edge_y [expr {$y > $die_height / 2 ? $die_height : 0}]
    place_pin -pin_name $name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
}

# Each clock port sits midway between the two copies' pins of its clock, so
# that both branches are mirror images. The other shared ports follow east
# of the core clock.
foreach clock [list $core_clock $register_clock] {
    lassign [pin_centre $copy0 $clock] x0 y0 layer
    lassign [pin_centre $copy1 $clock] x1 y1 layer
    set x [expr {($x0 + $x1) / 2}]
    place_pin -pin_name $clock -layer $layer -location [list $x 0] -force_to_die_boundary
    dict set clock_port_x $clock $x
}
set x [dict get $clock_port_x $core_clock]
foreach name $shared_ports {
    if {$name in [list $core_clock $register_clock]} continue
    set x [expr {$x + $shared_port_step}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M9 straps become the pins of the pair, where the chip's bumps feed it. They
# cross the margins too and reach the rails of the margin rows there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
set m9_pitch [expr {round(1000 * ($die_width - 2 * $m9_strap_offset - 2 * $m9_strap_width - $m9_strap_spacing) / ($m9_strap_count - 1)) / 1000.0}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_pitch -offset $m9_strap_offset -number_of_straps $m9_strap_count
add_pdn_connect -grid core -layers {M1 M2}
# The stack from the rails to M9 keeps M3 to M8 at their least width, since a
# pad as wide as the M9 strap breaks the M7 width rule, and its cuts at a
# pitch that keeps V6 spacing
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $stack_cut_pitch -min_width_layers {M3 M4 M5 M6 M7 M8}

# Over each copy, M8 straps cross its M7 pins and meet the M9 straps above.
# The gap of one VSS and VDD pair lies on the copies' centre line.
set m8_offset [expr {fmod($engine_height / 2.0 - $m8_strap_spacing / 2.0 - $m8_strap_width, $m8_strap_pitch)}]
define_pdn_grid -name engines -macro -cells [list $engine_cell] -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid engines -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_connect -grid engines -layers {M7 M8}
add_pdn_connect -grid engines -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

pdngen

write_db  $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
