# ----------------------------------------------------------------------------
# pair_place.tcl : port buffers, clock branches and chip clock arrival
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
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer before a copy's pin. The clocks
# are declared first, so that they get their branches below instead.
foreach clock [list $core_clock $register_clock] {
    create_clock -name $clock -period 1000 [get_ports $clock]
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
set branch_cells {}
foreach clock [list $core_clock $register_clock] {
    set port [$block findBTerm $clock]
    set port_box [$port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set trunk [$port getNet]
    set root [insert_buffer -buffer_cell $branch_root -net [get_nets [$trunk getName]] \
        -location [list $port_x $branch_rise] -buffer_name ${clock}_root -net_name ${clock}_trunk]
    lappend branch_cells $root
    set copy_number 0
    foreach copy $engine_copies {
        set pin [get_pins $copy/$clock]
        set iterm [[$block findInst $copy] findITerm $clock]
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
        set last [insert_buffer -buffer_cell $branch_buffer -load_pins $pin \
            -location [list $pin_x [expr {$margin_south - $branch_rise}]] \
            -buffer_name ${clock}_copy${copy_number} -net_name ${clock}_copy${copy_number}]
        set middle [insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins [get_name $last]/A] \
            -location [list [expr {($port_x + $pin_x) / 2}] $branch_rise] \
            -buffer_name ${clock}_half${copy_number} -net_name ${clock}_half${copy_number}]
        lappend branch_cells $last $middle
        incr copy_number
    }
}
foreach cell $branch_cells {
    set inst [$block findInst [get_name $cell]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
}
[[$block findBTerm $core_clock] getNet] setSigType CLOCK
[[$block findBTerm $register_clock] getNet] setSigType CLOCK

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The branches are legalized first and then held
detailed_placement
foreach cell $branch_cells {
    [$block findInst [get_name $cell]] setPlacementStatus FIRM
}

# An output's buffer stands at the copy's pin, so that the copy drives one
# short wire and the buffer drives the rest to the port. An input's buffer
# stands at the port. Each goes to the margin row nearest that end, in line
# with the pin, and the legalizer spreads them along it.
proc pin_location {iterm_or_bterm} {
    global dbu
    set box [$iterm_or_bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set copy_x0 $margin_west
set copy_x1 [expr {$die_x1 - $margin_east}]
set copy_y0 $margin_south
set copy_y1 [expr {$die_y1 - $margin_north}]
set gap [expr {$row_height + 2 * $row_inset_x}]

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in [list $core_clock $register_clock]} continue
    set outer [$bterm getNet]
    set buffer ""
    foreach iterm [$outer getITerms] {
        set buffer [$iterm getInst]
    }
    if {$buffer eq "" || [[$buffer getMaster] isBlock]} {
        error "pair_place: port [$bterm getName] has no buffer"
    }
    set inner [[$buffer findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
    set copy_pin ""
    foreach iterm [$inner getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set copy_pin $iterm
        }
    }
    lassign [pin_location $bterm] port_x port_y
    if {$copy_pin eq ""} {
        # A shared port fans out to both copies, and repair places its tree
        lassign [list $port_x $port_y] x y
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lassign [pin_location $copy_pin] x y
    } else {
        lassign [list $port_x $port_y] x y
    }
    # Step off the edge that the point lies on into the margin, at the die's
    # side of it or the copy's
    set near 0.5
    if {$y < $copy_y0 + $near} {
        set y [expr {$y < $copy_y0 / 2 ? $gap : $copy_y0 - $gap}]
    } elseif {$y > $copy_y1 - $near} {
        set y [expr {$y > ($copy_y1 + $die_y1) / 2 ? $die_y1 - 2 * $gap : $copy_y1 + $gap}]
    } elseif {$x < $copy_x0 + $near} {
        set x [expr {$x < $copy_x0 / 2 ? $gap : $copy_x0 - 2 * $gap}]
    } else {
        set x [expr {$x > ($copy_x1 + $die_x1) / 2 ? $die_x1 - 2 * $gap : $copy_x1 + $gap}]
    }
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr placed
}
puts "pair_place: $placed port buffers placed"
detailed_placement
check_placement -verbose

# Long shared nets, such as the scan enable and the resets to both copies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db  $stage_dir/place.odb
write_def $stage_dir/place.def

# ----------------------------------------------------------------------------
# Chip clock arrival
# ----------------------------------------------------------------------------
estimate_parasitics -placement
chip_clock_arrival $stage_dir/chip_clock.tcl
