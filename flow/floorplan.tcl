# ----------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, grid and scan swap
# ----------------------------------------------------------------------------
set flow_dir   $::env(FLOW_DIR)
set stage_dir  $::env(STAGE_DIR)

source $flow_dir/settings.tcl
set input_netlist $::env(STAGE_INPUT)
source $flow_dir/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/regions.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin_name [$master getName]]
    if {$twin ne ""} {
        set twin_master [[ord::get_db] findMaster $twin]
        set scan_area [expr {$scan_area + double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu - $area}]
    }
}

set expected_area [expr {($cell_area + $scan_area) * $growth_factor}]
set core_area     [expr {($expected_area + $macro_area) / $utilization}]
set core_height   [expr {$row_height * round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_width    [expr {$site_width * round($core_height * $aspect_ratio / $site_width)}]
set core_width    [expr {round(1000 * ($abutment_grid * ceil(($core_width + 2 * $core_margin) / $abutment_grid) - 2 * $core_margin)) / 1000.0}]
set die_width     [expr {$core_width + 2 * $core_margin}]
set die_height    [expr {$core_height + 2 * $core_margin}]
set derived_die   [list $die_width $die_height]

# Frozen outline
if {[llength $frozen_die]} {
    lassign $frozen_die die_width die_height
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set outline [open $stage_dir/outline.rpt w]
puts $outline [format "%-34s %10.1f" "synthesized cells (um2)" $cell_area]
puts $outline [format "%-34s %10.1f" "scan swap growth (um2)" $scan_area]
puts $outline [format "%-34s %10.2f" "growth factor" $growth_factor]
puts $outline [format "%-34s %10.1f" "expected placed cells (um2)" $expected_area]
puts $outline [format "%-34s %10.1f" "macros (um2)" $macro_area]
puts $outline [format "%-34s %10.2f" "utilization" $utilization]
puts $outline [format "%-34s %10.3f x %.3f" "derived die (um)" {*}$derived_die]
puts $outline [format "%-34s %10.3f x %.3f" "core (um)" $core_width $core_height]
puts $outline [format "%-34s %10.3f x %.3f" "die (um)" $die_width $die_height]
puts $outline [format "%-34s %10.3f" "expected utilization" [expr {($expected_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# Marks along x, in um from the die origin
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set marks [dict create \
    west   $core_x0 \
    row    [expr {$core_x0 + $row_region_width}] \
    stripe [expr {$core_x1 - $stripe_region_width}] \
    centre [expr {($core_x0 + $core_x1) / 2.0}] \
    east   $core_x1]

proc mark_x {text} {
    global marks core_x0
    if {[string is double -strict $text]} {
        return [expr {$core_x0 + $text}]
    }
    expr [string map $marks $text]
}

proc snap {value step} {
    expr {$step * round($value / $step)}
}

# ----------------------------------------------------------------------------
# Macros: stripe buffer
# ----------------------------------------------------------------------------
# Half 0 fills the west pair and half 1 the east pair. Row block m[1] picks
# the column of the pair and m[0] the row, so that each channel serves the
# four macros of one half.
set ram_width  [expr {[[[ord::get_db] findMaster $ram_master] getWidth] / double($dbu)}]
set ram_height [expr {[[[ord::get_db] findMaster $ram_master] getHeight] / double($dbu)}]
set stripe_x0  [dict get $marks stripe]
set column_x [list \
    [expr {$stripe_x0 + $stripe_west_gap}] \
    [expr {$stripe_x0 + $stripe_west_gap + $ram_width + $stripe_channel}] \
    [expr {$stripe_x0 + $stripe_west_gap + 2 * $ram_width + $stripe_channel + $stripe_middle}] \
    [expr {$stripe_x0 + $stripe_west_gap + 3 * $ram_width + 2 * $stripe_channel + $stripe_middle}]]
set row_y [list \
    [expr {$core_y0 + $stripe_south_strip}] \
    [expr {$core_y0 + $stripe_south_strip + $ram_height + $stripe_row_gap}]]
if {[lindex $row_y 1] + $ram_height > $core_y1} {
    error "floorplan: the stripe buffer is [expr {[lindex $row_y 1] + $ram_height - $core_y1}] um too tall for the core"
}

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    if {![regexp {u_mem_h(\d)_m(\d)} [$inst getName] -> half row_block]} {
        error "floorplan: stripe macro [$inst getName] has no half and row block in its name"
    }
    set column [expr {2 * $half + ($row_block >> 1)}]
    set orient [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list [snap [lindex $column_x $column] $site_width] [snap [lindex $row_y [expr {$row_block & 1}]] $row_height]]
    incr placed
}
if {$placed != 8} {
    error "floorplan: $placed stripe macros found, 8 expected"
}

# ----------------------------------------------------------------------------
# Macros: delay memories
# ----------------------------------------------------------------------------
# Lane 0 sits south of lane 1, its 512-sample macro under its 256-sample one.
# Row macros face west to the first stage, column macros face east to it.
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $delay_masters} continue
    set name [$inst getName]
    if {![regexp {(row|col)_fft_l(\d)\.u_delay_(512|256)} $name -> pass lane depth]} {
        error "floorplan: delay macro $name has no pass, lane and depth in its name"
    }
    if {$pass eq "row"} {
        set x [expr {$core_x0 + $row_macro_x}]
        set orient R0
    } else {
        set x [expr {[dict get $marks row] + $column_macro_x}]
        set orient MY
    }
    set height [expr {[$master getHeight] / double($dbu)}]
    set centre [expr {$core_y0 + $core_height * [lindex $delay_macro_centres $lane]}]
    if {$depth == 512} {
        set y [expr {$centre - $delay_macro_gap / 2.0 - $height}]
    } else {
        set y [expr {$centre + $delay_macro_gap / 2.0}]
    }
    place_macro -macro_name $name -orientation $orient \
        -location [list [snap $x $site_width] [snap $y $row_height]]
    incr placed
}
if {$placed != 8} {
    error "floorplan: $placed delay macros found, 8 expected"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# A strip along every macro pin edge is kept from the global placer, so that
# the hold buffers of the tree stage land next to the pins. The channels get
# no partial blockage, because one beside the regions stops the legalizer;
# the target density of the placer keeps them open.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] / double($dbu) + $macro_halo}]
        set x1 [expr {$x0 + $pin_strip_width}]
    } else {
        set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
        set x0 [expr {$x1 - $pin_strip_width}]
    }
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The stream enters and leaves at the same y, bit for bit, so that abutted
# copies meet pin to pin.
set stream_in  {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match tgt_in_* $name]} {
        lappend stream_in $name
    }
}
set stream_in [lsort -dictionary $stream_in]
set stream_y0 [expr {$core_y0 + $core_height * $stream_pin_height - [llength $stream_in] * $stream_pin_pitch / 2.0}]
set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
set track_pitch [expr {[$layer getPitch] / double($dbu)}]
set pin_length  [expr {4 * [$layer getWidth] / double($dbu)}]
set pin_size    [list $pin_length [expr {[$layer getWidth] / double($dbu)}]]
foreach name $stream_in {
    set y [expr {$pin_track_offset + $track_pitch * round(($stream_y0 - $pin_track_offset) / $track_pitch)}]
    set twin [string map {tgt_in_ tgt_out_} $name]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 $y] -pin_size $pin_size -force_to_die_boundary
    place_pin -pin_name $twin -layer $pin_layer_horizontal -location [list $die_width $y] -pin_size $pin_size -force_to_die_boundary
    set stream_y0 [expr {$stream_y0 + $stream_pin_pitch}]
}

set groups [dict create ctw {ctw_*} ctr {ctr_*} centre {clk cfg_* rst_n scan_*} holo {holo_*}]
foreach {group edge from to} $pin_spans {
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern [dict get $groups $group] {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    set names [lsort -dictionary $names]
    set_io_pin_constraint -pin_names $names -region $edge:[mark_x $from]-[mark_x $to]
    set_io_pin_constraint -pin_names $names -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -corner_avoidance $pin_corner_keepout -min_distance $pin_min_tracks -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Scan swap
# ----------------------------------------------------------------------------
scan_swap $scan_enable
global_connect

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Registers at the stream ports stand at their pins, so that the port
# budgets hold and a neighbour sees the same path on both sides
proc stream_flops {port_pattern direction} {
    set block [ord::get_db_block]
    set flops {}
    foreach bterm [$block getBTerms] {
        if {![string match $port_pattern [$bterm getName]]} continue
        set nets [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    if {($direction eq "in") == [$iterm isOutputSignal]} continue
                    if {[string match SDF* $master]} {
                        dict set flops $inst 1
                    } elseif {[regexp {^(BUF|INV)} $master]} {
                        lappend next [[$inst findITerm [expr {$direction eq "in" ? "Y" : "A"}]] getNet]
                    }
                }
            }
            set nets $next
        }
    }
    dict keys $flops
}
set found [dict create @stream_in [stream_flops tgt_in_* in] @stream_out [stream_flops tgt_out_* out]]

# The middle stage of the tap joins no region, so that it settles halfway
# between the stream pins and both halves of the path stay short
set middle {}
foreach inst [dict get $found @stream_out] {
    lassign [scan_data_source [[$inst findITerm D] getNet]] kind stage
    if {$kind ne "flop" || $stage in [dict get $found @stream_in]} continue
    lassign [scan_data_source [[$stage findITerm D] getNet]] kind first
    if {$kind eq "flop" && $first in [dict get $found @stream_in]} {
        dict set middle $stage 1
    }
}

set groups {}
foreach {name from to bottom top members} $unit_regions {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region $name]
    } else {
        set group [$block findGroup $name]
    }
    odb::dbBox_create $region \
        [expr {round([mark_x $from] * $dbu)}] [expr {round(($core_y0 + $bottom * $core_height) * $dbu)}] \
        [expr {round([mark_x $to] * $dbu)}]   [expr {round(($core_y0 + $top * $core_height) * $dbu)}]
    foreach member $members {
        if {[dict exists $found $member]} {
            foreach inst [dict get $found $member] {
                $group addInst $inst
            }
        }
    }
    lappend groups $group $members
}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regions_movable $inst] || [dict exists $middle $inst]} continue
    set name [$inst getName]
    foreach {group patterns} $groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                $group addInst $inst
                break
            }
        }
        if {[$inst getGroup] ne "NULL"} break
    }
}

# Cells that synthesis moved out of every unit join their neighbours' region
regions_join
regions_report $stage_dir/regions.rpt

write_db  $stage_dir/floorplan.odb
write_def $stage_dir/floorplan.def
