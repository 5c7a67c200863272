# ----------------------------------------------------------------------------
# stages.tcl : synthesis rerun that writes the proof hints
# ----------------------------------------------------------------------------
# The synthesis script runs as it stands, with -stages added to its build.
# The stages do not change the netlist, so they fit the netlist of the flow.
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_STAGES_DIR)
}

source $::env(SYNTH_SCRIPT)
