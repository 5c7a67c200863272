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
# Standard cell grid
# ----------------------------------------------------------------------------
# M7 straps carry the block pins, where the chip grid on M8 and M9 lands
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_strap_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias between M6 and M7 stand closer than V6 spacing allows by default
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macro supplies are M4 rails, reached from the M5 straps that cross them
define_pdn_grid -name macros -macro -cells [list $ram_master {*}$delay_masters] \
    -orient {R0 R180 MX MY} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
