# ----------------------------------------------------------------------------
# pair_setup.tcl : libraries, engine views, design and constraints
# ----------------------------------------------------------------------------
set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef
set views_dir  $::env(ENGINE_VIEWS)

# ----------------------------------------------------------------------------
# Libraries per corner
# ----------------------------------------------------------------------------
# A session that times one corner sets SIGNOFF_CORNER, as sign-off does, and
# the chip clocks of the constraints then take that corner's arrival
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set name [string tolower $::env(SIGNOFF_CORNER)]
    set corners [list $name [dict get $view_corners $name]]
}
define_corners {*}[dict keys $corners]
foreach {corner tag} $corners {
    foreach vt $corner_vts {
        set flavour [dict get {L LVT SL SLVT R RVT} $vt]
        foreach file [list \
            asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/$file
        }
    }
    read_liberty -corner $corner $views_dir/${engine_cell}_$corner.lib
}

# ----------------------------------------------------------------------------
# Layout views and design
# ----------------------------------------------------------------------------
if {[info exists input_db]} {
    read_db $input_db
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $corner_vts {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $views_dir/$engine_cell.lef
    read_verilog $input_netlist
    link_design $::env(DESIGN_TOP)
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
if {[info exists ::env(CHIP_CLOCK)] && [file exists $::env(CHIP_CLOCK)]} {
    read_sdc $::env(SDC_FUNC)
}

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer M5
if {[info exists input_db]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(SETUP_HOOK)] && $::env(SETUP_HOOK) ne ""} {
    source $::env(SETUP_HOOK)
}
