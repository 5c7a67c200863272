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

proc scan_stitch {core_clock register_clock chains async_inputs} {
    set block  [ord::get_db_block]

    set domains [dict create $core_clock {} $register_clock {}]
    set first_stages {}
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

    # Core chains take equal runs of one curve through all core flops
    set core_flops [scan_order [dict get $domains $core_clock]]
    set count [llength $core_flops]
    set plan {}
    for {set index 0} {$index < $chains} {incr index} {
        set from [expr {$index * $count / $chains}]
        set to   [expr {($index + 1) * $count / $chains - 1}]
        lappend plan $index [lrange $core_flops $from $to]
    }
    lappend plan $chains [scan_order [dict get $domains $register_clock]]

    set report {}
    foreach {index chain} $plan {
        set chain [scan_order_edges $chain]
        # Swap a first stage at the end with the latest flop that is none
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
        scan_connect_chain $chain $index
        lappend report [list $index [llength $chain] [lmap flop $chain {[lindex $flop 0] getName}]]
    }
    puts "scan: [expr {[llength $plan] / 2}] chains over [expr {$count + [llength [dict get $domains $register_clock]]}] flops, [dict size $first_stages] synchronizer first stages kept off chain ends"
    return $report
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
