# ----------------------------------------------------------------------------
# report.tcl : slack by unit, worst paths, Vt share and cells
# ----------------------------------------------------------------------------
# Expects a timed design, stage_dir, corners and path_report.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slow  [lindex [dict keys $corners] 0]

# Unit of a pin: the first two levels of its instance, or the port
proc report_unit {pin} {
    set name [get_full_name $pin]
    set levels [split $name .]
    if {[llength $levels] <= 1} {
        return "(ports)"
    }
    set depth [expr {[string match u_corner_turn* $name] ? 2 : 1}]
    join [lrange $levels 0 [expr {$depth - 1}]] .
}

# ----------------------------------------------------------------------------
# Slack by unit
# ----------------------------------------------------------------------------
# Ends within a tenth of the period of failing count as near, so that the
# table shows where the margin is thin even when nothing fails
set near [expr {0.1 * [get_property [lindex [all_clocks] 0] period]}]
set ends [find_timing_paths -path_delay max -corner $slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $near -sort_by_slack]
set units [dict create]
set failing 0
foreach end $ends {
    set slack [get_property $end slack]
    set unit [report_unit [get_property $end endpoint]]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0 $slack 0.0 [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }
    lassign [dict get $units $unit] count close worst total start finish
    if {$slack < 0} {
        incr count
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list $count [incr close] $worst $total $start $finish]
}
set file [open $stage_dir/slack_by_unit.rpt w]
puts $file [format "%-34s %8s %8s %10s %12s  %s" unit failing near worst_ps tns_ps "worst path"]
foreach {unit entry} [lsort -stride 2 -real -index {1 2} $units] {
    lassign $entry count close worst total start finish
    puts $file [format "%-34s %8d %8d %10.1f %12.1f  %s -> %s" $unit $count $close $worst $total $start $finish]
}
close $file

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
set worst [find_timing_paths -path_delay max -corner $slow -group_path_count $path_report \
    -endpoint_path_count 1 -sort_by_slack]
set file [open $stage_dir/worst_paths.rpt w]
puts $file [format "%-4s %10s  %-70s %s" rank slack_ps startpoint endpoint]
set rank 0
foreach end [lrange $worst 0 [expr {$path_report - 1}]] {
    puts $file [format "%-4d %10.1f  %-70s %s" [incr rank] [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $file

# ----------------------------------------------------------------------------
# Cells and Vt share
# ----------------------------------------------------------------------------
set counts [dict create L 0 SL 0 R 0]
set areas  [dict create L 0.0 SL 0.0 R 0.0]
set taps 0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} {
        incr taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
        dict set areas $vt [expr {[dict get $areas $vt] + $area}]
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set file [open $stage_dir/summary.rpt w]
puts $file [format "%-28s %12s" figure value]
puts $file [format "%-28s %12.1f" "worst slack $slow (ps)" [worst_slack -max]]
puts $file [format "%-28s %12.1f" "total negative slack (ps)" [total_negative_slack -max]]
puts $file [format "%-28s %12d" "failing endpoints" $failing]
puts $file [format "%-28s %12d" "standard cells" $cells]
puts $file [format "%-28s %12.1f" "standard cell area (um2)" $cell_area]
foreach {vt label} {L LVT SL SLVT R RVT} {
    puts $file [format "%-28s %12.1f" "$label share of cells (%)" [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $file [format "%-28s %12d" "taps and end caps" $taps]
puts $file [format "%-28s %12.1f" "macro area (um2)" $macro_area]
puts $file [format "%-28s %12.1f" "core area (um2)" $core_area]
puts $file [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $file
