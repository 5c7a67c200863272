# ----------------------------------------------------------------------------
# pnr_setup.tcl : laypnr settings after the constraints
# ----------------------------------------------------------------------------

# Repair closes every end within reach, not only the worst one
set_opt_config -close_reachable 1
