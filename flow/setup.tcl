# ----------------------------------------------------------------------------
# setup.tcl : technology, libraries, design and constraints
# ----------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef
set macros   [list $ram_master {*}$delay_masters]

# ----------------------------------------------------------------------------
# Libraries per corner
# ----------------------------------------------------------------------------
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
    # Macros have one typical view, derated in the constraints
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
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
    foreach macro $macros {
        read_lef $lef_dir/$macro.lef
    }
    read_verilog $input_netlist
    link_design $::env(DESIGN_TOP)
}

# ----------------------------------------------------------------------------
# Constraints and wires
# ----------------------------------------------------------------------------
read_sdc $::env(SDC_FUNC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists input_db]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

set_dont_use $::env(DONT_USE_CELLS)

if {[info exists ::env(SETUP_HOOK)] && $::env(SETUP_HOOK) ne ""} {
    source $::env(SETUP_HOOK)
}
