# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a layout database
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/settings.tcl

read_db $::env(NETLIST_DB)

# Taps hold no logic and have no timing view
write_verilog -remove_cells [list $tap_master] $::env(NETLIST_FILE)
