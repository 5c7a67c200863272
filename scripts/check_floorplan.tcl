# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed engine against floorplan and scan targets
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set target_utilization  62.0
set utilization_room    2.0
set placed_utilization  72.0
set target_aspect       1.8
set aspect_room         0.02
set frozen_die          {368.064 204.660}
set top_signal_level    7
set supply_pin_layer    M7
set core_chains         16
set macro_counts        {fakeram7_256x256 8 fakeregfile_128x64 4 fakeregfile_64x64 4}
set stripe_master       fakeram7_256x256
set async_inputs        {rst_n cfg_rst_n}
set core_clock          clk
set register_clock      cfg_clk
set scan_enable         scan_en

#   pattern       edge
set pin_edges {
    tgt_in_*      west
    tgt_out_*     east
    ctw_*         south
    ctr_*         south
    cfg_*         south
    clk           south
    rst_n         south
    scan_*        south
    holo_*        north
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Paths come from the environment, and are relative to the project root
set placed_def    $::env(PLACED_DEF)
set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]
set settings_file [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set pending_file  [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set platform      [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# The flow's settings are read in an interpreter of their own
set settings [interp create]
$settings eval [list source $settings_file]
proc setting {name} {
    global settings
    $settings eval [list set $name]
}

set lef_dir $platform/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [dict keys $macro_counts] {
    read_lef $lef_dir/$master.lef
}

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------
# A rule with a row floorplan/RULE in the pending list is printed as open and
# fails nothing, until it passes and the row must go.
set open_rules {}
if {[file exists $pending_file]} {
    set stream [open $pending_file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*floorplan/(\w+)\s+(.+)$} $line -> rule reason]} {
            dict set open_rules $rule $reason
        }
    }
    close $stream
}

set failures 0
set results {}

# Each rule gives its verdict once, with its findings below
proc verdict {rule passed summary {findings {}}} {
    global failures open_rules results
    if {[dict exists $open_rules $rule]} {
        if {$passed} {
            set word FAIL
            set summary "$summary; nothing fails under the pending row floorplan/$rule, so remove it"
            incr failures
        } else {
            set word OPEN
            set summary "$summary \[open: [dict get $open_rules $rule]\]"
        }
    } elseif {$passed} {
        set word PASS
    } else {
        set word FAIL
        incr failures
    }
    lappend results [format "%-4s %-12s %s" $word $rule $summary]
    foreach finding [lrange $findings 0 9] {
        lappend results [format "     %-12s %s" "" $finding]
    }
    if {[llength $findings] > 10} {
        lappend results [format "     %-12s and %d more" "" [expr {[llength $findings] - 10}]]
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_area {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cells and macros over the core, fill and decap aside: the share and the
# three areas in um2
proc utilization {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [box_area [$block getCoreArea]]
    list [expr {100.0 * ($cells + $macros) / $core}] $cells $macros $core
}

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
if {$floorplan_def ne "" && [file exists $floorplan_def]} {
    read_def $floorplan_def
    lassign [utilization [ord::get_db_block]] share cells macro_area core_area
    set low  [expr {$target_utilization - $utilization_room}]
    set high [expr {$target_utilization + $utilization_room}]
    set flow_share [expr {100.0 * [setting utilization]}]
    set findings {}
    if {abs($flow_share - $target_utilization) > 0.05} {
        lappend findings "the flow's utilization setting is $flow_share%"
    }
    verdict utilization [expr {$share >= $low && $share <= $high && ![llength $findings]}] \
        [format "%.1f%% at the floorplan, %.0f um2 of cells and %.0f of macros over %.0f (%g to %g)" \
            $share $cells $macro_area $core_area $low $high] $findings
    odb::dbBlock_destroy [ord::get_db_block]
} else {
    verdict utilization 0 "no floorplan DEF to measure (FLOORPLAN_DEF)"
}

read_def $placed_def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Repair and scan grow the cells after the floorplan
lassign [utilization $block] share cells
verdict placed [expr {$share <= $placed_utilization}] \
    [format "%.1f%% after placement, %.0f um2 of cells (at most %g)" $share $cells $placed_utilization]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set findings {}
set die_aspect  [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
foreach {what aspect} [list die $die_aspect core $core_aspect] {
    if {abs($aspect - $target_aspect) > $aspect_room} {
        lappend findings [format "the %s is %.3f times as wide as tall" $what $aspect]
    }
}
if {abs([setting aspect_ratio] - $target_aspect) > 1e-6} {
    lappend findings "the flow's aspect setting is [setting aspect_ratio]"
}
verdict aspect [expr {![llength $findings]}] \
    [format "die %.2f x %.2f um (%.3f), core %.3f (%g +- %g)" [microns [$die dx]] [microns [$die dy]] \
        $die_aspect $core_aspect $target_aspect $aspect_room] $findings

# The outline is fixed at RTL freeze
lassign $frozen_die frozen_width frozen_height
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set findings {}
if {abs($die_width - $frozen_width) > 1e-4 || abs($die_height - $frozen_height) > 1e-4} {
    lappend findings [format "the die is %.3f x %.3f um" $die_width $die_height]
}
if {[$die xMin] != 0 || [$die yMin] != 0} {
    lappend findings "the die does not start at the origin"
}
verdict outline [expr {![llength $findings]}] \
    [format "die %.3f x %.3f um, %.0f um2 (frozen %s x %s um)" $die_width $die_height \
        [expr {$die_width * $die_height}] $frozen_width $frozen_height] $findings

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend macros $inst
    dict incr counts [$master getName]
}

# The side of the macro where its signal pins are, after its orientation
proc pin_side {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [list \
            west  [expr {$x - [$box xMin]}] \
            east  [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] \
            north [expr {[$box yMax] - $y}]]
        return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    }
    return none
}

set findings {}
dict for {master wanted} $macro_counts {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $wanted} {
        lappend findings "$found instances of $master, $wanted expected"
    }
}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend findings "$name is turned to [$inst getOrient], so its M4 pins point across their tracks"
    }
    if {$x % $grid || $y % $grid} {
        lappend findings "$name at ([microns $x], [microns $y]) is off the [microns $grid] um grid"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "$name reaches outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend findings "$name is [$inst getPlacementStatus], not fixed"
    }
}

# Stripe buffer: four columns of two, each pin edge facing the channel of its
# pair, and each channel serving the four macros of one half
set stripe {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $stripe_master} {
        lappend stripe [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    }
}
set columns [lsort -integer -unique [lmap entry $stripe {lindex $entry 1}]]
set rows    [lsort -integer -unique [lmap entry $stripe {lindex $entry 2}]]
if {[llength $stripe] == 8 && ([llength $columns] != 4 || [llength $rows] != 2)} {
    lappend findings "the stripe buffer stands in [llength $columns] columns and [llength $rows] rows, 4 and 2 expected"
} elseif {[llength $stripe] == 8} {
    foreach entry $stripe {
        lassign $entry inst x y
        set column [lsearch $columns $x]
        set side [pin_side $inst]
        set facing [expr {$column % 2 == 0 ? "east" : "west"}]
        if {$side ne $facing} {
            lappend findings "[$inst getName] in column $column has its pins $side, $facing expected"
        }
    }
    foreach pair {{0 1} {2 3}} {
        set halves {}
        foreach entry $stripe {
            if {[lsearch $columns [lindex $entry 1]] in $pair && [regexp {_h(\d)_m\d} [[lindex $entry 0] getName] -> half]} {
                lappend halves $half
            }
        }
        if {[llength [lsort -unique $halves]] != 1} {
            lappend findings "the channel between columns [join $pair " and "] serves halves [lsort -unique $halves]"
        }
    }
}
verdict macros [expr {![llength $findings]}] \
    "[llength $macros] macros, [llength $stripe] in the stripe buffer" $findings

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_um [setting macro_halo]
set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
set halos {}
foreach inst $macros {
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    lappend halos [list $inst [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}

set findings {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [corners [$inst getBBox]]
    foreach entry $halos {
        if {[overlaps $box [lindex $entry 1]]} {
            lappend findings "[$inst getName] lies in the halo of [[lindex $entry 0] getName]"
        }
    }
}
foreach inst $macros {
    foreach entry $halos {
        lassign $entry other box
        if {$other ne $inst && [overlaps [corners [$inst getBBox]] $box]} {
            lappend findings "[$inst getName] lies in the halo of [$other getName]"
        }
    }
}
verdict keepouts [expr {$halo > 0 && ![llength $findings]}] \
    "no cell or macro within $halo_um um of a macro" $findings

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_shape {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    return {}
}

proc edge_of {shape die} {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

set findings {}
set signal_pins 0
set south {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set name  [$bterm getName]
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
        lappend findings "$name has no pin shape"
        continue
    }
    set edge [edge_of $shape $die]
    set wanted ""
    foreach {pattern side} $pin_edges {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted eq ""} {
        lappend findings "$name belongs to no interface"
    } elseif {$edge ne $wanted} {
        lappend findings "$name is on the $edge edge, $wanted expected"
    }
    if {$edge eq "south"} {
        lassign $shape layer x0 y0 x1 y1
        lappend south [list $name [expr {($x0 + $x1) / 2}]]
    }
    if {[string match tgt_in_* $name]} {
        set twin [$block findBTerm [string map {tgt_in_ tgt_out_} $name]]
        if {$twin eq "NULL"} {
            lappend findings "$name has no tgt_out_ twin"
            continue
        }
        lassign $shape layer x0 y0 x1 y1
        lassign [pin_shape $twin] twin_layer twin_x0 twin_y0 twin_x1 twin_y1
        if {$layer ne $twin_layer || $y0 != $twin_y0 || $y1 != $twin_y1 || $x1 - $x0 != $twin_x1 - $twin_x0} {
            lappend findings "$name ($layer at [microns $y0] um) and [$twin getName] ($twin_layer at [microns $twin_y0] um) differ"
        }
    }
}

# The corner-turn writer sits south-west and the reader south-east; the
# clock enters at the south centre
set ctw {}
set ctr {}
foreach entry $south {
    lassign $entry name x
    if {[string match ctw_* $name]} { lappend ctw $x }
    if {[string match ctr_* $name]} { lappend ctr $x }
}
if {[llength $ctw] && [llength $ctr] && [tcl::mathfunc::max {*}$ctw] >= [tcl::mathfunc::min {*}$ctr]} {
    lappend findings "ctw_* and ctr_* pins interleave on the south edge"
}
set third [expr {[$die dx] / 3}]
foreach entry $south {
    lassign $entry name x
    if {$name eq "clk" && ($x < [$die xMin] + $third || $x > [$die xMax] - $third)} {
        lappend findings "clk is at [microns $x] um, outside the middle third of the south edge"
    }
}
verdict pins [expr {![llength $findings]}] "$signal_pins signal pins on their edges" $findings

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_flop {master} {
    regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]
}

proc is_repeater {master} {
    regexp {^(BUF|INV|HB|CKINV)} [$master getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The flop or port behind a net, through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_flop $master]} {
            return [list flop $inst]
        }
        if {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return {}
        }
    }
    return {}
}

# The clock port of a flop, back through the tree and its clock gates
proc clock_of {inst} {
    global clock_cache
    if {![info exists clock_cache($inst)]} {
        set found [source_of [[$inst findITerm CLK] getNet]]
        set clock_cache($inst) [expr {[lindex $found 0] eq "port" ? [lindex $found 1] : ""}]
    }
    return $clock_cache($inst)
}

# The scan inputs and chain outputs that a net reaches, nearest first: a
# functional load may pass the chain bit on through buffers too
proc chain_loads {net} {
    set level [list $net]
    set seen {}
    while {[llength $level] && [dict size $seen] < 256} {
        set found {}
        set next {}
        foreach net $level {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst]
                } elseif {[is_repeater $master]} {
                    set out [output_iterm $inst]
                    if {$out ne ""} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        if {[llength $found]} {
            return $found
        }
        set level $next
    }
    return {}
}

set findings {}
set on_chain {}
set chain_lengths {}
set chains [expr {$core_chains + 1}]
for {set index 0} {$index < $chains} {incr index} {
    set clock [expr {$index < $core_chains ? $core_clock : $register_clock}]
    set start [$block findBTerm "scan_in\[$index\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
        lappend findings "scan_in\[$index\] is missing or unconnected"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    set ended ""
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
            set ended "stops: the net reaches no scan input or scan_out"
            break
        }
        if {[llength $loads] > 1} {
            set ended "branches to [llength $loads] scan inputs or outputs"
            break
        }
        lassign [lindex $loads 0] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_out\[$index\]"} {
                set ended "ends at $what"
            }
            break
        }
        if {[dict exists $on_chain $what]} {
            set ended "meets [$what getName] a second time"
            break
        }
        dict set on_chain $what $index
        incr length
        if {[clock_of $what] ne $clock} {
            lappend findings "chain $index holds [$what getName], clocked by '[clock_of $what]', not $clock"
        }
        set last $what
        set output [output_iterm $what]
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    }
    if {$ended ne ""} {
        lappend findings "chain $index $ended after $length flops"
    }
    if {$last ne ""} {
        # A synchronizer's first stage takes a foreign signal straight in
        set origin [source_of [[$last findITerm D] getNet]]
        lassign $origin kind what
        if {($kind eq "port" && $what in $async_inputs) || ($kind eq "flop" && [clock_of $what] ne [clock_of $last])} {
            lappend findings "chain $index ends on [$last getName], the first stage of a synchronizer"
        }
    }
    dict lappend chain_lengths $clock $length
}

set flops 0
set missing {}
set enable [[$block findBTerm $scan_enable] getNet]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        if {[source_of [[$inst findITerm SE] getNet]] ne [list port $scan_enable]} {
            lappend findings "clock gate [$inst getName] takes its test enable from elsewhere than $scan_enable"
        }
        continue
    }
    if {![is_flop $master]} continue
    incr flops
    if {![dict exists $on_chain $inst]} {
        lappend missing [$inst getName]
    } elseif {[source_of [[$inst findITerm SE] getNet]] ne [list port $scan_enable]} {
        lappend findings "[$inst getName] takes its scan enable from elsewhere than $scan_enable"
    }
}
if {[llength $missing]} {
    lappend findings "[llength $missing] flops are on no chain, such as [lindex $missing 0]"
}
foreach {name wanted} [list core_chains $core_chains core_clock $core_clock register_clock $register_clock scan_enable $scan_enable] {
    if {[setting $name] ne $wanted} {
        lappend findings "the flow's $name is [setting $name], $wanted expected"
    }
}
set shares {}
dict for {clock lengths} $chain_lengths {
    lappend shares [format "%d on %s (%d to %d flops)" [llength $lengths] $clock \
        [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
verdict chains [expr {![llength $findings]}] \
    "$chains chains over [dict size $on_chain] of $flops flops, [join $shares {, }]" $findings

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
proc level_of {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}

set findings {}
foreach name {signal_layers clock_layers} {
    if {![regexp {^M(\d+)-M(\d+)$} [setting $name] -> bottom top] || $top > $top_signal_level} {
        lappend findings "the flow's $name are [setting $name], above M$top_signal_level"
    }
}
foreach name {pin_layer_horizontal pin_layer_vertical} {
    if {[level_of [setting $name]] > $top_signal_level} {
        lappend findings "the flow's $name is [setting $name]"
    }
}

set supply_pins 0
foreach bterm [$block getBTerms] {
    set shape [pin_shape $bterm]
    set layer [lindex $shape 0]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr supply_pins
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                    lappend findings "supply pin of [$bterm getName] on [[$box getTechLayer] getName], $supply_pin_layer expected"
                }
            }
        }
    } elseif {$layer ne "" && [level_of $layer] > $top_signal_level} {
        lappend findings "[$bterm getName] is on $layer"
    }
}
if {!$supply_pins} {
    lappend findings "the supplies have no pins"
}

foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                if {[[$sbox getTechLayer] getRoutingLevel] > $top_signal_level} {
                    lappend findings "[$net getName] has a strap on [[$sbox getTechLayer] getName]"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_signal_level} {
            lappend findings "[$net getName] is routed on [$layer getName]"
            break
        }
    }
}
verdict layers [expr {![llength $findings]}] \
    "signals on M1 to M$top_signal_level, $supply_pins supply pins on $supply_pin_layer" $findings

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
puts [join $results "\n"]
if {$failures} {
    puts "FLOORPLAN FAIL: $failures rules failed"
    exit 1
}
puts "FLOORPLAN PASS"
