# ----------------------------------------------------------------------------
# pnr_route.tcl : laypnr repair on extracted routes
# ----------------------------------------------------------------------------
# Expects a routed design, stage_dir, platform and the margins of settings.tcl

# Each round reroutes and extracts again, and a round that loses is taken back
repair_routed_timing -setup_margin $setup_margin -hold_margin $route_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $stage_dir/route_drc.rpt]
