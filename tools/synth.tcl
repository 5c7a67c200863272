# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the engine at SS
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set out_dir    $::env(SYNTH_DIR)
set top        $::env(DESIGN_TOP)
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first Vt named sets the units and gives the flops and clock cells
set vt_names {L LVT SL SLVT R RVT}
foreach vt $::env(SYNTH_VTS) {
    set flavour [dict get $vt_names $vt]
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef

set macros $::env(MACRO_CELLS)
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
    read_lef $lef_dir/$macro.lef
}

# Hardened blocks of the level, each as its own Liberty and LEF
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach {lib lef} $::env(BLOCK_VIEWS) {
        read_liberty $lib
        read_lef $lef
        lappend macros [file rootname [file tail $lef]]
    }
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every flop must have a scan twin (SDFH, SDFL) with the same QN output, so
# DFFHQx4, DFFLQx4, the asynchronous-reset flop and latches stay out.
set clock_gate ICGx1_ASAP7_75t_[lindex $::env(SYNTH_VTS) 0]
set_dont_use [list {*}$::env(DONT_USE_CELLS) \
    SDF* DFFHQx4* DFFLQx4* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]
set_tie_cells -per_port

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_flatten_separator $::env(HIER_SEPARATOR)
# Modules are kept only to name the cells after their unit, for the layout
# regions; logic is still optimised across their borders.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Enables become clock gates; where the RTL writes if (rst) .. else if (en),
# the synchronized reset joins the gate's enable, so a reset reaches gated
# registers too
set_clock_gating -cells $clock_gate -min_bits 4

set read_options [list -top $top -unit_per_file]
foreach macro $macros {
    lappend read_options -blackbox $macro
}
foreach parameter $::env(DESIGN_PARAMETERS) {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$::env(RTL_FILES)

# A level of hardened blocks alone has no logic to time
if {$::env(SDC_FUNC) ne ""} {
    read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FUNC)
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -effort $::env(SYNTH_EFFORT)

write_netlist -flat -paths $out_dir/$top.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results           > $out_dir/results.rpt
report_cell_usage        > $out_dir/cells.rpt
report_estimate          > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set counts [dict create L 0 SL 0 R 0 macro 0]
set areas  [dict create L 0.0 SL 0.0 R 0.0 macro 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {$master in $macros} {
        set kind macro
    } elseif {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> kind]} {
        continue
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set cell_area [expr {[dict get $areas L] + [dict get $areas SL] + [dict get $areas R]}]
set report [open $out_dir/summary.rpt w]
puts $report [format "%-22s %10s %12s" group cells area_um2]
foreach {kind label} {L LVT SL SLVT R RVT macro macros} {
    puts $report [format "%-22s %10d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
puts $report [format "%-22s %10d %12.1f" "standard cells" $cells $cell_area]
puts $report [format "%-22s %10.1f" "SLVT share (%)" [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0}]]
puts $report [format "%-22s %10.1f" "ideal worst slack (ps)" [worst_slack -max]]
close $report
