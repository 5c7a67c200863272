# ----------------------------------------------------------------------------
# pair_settings.tcl : joint level layout settings by stage
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The copies abut with copy 1 east of copy 0. Margins in um: a ring on the
# west, north and east and a strip on the south hold a buffer for every
# port of the pair, and the south strip also holds the clock branches.
# Offsets are whole multiples of the abutment grid across and of the M4
# and M6 track pitches up, so that both copies keep their own tracks.
set engine_cell      cgh
set engine_copies    {u_copy0 u_copy1}
set margin_west      10.368
set margin_east      10.368
set margin_south     17.28
set margin_north     10.26
# Rows stop this far from the die's and the copies' west and east edges
set row_inset_x      0.216

# Pins of the pair stand on the die edge in line with the copy pins that
# they feed, on the same layer
set port_prefixes    {u_copy0 c0_ u_copy1 c1_}
set shared_ports     {clk cfg_clk rst_n cfg_rst_n scan_en}
# Shared ports other than the clocks stand east of the core clock, in um
set shared_port_step 2.0
set port_buffer      BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------
# Each clock port drives a root buffer, and the root drives one branch to
# each copy: a repeater halfway and a last buffer below the copy's pin. The
# clock ports sit midway between the copies' pins, so the branches are
# mirror images.
set branch_root      BUFx16f_ASAP7_75t_L
set branch_buffer    BUFx12_ASAP7_75t_L
set branch_rise      3.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The chip's M8 and M9 grid spans both copies and lands on their M7 pins.
# M8 runs over the copies only, and M9 over the whole die, with a pair of
# straps in the west and east margins, where it also reaches the rails of
# the margin rows.
# The drop analysis takes each copy's current at its centre line on every M7
# pin, so an M8 pair straddles that line, and the pairs repeat every 5.4 um.
# Straps 1.6 um wide must stand 1.0 um apart.
set m8_strap_width   1.6
set m8_strap_spacing 1.0
set m8_strap_pitch   5.4
set m9_strap_width   1.6
set m9_strap_spacing 2.0
set m9_strap_offset  3.0
set m9_strap_count   72
set m8_m9_cut_pitch  0.114
set stack_cut_pitch  0.114
# Resistance of M8 and M9 in ohm a square, from the extraction rules
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set pair_density     0.50
