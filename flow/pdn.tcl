# ----------------------------------------------------------------------------
# pdn.tcl : rails, straps to M7 and macro connections
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# M7 pitch and offset
# ----------------------------------------------------------------------------
# The solver feeds each two-port macro at its centre, on every rail, so a VSS
# and VDD pair of M7 pins sits over the centre of each two-port macro column.
set dbu      [[ord::get_db_block] getDbUnitsPerMicron]
set core_x0  [expr {[[[ord::get_db_block] getCoreArea] xMin] / double($dbu)}]
set centres {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $delay_masters} continue
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 2} {
    error "pdn: two-port macros stand in [llength $centres] columns, not 2"
}
set column_distance [expr {[lindex $centres 1] - [lindex $centres 0]}]
set m7_pitch  [expr {$column_distance / ceil($column_distance / $m7_strap_pitch)}]
set m7_offset [expr {fmod([lindex $centres 0] - $m7_strap_width - $core_x0, $m7_pitch)}]
puts [format "pdn: M7 pairs every %.3f um from %.3f um, columns at %s" $m7_pitch $m7_offset $centres]

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------
# M7 straps carry the block pins, where the chip grid on M8 and M9 lands
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_pitch -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 stand closer than V6 spacing allows by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Stripe buffer macros
# ----------------------------------------------------------------------------
# Macro supplies are M4 rails, reached from the M5 straps that cross them
define_pdn_grid -name rams -macro -cells [list $ram_master] \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

# ----------------------------------------------------------------------------
# Two-port macros
# ----------------------------------------------------------------------------
# A wide M5 pair at the centre takes each rail's current in ten cuts, and an
# M6 strap over every other rail pair lifts it straight to the M7 pair
# above. Denser M6 left too few horizontal tracks over the macro centres.
set delay_width [expr {[[[ord::get_db] findMaster [lindex $delay_masters 0]] getWidth] / double($dbu)}]
define_pdn_grid -name delays -macro -cells $delay_masters -grid_over_boundary \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid delays -layer M5 -width $delay_m5_width -spacing $delay_m5_spacing \
    -pitch $delay_width -offset [expr {$delay_width / 2.0 - $delay_m5_width - $delay_m5_spacing / 2.0}] \
    -number_of_straps 1
add_pdn_stripe -grid delays -layer M6 -width $delay_m6_width \
    -spacing [expr {$delay_m6_pitch / 2.0 - $delay_m6_width}] -pitch $delay_m6_pitch -offset 0.2

add_pdn_connect -grid delays -layers {M4 M5}
add_pdn_connect -grid delays -layers {M5 M6}
add_pdn_connect -grid delays -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Rails that run on past their last strap, beside the macro halos, get a
# short strap at their ends
pdngen -feed_rail_ends
