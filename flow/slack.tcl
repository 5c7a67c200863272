# ----------------------------------------------------------------------------
# slack.tcl : setup and hold slack of every corner
# ----------------------------------------------------------------------------

# Writes worst slack, total negative slack and failing ends for setup and
# hold at each corner, and the worst paths of each
proc slack_report {stage_dir path_count} {
    global corners
    set file [open $stage_dir/slack.rpt w]
    puts $file [format "%-8s %-6s %12s %14s %10s" corner check worst_ps tns_ps failing]
    foreach corner [dict keys $corners] {
        foreach {check side} {setup max hold min} {
            set failing [llength [find_timing_paths -path_delay $side -scene $corner \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
            puts $file [format "%-8s %-6s %12.1f %14.1f %10d" $corner $check \
                [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner] $failing]
            report_checks -path_delay $side -scenes $corner -group_path_count $path_count -sort_by_slack \
                -fields {slew capacitance fanout} -digits 1 > $stage_dir/paths_${check}_$corner.rpt
        }
    }
    close $file
}
