# ----------------------------------------------------------------------------
# regions.tcl : region membership and fill of the unit regions
# ----------------------------------------------------------------------------

proc regions_movable {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isEndCap]
          && ![$inst isFixed]}
}

# The placer keeps cells that belong to no region out of every region box.
# Cells of no unit, such as those that synthesis moved to the top or that
# repair adds, join a region when every cell and port that they reach through
# other such cells lies in that one region. A repeater of a net that leaves
# its region stays free, so that it can sit along the wire.
proc regions_new {inst} {
    expr {[$inst getGroup] eq "NULL" && [regions_movable $inst]
          && [string first $::env(HIER_SEPARATOR) [$inst getName]] < 0}
}

proc regions_join {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {![regions_new $inst]} continue
        set anchors {}
        set seen [dict create $inst 1]
        set queue [list $inst]
        while {[llength $queue] && [dict size $seen] < 64} {
            set queue [lassign $queue cell]
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 64} {
                    dict set anchors free 1
                    continue
                }
                if {[llength [$net getBTerms]]} {
                    dict set anchors free 1
                }
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {[dict exists $seen $neighbour]} continue
                    dict set seen $neighbour 1
                    set group [$neighbour getGroup]
                    if {$group ne "NULL"} {
                        dict set anchors $group 1
                    } elseif {[regions_new $neighbour]} {
                        lappend queue $neighbour
                    } elseif {[regions_movable $neighbour]} {
                        dict set anchors free 1
                    }
                }
            }
        }
        if {[dict size $anchors] == 1 && ![dict exists $anchors free]} {
            [lindex [dict keys $anchors] 0] addInst $inst
            incr joined
        }
    }
    puts "regions: $joined new cells joined a region"
}

# Cell area of each region against the room left in its box by macros
proc regions_report {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set out [open $file w]
    puts $out [format "%-16s %8s %10s %10s %8s" region cells cell_um2 room_um2 fill_%]
    foreach region [$block getRegions] {
        set room 0.0
        foreach box [$region getBoundaries] {
            set room [expr {$room + double([$box getDX]) * [$box getDY]}]
            foreach macro $macros {
                set dx [expr {min([$macro xMax], [$box xMax]) - max([$macro xMin], [$box xMin])}]
                set dy [expr {min([$macro yMax], [$box yMax]) - max([$macro yMin], [$box yMin])}]
                if {$dx > 0 && $dy > 0} {
                    set room [expr {$room - double($dx) * $dy}]
                }
            }
        }
        set count 0
        set area 0.0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
                incr count
            }
        }
        set room [expr {$room / $dbu / $dbu}]
        set area [expr {$area / $dbu / $dbu}]
        puts $out [format "%-16s %8d %10.1f %10.1f %8.1f" [$region getName] $count $area $room \
            [expr {$room > 0 ? 100.0 * $area / $room : 0}]]
    }
    close $out
}
