# ----------------------------------------------------------------------------
# report.tcl : slack, hold buffers, power, Vt share and cells
# ----------------------------------------------------------------------------
# Expects a timed design, stage_dir, corners, path_report and scan_enable.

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
# Hold buffers by cause
# ----------------------------------------------------------------------------
# Each buffer of hold repair is charged to the worst early path through it.
# Shift paths end at a scan input or a scan port, or start at a scan port.
proc report_hold_cause {start finish} {
    if {[string match */SI $finish] || [string match scan_* $start] || [string match scan_* $finish]} {
        return "scan shift"
    }
    if {[string first / $start] < 0} {
        return "port input"
    }
    if {[string match *.u_macro/* $finish]} {
        return "register to macro"
    }
    return "register to register"
}

set causes [dict create "scan shift" 0 "port input" 0 "register to macro" 0 "register to register" 0]
set hold_ports [dict create]
set hold_buffers 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr hold_buffers
    set end [lindex [find_timing_paths -path_delay min -through [get_pins [$inst getName]/Y] \
        -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
        dict incr causes "untimed"
        continue
    }
    set start [get_full_name [get_property $end startpoint]]
    set cause [report_hold_cause $start [get_full_name [get_property $end endpoint]]]
    dict incr causes $cause
    if {$cause eq "port input"} {
        dict incr hold_ports [regsub {\[.*} $start ""]
    }
}
set file [open $stage_dir/hold_buffers.rpt w]
puts $file [format "%-28s %10s" cause buffers]
dict for {cause count} $causes {
    puts $file [format "%-28s %10d" $cause $count]
}
puts $file [format "%-28s %10d" total $hold_buffers]
puts $file ""
puts $file [format "%-28s %10s" "input port" buffers]
foreach {port count} [lsort -stride 2 -integer -decreasing -index 1 $hold_ports] {
    puts $file [format "%-28s %10d" $port $count]
}
close $file

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Without a workload every net toggles at the default activity, so the
# figure compares layouts and is no estimate of the engine in use. Scan
# enable is held low as in use, or half the flops would take their scan
# input and the chain order would move the figure.
set_power_activity -input_ports [get_ports $scan_enable] -activity 0 -duty 0
set file [open $stage_dir/power.rpt w]
set power [dict create]
foreach corner [dict keys $corners] {
    with_output_to_variable text {report_power -corner $corner -digits 3}
    puts $file "corner $corner\n$text"
    if {[regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
        dict set power $corner [expr {1000.0 * $total}]
    }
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
puts $file [format "%-28s %12d" "hold buffers" $hold_buffers]
dict for {corner total} $power {
    puts $file [format "%-28s %12.1f" "power $corner (mW)" $total]
}
close $file
