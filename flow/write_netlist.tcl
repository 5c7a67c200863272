# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a layout database
# ----------------------------------------------------------------------------
read_db $::env(NETLIST_DB)

# Taps, fill and decaps have no signal pin and no logic view, so they stay out
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
