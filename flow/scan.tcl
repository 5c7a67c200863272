# ----------------------------------------------------------------------------
# scan.tcl : scan flop swap, chain stitching and enable tree
# ----------------------------------------------------------------------------

proc scan_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each plain flop has a twin with scan mux, same drive, same QN output
proc scan_twin_name {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge size suffix]} {
        return SDF${edge}x${size}_$suffix
    }
    return ""
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
proc scan_swap {enable_port} {
    set db     [ord::get_db]
    set block  [ord::get_db_block]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    set untouched {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin_name [scan_twin_name [$master getName]]
        if {$twin_name eq ""} {
            if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend untouched [$inst getName]
            }
            continue
        }

        # The twin has two more pins, so the flop is built anew under its name
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename ${name}_plain
        set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        incr swapped
    }
    if {[llength $untouched]} {
        error "scan: [llength $untouched] flops have no scan twin, such as [lindex $untouched 0]"
    }

    # Clock gates lose the tie on their test pin. Test pins stay open until
    # the enable tree is built on placed cells, because one net to all of
    # them would draw the whole placement to its middle.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test [$inst findITerm SE]
        set tie [$test getNet]
        if {$tie ne "NULL" && $tie ne $enable} {
            $test disconnect
            scan_drop_dead_ties $tie
        }
        incr gates
    }
    puts "scan: $swapped flops swapped to scan twins, test pins of $gates clock gates freed"
}

proc scan_drop_dead_ties {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1
            && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            return
        }
    }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Follows a clock net back through clock gates, buffers and inverters to its port
proc scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Follows a data net back through buffers and inverters to a flop or a port
proc scan_data_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [list port [[lindex $bterms 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[scan_twin_name $master] ne "" || [string match SDF* $master]} {
            return [list flop $inst]
        }
        return {}
    }
    return {}
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Position of a point along a Hilbert curve over a 2^order grid, so that
# flops next in order are next to each other on the die
proc scan_hilbert {x y order} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_order {flops} {
    set core [[ord::get_db_block] getCoreArea]
    set span [expr {max([$core dx], [$core dy])}]
    set order 10
    set scale [expr {((1 << $order) - 1) / double($span)}]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set gx [expr {int(($x - [$core xMin]) * $scale)}]
        set gy [expr {int(($y - [$core yMin]) * $scale)}]
        lappend keyed [list [scan_hilbert $gx $gy $order] $flop]
    }
    lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}
}

# Falling-edge flops go first, so no bit is lost where the edge changes
proc scan_order_edges {flops} {
    set falling {}
    set rising {}
    foreach flop $flops {
        if {[string match SDFL* [[[lindex $flop 0] getMaster] getName]]} {
            lappend falling $flop
        } else {
            lappend rising $flop
        }
    }
    concat $falling $rising
}

proc scan_connect_chain {chain index} {
    set block [ord::get_db_block]
    set in_net  [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_term [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_term getNet]

    set previous $in_net
    foreach flop $chain {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The output tie of the RTL gives way to the last flop
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    $out_term disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }
    $out_term connect $previous
}

# Scan flops by clock port, and the synchronizer first stages among them
proc scan_domains {core_clock register_clock async_inputs} {
    set block [ord::get_db_block]
    set domains [dict create $core_clock {} $register_clock {}]
    set first_stages [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match SDF* $master]} continue
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $domains $root]} {
            error "scan: [$inst getName] is clocked from '$root', which has no chain"
        }
        lassign [scan_centre $inst] x y
        dict lappend domains $root [list $inst $x $y]
        dict set clock_of $inst $root
    }

    # A synchronizer's first stage reads a port without timing or a flop of
    # the other clock; no chain may end on one.
    dict for {root flops} $domains {
        foreach flop $flops {
            set inst [lindex $flop 0]
            set source [scan_data_source [[$inst findITerm D] getNet]]
            lassign $source kind what
            if {($kind eq "port" && $what in $async_inputs)
                || ($kind eq "flop" && [dict get $clock_of $what] ne $root)} {
                dict set first_stages $inst 1
            }
        }
    }
    list $domains $first_stages
}

# Core chains take equal runs of one order through all core flops, and the
# register flops make the last chain
proc scan_plan {core_flops register_flops chains} {
    set count [llength $core_flops]
    set plan {}
    for {set index 0} {$index < $chains} {incr index} {
        set from [expr {$index * $count / $chains}]
        set to   [expr {($index + 1) * $count / $chains - 1}]
        lappend plan $index [lrange $core_flops $from $to]
    }
    lappend plan $chains $register_flops
}

# Swaps a first stage at the end with the latest flop that is none
proc scan_chain_end {chain index first_stages} {
    set chain [scan_order_edges $chain]
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
        if {![dict exists $first_stages [lindex $chain $last 0]]} break
    }
    if {$last < 0} {
        error "scan: chain $index holds only synchronizer first stages"
    }
    set end [expr {[llength $chain] - 1}]
    if {$last != $end} {
        set moved [lindex $chain $last]
        set chain [lreplace $chain $last $last]
        lappend chain $moved
    }
    return $chain
}

proc scan_stitch {core_clock register_clock chains async_inputs} {
    lassign [scan_domains $core_clock $register_clock $async_inputs] domains first_stages
    set plan [scan_plan [scan_order [dict get $domains $core_clock]] \
        [scan_order [dict get $domains $register_clock]] $chains]

    set report {}
    foreach {index chain} $plan {
        set chain [scan_chain_end $chain $index $first_stages]
        scan_connect_chain $chain $index
        lappend report [list $index [llength $chain] [lmap flop $chain {[lindex $flop 0] getName}]]
    }
    set count [expr {[llength [dict get $domains $core_clock]] + [llength [dict get $domains $register_clock]]}]
    puts "scan: [expr {[llength $plan] / 2}] chains over $count flops, [dict size $first_stages] synchronizer first stages kept off chain ends"
    return $report
}

# Chain table for the shift simulation, and the order of every chain
proc scan_write_reports {stage_dir chains} {
    set file [open $stage_dir/scan_chains.rpt w]
    puts $file [format "%-6s %8s  %-12s %s" chain flops scan_out first_and_last]
    foreach chain $chains {
        lassign $chain index count names
        # Every flop passes its QN on, so the port sees the shifted bit inverted
        # once for each flop of the chain.
        set polarity [expr {$count % 2 ? "inverted" : "true"}]
        puts $file [format "%-6d %8d  %-12s %s .. %s" $index $count $polarity [lindex $names 0] [lindex $names end]]
    }
    close $file
    set file [open $stage_dir/scan_order.txt w]
    foreach chain $chains {
        lassign $chain index count names
        puts $file "chain $index"
        foreach name $names {
            puts $file "  $name"
        }
    }
    close $file
}

# ----------------------------------------------------------------------------
# Stitching along the clock tree
# ----------------------------------------------------------------------------
# Clock drivers from the port down to a flop, root first
proc scan_clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength $path] < 64} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} break
        set path [linsert $path 0 $driver]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return $path
}

# Clock arrival of the active edge, midway between early and late
proc scan_arrivals {flops corner} {
    set arrival [dict create]
    foreach flop $flops {
        set inst [lindex $flop 0]
        with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/CLK]}
        set pattern [expr {[string match SDFL* [[$inst getMaster] getName]]
            ? {\(\S+ v\) f ([-0-9.]+):([-0-9.]+)} : {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)}}]
        if {[regexp $pattern $text -> early late]} {
            dict set arrival $inst [expr {($early + $late) / 2.0}]
        } else {
            dict set arrival $inst 0.0
        }
    }
    return $arrival
}

# Orders flops as a walk of their clock tree, so that the flops of one
# driver stand together. At each driver the walk takes its branches from the
# latest clock to the earliest and the driver's own flops last, so that most
# steps from one driver to the next go from a later clock to an earlier one.
# From each flop it goes on to the nearest flop of the same driver.
proc scan_tree_order {flops arrival} {
    set children [dict create]
    set direct   [dict create]
    set total    [dict create]
    set count    [dict create]
    foreach flop $flops {
        set inst [lindex $flop 0]
        set key {}
        foreach driver [scan_clock_path $inst] {
            set parent $key
            lappend key [$driver getName]
            if {![dict exists $count $key]} {
                dict lappend children $parent $key
                dict set total $key 0.0
                dict set count $key 0
            }
            dict set total $key [expr {[dict get $total $key] + [dict get $arrival $inst]}]
            dict incr count $key
        }
        dict lappend direct $key $flop
    }
    set mean [dict map {key sum} $total {expr {$sum / [dict get $count $key]}}]
    set ::scan_walk_point {}
    scan_tree_walk {} $children $direct $mean
}

proc scan_distance {flop point} {
    if {![llength $point]} {
        return 0
    }
    expr {abs([lindex $flop 1] - [lindex $point 0]) + abs([lindex $flop 2] - [lindex $point 1])}
}

proc scan_tree_walk {key children direct mean} {
    set order {}
    if {[dict exists $children $key]} {
        set branches [lmap child [dict get $children $key] {list $child [dict get $mean $child]}]
        foreach branch [lsort -real -decreasing -index 1 $branches] {
            lappend order {*}[scan_tree_walk [lindex $branch 0] $children $direct $mean]
        }
    }

    if {[dict exists $direct $key]} {
        set group [dict get $direct $key]
        while {[llength $group]} {
            set next 0
            set best [scan_distance [lindex $group 0] $::scan_walk_point]
            for {set index 1} {$index < [llength $group]} {incr index} {
                set distance [scan_distance [lindex $group $index] $::scan_walk_point]
                if {$distance < $best} {
                    set next $index
                    set best $distance
                }
            }
            lappend order [lindex $group $next]
            set ::scan_walk_point [lrange [lindex $group $next] 1 2]
            set group [lreplace $group $next $next]
        }
    }
    return $order
}

# The net that feeds the first scan input of a chain, behind port buffers
proc scan_chain_head {index} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
                return $net
            }
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    error "scan: scan_in\[$index\] reaches no scan input"
}

# The flop whose output reaches the chain's port through buffers and
# inverters
proc scan_chain_tail {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            return $driver
        }
        if {![regexp {^(BUF|INV)} $master]} break
        set net [[$driver findITerm A] getNet]
    }
    error "scan: scan_out\[$index\] is driven by no flop"
}

# Removes buffers and inverters left without loads, and flop output nets
# that only the chain used
proc scan_drop_unloaded {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} return
        set driver ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver $iterm
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            odb::dbNet_destroy $net
            return
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# Stitches the chains again in the order of the clock tree that stands. Each
# chain keeps its ports, its clock and its length. Its last flop stays too,
# because repair has shared the way from that flop to the port with its
# functional loads, through inverters as well, and the chain's polarity
# depends on it.
proc scan_restitch {core_clock register_clock chains async_inputs corner} {
    set block [ord::get_db_block]
    lassign [scan_domains $core_clock $register_clock $async_inputs] domains first_stages

    set heads {}
    set tails [dict create]
    for {set index 0} {$index <= $chains} {incr index} {
        lappend heads [scan_chain_head $index]
        set tail [scan_chain_tail $index]
        if {[dict exists $first_stages $tail]} {
            error "scan: chain $index ends on the synchronizer first stage [$tail getName]"
        }
        dict set tails $tail $index
    }

    # Runs as long as those of placement, less the last flop
    set orders {}
    foreach root [list $core_clock $register_clock] {
        set flops {}
        foreach flop [dict get $domains $root] {
            if {![dict exists $tails [lindex $flop 0]]} {
                lappend flops $flop
            }
        }
        lappend orders [scan_tree_order $flops [scan_arrivals $flops $corner]]
    }
    set count [expr {[llength [lindex $orders 0]] + $chains}]
    set plan {}
    set from 0
    for {set index 0} {$index < $chains} {incr index} {
        set length [expr {($index + 1) * $count / $chains - $index * $count / $chains - 1}]
        lappend plan $index [lrange [lindex $orders 0] $from [expr {$from + $length - 1}]]
        incr from $length
    }
    lappend plan $chains [lindex $orders 1]

    # Every old link is cut before the new ones are made
    set old_nets {}
    dict for {root flops} $domains {
        foreach flop $flops {
            set pin [[lindex $flop 0] findITerm SI]
            set net [$pin getNet]
            if {$net ne "NULL"} {
                dict set old_nets $net 1
                $pin disconnect
            }
        }
    }

    set report {}
    foreach {index chain} $plan {
        set chain [scan_order_edges $chain]
        dict for {tail tail_index} $tails {
            if {$tail_index == $index} {
                lappend chain [list $tail {*}[scan_centre $tail]]
            }
        }
        set previous [lindex $heads $index]
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                [$inst findITerm QN] connect $previous
            }
        }
        lappend report [list $index [llength $chain] [lmap flop $chain {[lindex $flop 0] getName}]]
    }
    foreach net [dict keys $old_nets] {
        scan_drop_unloaded $net
    }
    puts "scan: [llength $report] chains stitched again along the clock tree"
    return $report
}

# Links whose flops share a clock driver, and links whose capture clock
# comes later than the launch clock
proc scan_link_report {file_name chains corner} {
    set block [ord::get_db_block]
    set file [open $file_name w]
    puts $file [format "%-6s %8s %12s %14s" chain links same_driver later_capture]
    foreach chain $chains {
        lassign $chain index count names
        set flops [lmap name $names {list [$block findInst $name] 0 0}]
        set arrival [scan_arrivals $flops $corner]
        set same 0
        set later 0
        set previous ""
        foreach flop $flops {
            set inst [lindex $flop 0]
            set driver [lindex [scan_clock_path $inst] end]
            if {$previous ne ""} {
                lassign $previous previous_inst previous_driver
                if {$driver eq $previous_driver} {
                    incr same
                } elseif {[dict get $arrival $inst] > [dict get $arrival $previous_inst]} {
                    incr later
                }
            }
            set previous [list $inst $driver]
        }
        puts $file [format "%-6d %8d %12d %14d" $index [expr {$count - 1}] $same $later]
    }
    close $file
}

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------
# Splits sinks by the median of their wider spread until each group fits
proc scan_split {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
           [scan_split [lrange $sorted $half end] $limit]
}

# Builds a buffer tree from root to the sinks, each buffer at the middle of
# the sinks that it drives; returns the buffers and nets that it made
proc tree_build {root sinks buffer_name fanout prefix} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_name]
    set built {}
    set level 0
    while {[llength $sinks] > $fanout} {
        incr level
        set next {}
        set number 0
        foreach group [scan_split $sinks $fanout] {
            set name "${prefix}_tree_${level}_$number"
            set net [odb::dbNet_create $block $name]
            set buffer [odb::dbInst_create $block $master "${name}_buffer"]
            set x 0
            set y 0
            foreach sink $group {
                lassign $sink iterm sink_x sink_y
                if {[$iterm getNet] ne "NULL"} {
                    $iterm disconnect
                }
                $iterm connect $net
                incr x $sink_x
                incr y $sink_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm Y] connect $net
            lappend built $buffer $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr number
        }
        set sinks $next
    }
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $root
    }
    return $built
}

proc scan_enable_tree {enable_port buffer_name fanout} {
    set block [ord::get_db_block]
    set root  [[$block findBTerm $enable_port] getNet]
    set sinks {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match SDF* $name] && ![string match ICG* $name]} continue
        lassign [scan_centre $inst] x y
        lappend sinks [list [$inst findITerm SE] $x $y]
    }
    set built [tree_build $root $sinks $buffer_name $fanout $enable_port]

    # The enable is untimed in functional mode, so repair would shrink the
    # tree to nothing; it stays as built.
    foreach {buffer net} $built {
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
    }
    puts "scan: $enable_port tree of [expr {[llength $built] / 2}] buffers"
}
